VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN em_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
VIAS 1 ;
    - via6_7_crossing + VIARULE viagen67 + CUTSIZE 900 900  + LAYERS TopMetal1 TopVia2 TopMetal2  + CUTSPACING 1060 1060  + ENCLOSURE 630 500 500 570  + ROWCOL 9 9  ;
END VIAS
PINS 1 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -5000 -15000 ) ( 5000 15000 )
        + FIXED ( 5000 50000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED TopMetal2 30000 + SHAPE STRIPE ( 0 50000 ) ( 200000 50000 )
      NEW TopMetal1 10000 + SHAPE STRIPE ( 100000 0 ) ( 100000 100000 )
      NEW TopMetal1 0 + SHAPE STRIPE ( 100000 50000 ) via6_7_crossing ;
END SPECIALNETS
END DESIGN
