VERSION 5.8 ;
DESIGN vt_slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 6 ;
    - u_and NAND2x1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u_or NOR2x1_ASAP7_75t_SL + PLACED ( 1000 0 ) N ;
    - u_inv INVx2_ASAP7_75t_L + PLACED ( 2000 0 ) N ;
    - u_reg SDFHx1_ASAP7_75t_SL + PLACED ( 3000 0 ) N ;
    - clkbuf_0_clk BUFx8_ASAP7_75t_L + PLACED ( 4000 0 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + PLACED ( 5000 0 ) N ;
END COMPONENTS
END DESIGN
