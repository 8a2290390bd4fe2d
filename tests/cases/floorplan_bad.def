VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pimc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 180000 180000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 3313 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 120000 N DO 3313 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - cell_in_notch INVx2_ASAP7_75t_R + PLACED ( 120000 120000 ) N ;
    - turned_ram fakeram_256x64 + FIXED ( 20000 20000 ) E ;
    - flop_a SDFHx1_ASAP7_75t_R + PLACED ( 40000 10000 ) N ;
    - flop_b SDFHx1_ASAP7_75t_R + PLACED ( 42000 10000 ) N ;
END COMPONENTS
PINS 4 ;
    - s_rx_tdata[0] + NET s_rx_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 120 )
        + PLACED ( 30000 180000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 120 )
        + PLACED ( 150000 180000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 120 )
        + PLACED ( 31000 180000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 120 )
        + PLACED ( 32000 180000 ) N ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( flop_a CLK ) ( flop_b CLK ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SI ) ;
    - chain_a ( flop_a QN ) ( flop_b SI ) ;
    - scan_out[0] ( PIN scan_out[0] ) ;
END NETS
END DESIGN
