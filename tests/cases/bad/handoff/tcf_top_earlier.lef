# Abstract of the stand-in in an earlier release, with the VDD tap 5 um lower than now
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO tcf_top
  FOREIGN tcf_top 0 0 ;
  CLASS BLOCK ;
  SIZE 100 BY 50 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 30.14 0.72 30.34 ;
    END
  END clk_core
  PIN din
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  39.98 0 40.18 0.72 ;
    END
  END din
  PIN dout
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  99.28 20.14 100 20.34 ;
    END
  END dout
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  0 15 10 25 ;
    END
  END VDD
  OBS
    LAYER Metal2 ;
     RECT  0 0 100 50 ;
    LAYER Metal3 ;
     RECT  0 0 100 50 ;
    LAYER TopMetal2 ;
     RECT  0 0 100 50 ;
  END
END tcf_top

END LIBRARY
