VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO pin_block
  FOREIGN pin_block 0 0 ;
  CLASS BLOCK ;
  SIZE 17 BY 10 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.992 0.192 5.016 ;
    END
  END clk
  PIN ld_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.016 0.192 2.04 ;
    END
  END ld_data[0]
  PIN ld_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.928 0.192 2.952 ;
    END
  END ld_data[1]
  PIN ld_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 6.96 0.192 6.984 ;
    END
    PORT
      LAYER M4 ;
        RECT  0 7.872 0.192 7.896 ;
    END
  END ld_valid
  PIN ring_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.004 9.808 5.028 10 ;
    END
  END ring_out_valid
  PIN ring_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.58 9.808 5.604 10 ;
    END
  END ring_out_data[0]
  PIN ring_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.004 0 5.028 0.192 ;
    END
  END ring_in_valid
  PIN ring_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.58 0 5.604 0.192 ;
    END
  END ring_in_data[0]
  PIN m_occ_tdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  16.808 2.016 17 2.04 ;
    END
  END m_occ_tdata[0]
  PIN m_occ_tdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  16.808 6.528 17 6.552 ;
    END
  END m_occ_tdata[1]
  PIN m_occ_tdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  16.808 6 17 6.024 ;
    END
  END m_occ_tdata[2]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  1.08 1.833 15.552 2.121 ;
    END
    PORT
      LAYER M6 ;
        RECT  1.08 7.233 15.552 7.521 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  1.08 4.533 15.552 4.821 ;
        RECT  1.08 9.033 15.552 9.321 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0 0 17 10 ;
  END
END pin_block

END LIBRARY
