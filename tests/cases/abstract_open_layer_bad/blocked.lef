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
    LAYER M1 ;
     RECT  0 0 20 10 ;
    LAYER M2 ;
     RECT  0 0 20 10 ;
    LAYER M3 ;
     RECT  0 0 20 10 ;
    LAYER M4 ;
     RECT  0 0 20 10 ;
    LAYER M5 ;
     RECT  0 0 20 10 ;
    LAYER M6 ;
     RECT  0 0 20 10 ;
    LAYER M7 ;
     RECT  0 0 20 10 ;
  END
END case_block
END LIBRARY
