VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO chip
  FOREIGN chip 0 0 ;
  CLASS BLOCK ;
  SIZE 100 BY 80 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  59.8 79 60.2 80 ;
    END
  END a
  PIN y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  99 49.8 100 50.2 ;
    END
  END y
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  48 68 52 72 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT  94 74 98 78 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 100 60 ;
     RECT  0 60 80 80 ;
    LAYER Metal2 ;
     RECT  0 0 100 60 ;
     RECT  0 60 80 80 ;
    LAYER TopMetal1 ;
     RECT  0 0 100 60 ;
     RECT  0 60 80 80 ;
    LAYER TopMetal2 ;
     RECT  0 0 100 60 ;
     RECT  0 60 80 80 ;
     RECT  80 68 98 72 ;
  END
END chip
END LIBRARY
