VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

LAYER Metal1
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  WIDTH 0.16 ;
  SPACINGTABLE
    PARALLELRUNLENGTH 0.00 1.00
    WIDTH 0.00 0.18 0.18
    WIDTH 10.0 0.18 0.60 ;
END Metal1

LAYER Via1
  TYPE CUT ;
  WIDTH 0.19 ;
END Via1

LAYER Metal2
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  WIDTH 0.20 ;
END Metal2

LAYER TopVia1
  TYPE CUT ;
  WIDTH 0.42 ;
END TopVia1

LAYER TopMetal1
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  WIDTH 1.64 ;
END TopMetal1

LAYER TopVia2
  TYPE CUT ;
  WIDTH 0.9 ;
END TopVia2

LAYER TopMetal2
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  WIDTH 2 ;
END TopMetal2

Via Via1_XY DEFAULT
  LAYER Metal1 ;
    RECT -0.145 -0.105 0.145 0.105 ;
  LAYER Via1 ;
    RECT -0.095 -0.095 0.095 0.095 ;
  LAYER Metal2 ;
    RECT -0.1 -0.145 0.1 0.145 ;
END Via1_XY

ViaRULE viagen67 GENERATE
  LAYER TopMetal1 ;
    ENCLOSURE 0.5 0.5 ;
  LAYER TopMetal2 ;
    ENCLOSURE 0.55 0.55 ;
  LAYER TopVia2 ;
    RECT -0.45 -0.45 0.45 0.45 ;
    SPACING 1.96 BY 1.96 ;
END viagen67

END LIBRARY
