VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 80000 ) ;
ROW ROW_0 Core 2000 2000 N DO 150 BY 1 STEP 480 0 ;
VIAS 1 ;
    - strap_via + VIARULE viagen67 + CUTSIZE 900 900  + LAYERS TopMetal1 TopVia2 TopMetal2  + CUTSPACING 1060 1060  + ENCLOSURE 500 500 550 550  + ROWCOL 1 2  ;
END VIAS
REGIONS 1 ;
    - left ( 2000 2000 ) ( 40000 40000 ) ;
END REGIONS
COMPONENTS 2 ;
    - u_a inv + PLACED ( 10000 10000 ) N ;
    - u_edge inv + PLACED ( 78000 62000 ) FS ;
END COMPONENTS
PINS 4 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -200 -500 ) ( 200 500 )
        + PLACED ( 60000 79500 ) N ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal2 ( -200 -500 ) ( 200 500 )
      + PLACED ( 99500 50000 ) E ;
    - VDD + NET VDD + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -2000 -2000 ) ( 2000 2000 )
        + FIXED ( 50000 70000 ) N ;
    - VSS + NET VSS + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal2 ( -2000 -2000 ) ( 2000 2000 )
        + FIXED ( 96000 76000 ) N ;
END PINS
BLOCKAGES 3 ;
    - LAYER Metal1 RECT ( 80000 60000 ) ( 100000 80000 ) ;
    - LAYER TopMetal1 RECT ( 80000 60000 ) ( 100000 80000 ) ;
    - PLACEMENT RECT ( 80000 60000 ) ( 100000 80000 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED TopMetal2 4000 + SHAPE STRIPE ( 2000 70000 ) ( 98000 70000 )
      NEW TopMetal1 4000 + SHAPE STRIPE ( 50000 2000 ) ( 50000 78000 )
      NEW TopMetal1 0 + SHAPE STRIPE ( 50000 70000 ) strap_via
      NEW Metal1 320 + SHAPE FOLLOWPIN ( 2000 2000 ) ( 79000 2000 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED TopMetal2 4000 + SHAPE STRIPE ( 2000 76000 ) ( 98000 76000 )
      NEW Metal1 320 + SHAPE FOLLOWPIN ( 2000 62000 ) ( 80000 62000 ) ;
END SPECIALNETS
NETS 2 ;
    - a ( PIN a ) ( u_a A ) + USE SIGNAL
      + ROUTED Metal2 ( 60000 79000 ) ( * 50000 )
      NEW Metal2 ( 60000 50000 ) ( 79800 50000 )
      NEW Metal2 ( 70000 65000 ) ( 79800 65000 )
      NEW Metal1 ( 79800 50000 ) Via1_XY ;
    - y ( PIN y ) ( u_edge A ) + USE SIGNAL
      + ROUTED Metal2 ( 99000 50000 ) ( 79500 * 0 )
      NEW Metal2 ( 85000 59800 ) ( 95000 59800 ) ;
END NETS
END DESIGN
