VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN oland_oct ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
TRACKS X 16 DO 312 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 312 STEP 64 LAYER M7 ;
PINS 7 ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
  + LAYER M9 ( -800 -8920 ) ( 800 8920 ) + FIXED ( 12000 10000 ) N ;
- VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
  + LAYER M9 ( -800 -8920 ) ( 800 8920 ) + FIXED ( 4000 10000 ) N ;
- in0 + NET in0 + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -96 -12 ) ( 96 12 ) + FIXED ( 96 5004 ) N ;
- in1 + NET in1 + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -96 -12 ) ( 96 12 ) + FIXED ( 96 6012 ) N ;
- out0 + NET out0 + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 -96 ) ( 12 96 ) + FIXED ( 3012 96 ) N ;
- out1 + NET out1 + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 -96 ) ( 12 96 ) + FIXED ( 4020 96 ) N ;
- bus7 + NET bus7 + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M7 ( -16 -96 ) ( 16 96 ) + FIXED ( 19280 19904 ) N ;
END PINS
SPECIALNETS 2 ;
- VSS
  + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1080 ) ( 18920 * )
    NEW M1 18 + SHAPE FOLLOWPIN ( 1080 1620 ) ( 18920 * )
    NEW M2 18 + SHAPE FOLLOWPIN ( 1080 1080 ) ( 18920 * )
    NEW M5 120 + SHAPE STRIPE ( 2300 1080 ) ( * 18920 )
    NEW M6 160 + SHAPE STRIPE ( 1080 8000 ) ( 18920 * )
    NEW M7 32 + SHAPE STRIPE ( 1232 1080 ) ( * 18920 )
    NEW M7 32 + SHAPE STRIPE ( 6608 1080 ) ( * 18920 )
    NEW M7 32 + SHAPE STRIPE ( 11984 1080 ) ( * 18920 )
    NEW M7 32 + SHAPE STRIPE ( 17360 1080 ) ( * 18920 )
    NEW M8 1600 + SHAPE STRIPE ( 1080 3000 ) ( 18920 * )
    NEW M9 1600 + SHAPE STRIPE ( 4000 1080 ) ( * 18920 )
    NEW M7 0 + SHAPE STRIPE ( 1232 3000 ) VIA78
    NEW M7 0 + SHAPE STRIPE ( 6608 3000 ) VIA78
    NEW M7 0 + SHAPE STRIPE ( 11984 3000 ) VIA78
    NEW M7 0 + SHAPE STRIPE ( 17360 3000 ) VIA78
  + USE GROUND ;
- VDD
  + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1350 ) ( 18920 * )
    NEW M1 18 + SHAPE FOLLOWPIN ( 1080 1890 ) ( 18920 * )
    NEW M2 18 + SHAPE FOLLOWPIN ( 1080 1350 ) ( 18920 * )
    NEW M5 120 + SHAPE STRIPE ( 2492 1080 ) ( * 18920 )
    NEW M6 160 + SHAPE STRIPE ( 1080 8256 ) ( 18920 * )
    NEW M7 32 + SHAPE STRIPE ( 1296 1080 ) ( * 18920 )
    NEW M7 32 + SHAPE STRIPE ( 6672 1080 ) ( * 18920 )
    NEW M7 32 + SHAPE STRIPE ( 12048 1080 ) ( * 18920 )
    NEW M7 32 + SHAPE STRIPE ( 17424 1080 ) ( * 18920 )
    NEW M8 1600 + SHAPE STRIPE ( 1080 5000 ) ( 18920 * )
    NEW M9 1600 + SHAPE STRIPE ( 12000 1080 ) ( * 18920 )
    NEW M7 0 + SHAPE STRIPE ( 1296 5000 ) VIA78
    NEW M7 0 + SHAPE STRIPE ( 6672 5000 ) VIA78
    NEW M7 0 + SHAPE STRIPE ( 12048 5000 ) VIA78
    NEW M7 0 + SHAPE STRIPE ( 17424 5000 ) VIA78
  + USE POWER ;
END SPECIALNETS
NETS 9 ;
- in0 ( PIN in0 )
  + ROUTED M4 ( 12 5004 ) ( 7004 * ) VIA45
    NEW M5 ( 7004 5004 ) ( * 12016 ) VIA56
    NEW M6 ( 7004 12016 ) ( 13000 * ) ;
- in1 ( PIN in1 )
  + ROUTED M4 ( 12 6012 ) ( 2001 * ) VIA34
    NEW M3 ( 2001 6012 ) ( * 9009 ) VIA23
    NEW M2 ( 2001 9009 ) ( 9000 * ) VIA12
    NEW M1 ( 9000 9009 ) ( * 9500 ) ;
- out0 ( PIN out0 )
  + ROUTED M5 ( 3012 12 ) ( * 2016 ) VIA56
    NEW M6 ( 3012 2016 ) ( 336 * ) VIA67
    NEW M7 ( 336 2016 ) ( * 15000 ) ;
- out1 ( PIN out1 )
  + ROUTED M5 ( 4020 12 ) ( * 16000 ) VIA56
    NEW M6 ( 4020 16000 ) ( 464 * ) VIA67
    NEW M7 ( 464 16000 ) ( * 3000 ) ;
- west_pair
  + ROUTED M7 ( 1424 4000 ) ( * 12000 ) VIA67
    NEW M6 ( 1424 12000 ) ( 3000 * ) ;
- east_pair
  + ROUTED M7 ( 12176 2000 ) ( * 17000 ) VIA67
    NEW M6 ( 12176 17000 ) ( 15000 * ) ;
- bus7 ( PIN bus7 )
  + ROUTED M6 ( 16000 10000 ) ( 19280 * ) VIA67
    NEW M7 ( 19280 10000 ) ( * 19984 ) ;
- local0
  + ROUTED M2 ( 5000 13005 ) ( 9000 * ) VIA23
    NEW M3 ( 9009 13005 ) ( * 15009 ) VIA34
    NEW M4 ( 9009 15012 ) ( 11000 * ) ;
- local1
  + ROUTED M3 ( 15009 6000 ) ( * 9000 ) VIA34
    NEW M4 ( 15009 9012 ) ( 18000 * ) ;
END NETS
END DESIGN
