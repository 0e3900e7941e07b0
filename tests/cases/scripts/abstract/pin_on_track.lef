VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO oland_oct
  FOREIGN oland_oct 0 0 ;
  CLASS BLOCK ;
  SIZE 2 BY 2 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  0.2 0.1 1.8 1.9 ;
    END
  END VDD
  PIN in0
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 0.492 0.192 0.516 ;
    END
  END in0
  PIN bus7
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  0.384 1.808 0.416 2 ;
    END
  END bus7
  OBS
    LAYER M1 ;
     RECT  0.1 0.1 1.9 0.118 ;
    LAYER M4 ;
     RECT  0 0.492 0.7 0.516 ;
    LAYER M6 ;
     RECT  0.1 0.984 1.9 1.016 ;
    LAYER M7 ;
     RECT  0.064 0.1 0.096 1.9 ;
     RECT  0.128 0.1 0.16 1.9 ;
     RECT  0.32 0.2 0.352 1.5 ;
     RECT  0.448 0.3 0.48 1.6 ;
     RECT  0.256 1 0.288 2 ;
    LAYER M8 ;
     RECT  0.1 0.22 1.9 0.58 ;
  END
END oland_oct
END LIBRARY
