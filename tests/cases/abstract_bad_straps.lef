# ---------------------------------------------------------------------------
# abstract_bad_straps.lef : abstract that blocks M8 whole, power pin on M8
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
  PIN s_rx_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 20.0 0.1 20.1 ;
    END
  END s_rx_tvalid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT  2.0 10.0 48.0 11.6 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  0 0 100 50 ;
     RECT  0 50 50 100 ;
    LAYER M8 ;
     RECT  0 0 100 50 ;
     RECT  0 50 50 100 ;
  END
END pimc
END LIBRARY
