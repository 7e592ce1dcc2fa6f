VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO blk
  FOREIGN blk 0 0 ;
  CLASS BLOCK ;
  SIZE 10 BY 5 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        POLYGON  4.992 4.916 5.016 4.916 5.016 5 4.992 5 ;
    END
  END a
  PIN y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  9.916 2.484 10 2.508 ;
    END
  END y
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  1 0.5 1.544 4.5 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT  5 0.5 5.544 4.5 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 10 5 ;
    LAYER M2 ;
     RECT  0 0 10 5 ;
    LAYER M3 ;
     RECT  0 0 10 5 ;
    LAYER M4 ;
     RECT  0 0 10 5 ;
    LAYER M5 ;
     RECT  0 0 10 5 ;
    LAYER M6 ;
     RECT  0 0 10 5 ;
    LAYER M7 ;
     RECT  1 0.5 1.544 4.5 ;
     RECT  5 0.5 5.544 4.5 ;
  END
END blk

END LIBRARY
