VERSION 5.8 ;
SITE Core
  CLASS CORE ;
  SIZE 0.48 BY 3.78 ;
END Core

MACRO inv
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 2 BY 4 ;
  SITE Core ;
  PIN A
    DIRECTION INPUT ;
    PORT
      LAYER Metal1 ;
        RECT 0.2 1 0.6 2 ;
    END
  END A
  OBS
    LAYER Metal1 ;
      RECT 0 0 2 4 ;
  END
END inv

END LIBRARY
