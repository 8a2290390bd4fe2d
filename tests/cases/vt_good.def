# ---------------------------------------------------------------------------
# vt_good.def : RVT flip-flops, clock cells and spares, SLVT within limit
# ---------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pimc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 16 ;
    - gen_branch\[0\].u_sum.result_reg\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - gen_branch\[0\].u_sum.result_reg\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - gen_branch\[0\].u_sum_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
    - clkbuf_0_clk BUFx4_ASAP7_75t_R + PLACED ( 7560 1080 ) N ;
    - _000100_ INVx2_ASAP7_75t_R + PLACED ( 9720 1080 ) N ;
    - _000101_ AND2x2_ASAP7_75t_L + PLACED ( 11880 1080 ) N ;
    - _000102_ OA21x2_ASAP7_75t_L + PLACED ( 14040 1080 ) N ;
    - _000103_ XOR2x2_ASAP7_75t_L + PLACED ( 16200 1080 ) N ;
    - _000104_ BUFx2_ASAP7_75t_SL + PLACED ( 1080 1350 ) N ;
    - _000105_ AO21x1_ASAP7_75t_SL + PLACED ( 3240 1350 ) N ;
    - spare_c000_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 9720 1350 ) N ;
    - spare_c000_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 11880 1350 ) N ;
    - spare_c000_tie_0 TIELOx1_ASAP7_75t_R + PLACED ( 14040 1350 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 5400 1350 ) N ;
    - FILLER_0_0 FILLER_ASAP7_75t_R + PLACED ( 7560 1350 ) N ;
    - u_delay.u_dl0.u_macro fakeram_256x64 + PLACED ( 20000 20000 ) N ;
END COMPONENTS
END DESIGN
