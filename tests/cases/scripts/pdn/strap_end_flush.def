VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN strap_end_flush ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 8000 8000 ) ;
VIAS 2 ;
- via6_7_2 + VIARULE M7_M6 + CUTSIZE 32 32 + LAYERS M6 V6 M7 + CUTSPACING 46 46 + ENCLOSURE 11 25 0 11 + ROWCOL 2 1 ;
- via7_8_21 + VIARULE M8_M7 + CUTSIZE 32 32 + LAYERS M7 V7 M8 + CUTSPACING 46 46 + ENCLOSURE 0 0 11 4 + ROWCOL 21 1 ;
END VIAS
SPECIALNETS 2 ;
- VDD + USE POWER
  + ROUTED M7 32 + SHAPE STRIPE ( 1000 1000 ) ( * 5600 )
    NEW M8 1600 + SHAPE STRIPE ( 500 1800 ) ( 1500 * )
    NEW M8 1600 + SHAPE STRIPE ( 500 3300 ) ( 1500 * )
    NEW M8 1600 + SHAPE STRIPE ( 500 4800 ) ( 1500 * )
    NEW M7 0 + SHAPE STRIPE ( 1000 1800 ) via7_8_21
    NEW M7 0 + SHAPE STRIPE ( 1000 3300 ) via7_8_21
    NEW M7 0 + SHAPE STRIPE ( 1000 4800 ) via7_8_21 ;
- VSS + USE GROUND
  + ROUTED M7 32 + SHAPE STRIPE ( 3000 2000 ) ( * 4000 )
    NEW M6 160 + SHAPE STRIPE ( 2000 3080 ) ( 3016 * )
    NEW M6 0 + SHAPE STRIPE ( 3000 3080 ) via6_7_2 ;
END SPECIALNETS
END DESIGN
