# expect exit 2
VERSION 5.8 ;
DESIGN banned_unparsed ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 2 ;
    - u_inv INVx1_ASAP7_75t_SL + PLACED ( 10000 0 ) N ;
    u_weak INVxp33_ASAP7_75t_L + PLACED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
