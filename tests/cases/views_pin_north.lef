# expect: pins
# An abstract whose data pin sits on the north edge
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO cmd
  FOREIGN cmd 0 0 ;
  CLASS BLOCK ;
  SIZE 100 BY 50 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  10 0 10.2 0.72 ;
    END
  END clk
  PIN smp_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  20 49.28 20.2 50 ;
    END
  END smp_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  30 0 35 50 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  0 0 100 50 ;
  END
END cmd
END LIBRARY
