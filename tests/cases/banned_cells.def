# expect exit 1
VERSION 5.8 ;
DESIGN banned_cells ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 16 ;
    - u_inv_weak INVxp33_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - u_inv_slvt INVxp67_ASAP7_75t_SL + PLACED ( 1000 0 ) N ;
    - u_hold HB2xp67_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
    - u_reg DFFHQNx1_ASAP7_75t_SL + PLACED ( 3000 0 ) N ;
    - u_scan_reg SDFLx2_ASAP7_75t_SL
      + PLACED ( 4000 0 ) FS ;
    - u_bank_reg DFFHQNV2Xx1_ASAP7_75t_SL + PLACED ( 5000 0 ) N ;
    - u_aoi AOI333xp33_ASAP7_75t_R + PLACED ( 6000 0 ) N ;
    - u_oai OAI333xp33_ASAP7_75t_L + PLACED ( 7000 0 ) N ;
    - u_nand NAND2xp33_ASAP7_75t_SL + PLACED ( 8000 0 ) N ;
    - u_clock_inv CKINVDCx5p33_ASAP7_75t_L + PLACED ( 9000 0 ) N ;
    - u_inv INVx1_ASAP7_75t_SL + PLACED ( 10000 0 ) N ;
    - u_lvt_reg SDFHx1_ASAP7_75t_L + PLACED ( 11000 0 ) N ;
    - u_latch DHLx1_ASAP7_75t_SL + PLACED ( 12000 0 ) N ;
    - u_gate ICGx1_ASAP7_75t_SL + PLACED ( 13000 0 ) N ;
    - u_ao AO333x1_ASAP7_75t_SL + PLACED ( 14000 0 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + PLACED ( 15000 0 ) N ;
END COMPONENTS
END DESIGN
