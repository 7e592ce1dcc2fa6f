VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO case_block
  FOREIGN case_block 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 10 ;
  PIN data_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.8 9.916 4.824 10 ;
    END
  END data_in
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  5.208 1.071 5.752 8.929 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT  10.608 1.071 11.152 8.929 ;
    END
  END VSS
  OBS
    LAYER M6 ;
     RECT  1.2 2.4 18.8 2.6 ;
    LAYER M7 ;
     RECT  5.208 1.071 5.752 8.929 ;
     RECT  10.608 1.071 11.152 8.929 ;
  END
END case_block
END LIBRARY
