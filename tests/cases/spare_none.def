# Deliberate test input for the spare census, not a layout of the design: a placed layout with
# no spare islands, which must fail as having no spares.
# expect exit 2
# expect line FAIL spare_census: no spares
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_none ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 64800 5400 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 1200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 1200 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 1200 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 1200 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 1200 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 FS DO 1200 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 N DO 1200 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 FS DO 1200 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 2160 N DO 1200 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 2430 FS DO 1200 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 0 2700 N DO 1200 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 0 2970 FS DO 1200 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 0 3240 N DO 1200 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 0 3510 FS DO 1200 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 0 3780 N DO 1200 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 0 4050 FS DO 1200 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 0 4320 N DO 1200 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 0 4590 FS DO 1200 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 0 4860 N DO 1200 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 0 5130 FS DO 1200 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + PLACED ( 0 0 ) N ;
    - u_tie TIELOx1_ASAP7_75t_L + PLACED ( 4860 2700 ) N ;
    - u_near_0 INVx1_ASAP7_75t_L + PLACED ( 8100 1350 ) FS ;
    - u_near_1 NAND2x1_ASAP7_75t_L + PLACED ( 24300 1620 ) N ;
    - u_far BUFx2_ASAP7_75t_L + PLACED ( 59940 2700 ) N ;
END COMPONENTS
NETS 2 ;
    - n_0 ( u_near_0 Y ) ( u_near_1 A ) ( u_far A ) + USE SIGNAL ;
    - n_low ( u_tie L ) ( u_near_1 B ) ( u_near_0 A ) + USE SIGNAL ;
END NETS
END DESIGN
