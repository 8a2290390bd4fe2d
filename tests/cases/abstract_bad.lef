# ---------------------------------------------------------------------------
# abstract_bad.lef : abstract that blocks the notch and has an M6 pin
# ---------------------------------------------------------------------------
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO pimc
  FOREIGN pimc 0 0 ;
  CLASS BLOCK ;
  SIZE 100 BY 100 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  20.0 99.9 20.1 100 ;
    END
  END clk
  PIN s_tx_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  49.9 60.0 50.0 60.1 ;
    END
  END s_tx_tvalid
  OBS
    LAYER M1 ;
     RECT  0 0 100 100 ;
  END
END pimc
END LIBRARY
