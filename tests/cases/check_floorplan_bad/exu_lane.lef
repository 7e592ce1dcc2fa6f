VERSION 5.8 ;
MACRO exu_lane
  CLASS BLOCK ;
  FOREIGN exu_lane 0 0 ;
  SIZE 116.1 BY 93.96 ;
END exu_lane
END LIBRARY
