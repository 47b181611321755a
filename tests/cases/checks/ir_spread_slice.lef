VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO tsf_slice
  FOREIGN tsf_slice 0 0 ;
  CLASS BLOCK ;
  SIZE 100 BY 200 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  20 0 26 200 ;
        RECT  60 0 66 200 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  40 0 46 200 ;
        RECT  80 0 86 200 ;
    END
  END VSS
  OBS
    LAYER TopMetal1 ;
     RECT  0 0 100 200 ;
  END
END tsf_slice
END LIBRARY
