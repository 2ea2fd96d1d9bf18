# expect exit 0
VERSION 5.8 ;
DESIGN banned_clean ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 8 ;
    - u_nand NAND2xp33_ASAP7_75t_SL + PLACED ( 8000 0 ) N ;
    - u_clock_inv CKINVDCx5p33_ASAP7_75t_L + PLACED ( 9000 0 ) N ;
    - u_inv INVx1_ASAP7_75t_SL + PLACED ( 10000 0 ) N ;
    - u_lvt_reg SDFHx1_ASAP7_75t_L
      + PLACED ( 11000 0 ) N ;
    - u_latch DHLx1_ASAP7_75t_SL + PLACED ( 12000 0 ) N ;
    - u_gate ICGx1_ASAP7_75t_SL + PLACED ( 13000 0 ) N ;
    - u_ao AO333x1_ASAP7_75t_SL + PLACED ( 14000 0 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + PLACED ( 15000 0 ) N ;
END COMPONENTS
END DESIGN
