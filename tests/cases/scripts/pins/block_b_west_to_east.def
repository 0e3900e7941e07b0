VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pin_block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 17000 10000 ) ;
PINS 13 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -96 -12 ) ( 96 12 )
      + PLACED ( 96 5004 ) N ;
    - ld_data[0] + NET ld_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + FIXED ( 96 2028 ) N ;
    - ld_data[1] + NET ld_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + FIXED ( 16904 2940 ) N ;
    - ld_valid + NET ld_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + FIXED ( 96 6972 ) N
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + FIXED ( 96 7884 ) N ;
    - ring_out_valid + NET ring_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 5016 9904 ) N ;
    - ring_out_data[0] + NET ring_out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 5592 9904 ) N ;
    - ring_in_valid + NET ring_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 5016 96 ) N ;
    - ring_in_data[0] + NET ring_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 5592 96 ) N ;
    - m_occ_tdata[0] + NET m_occ_tdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + FIXED ( 16904 2028 ) N ;
    - m_occ_tdata[1] + NET m_occ_tdata[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + FIXED ( 16904 4140 ) N ;
    - m_occ_tdata[2] + NET m_occ_tdata[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -96 ) ( 12 96 )
        + FIXED ( 16904 6012 ) E ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -7236 -144 ) ( 7236 144 )
        + FIXED ( 8316 1977 ) N
      + PORT
        + LAYER M6 ( -7236 -144 ) ( 7236 144 )
        + FIXED ( 8316 7377 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -7236 -2394 ) ( 7236 -2106 )
        + LAYER M6 ( -7236 2106 ) ( 7236 2394 )
        + FIXED ( 8316 6927 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER ;
    - VSS ( PIN VSS ) + USE GROUND ;
END SPECIALNETS
END DESIGN
