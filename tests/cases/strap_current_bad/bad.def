VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN strap_current_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
VIAS 1 ;
    - via4_edge_2x1 + VIARULE M4M5_PR + CUTSIZE 800 800  + LAYERS met4 via4 met5  + CUTSPACING 800 800  + ENCLOSURE 470 400 310 400  + ROWCOL 2 1  ;
END VIAS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED met5 3200 + SHAPE STRIPE ( 0 50000 ) ( 100000 50000 )
      NEW met4 1740 + SHAPE STRIPE ( 12350 0 ) ( 12350 100000 )
      NEW met4 0 + SHAPE STRIPE ( 12350 50000 ) via4_edge_2x1
    ;
END SPECIALNETS
END DESIGN
