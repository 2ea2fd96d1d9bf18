# Deliberate test input for the spare census, not a layout of the design: every logic cell lies
# within reach of the islands, but the spare flop's clock pin is on no net, so the census must fail.
# expect exit 1
# expect line FAIL spare_inputs: 1 spare input pins on no net
# expect census SDFHx1_L CLK 1
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_floating_clock ;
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
COMPONENTS 14 ;
    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + PLACED ( 0 0 ) N ;
    - FILLER_0_10 DECAPx1_ASAP7_75t_L + SOURCE DIST + PLACED ( 540 0 ) N ;
    - spare_c000_tie TIELOx1_ASAP7_75t_L + PLACED ( 4860 2700 ) N ;
    - spare_c000_INVx1_L_0 INVx1_ASAP7_75t_L + PLACED ( 5022 2700 ) N ;
    - spare_c000_NAND2x1_L_0 NAND2x1_ASAP7_75t_L
      + PLACED ( 5184 2700 ) N ;
    - spare_d001_tie TIELOx1_ASAP7_75t_L + PLACED ( 19980 2700 ) N ;
    - spare_d001_INVx1_L_0 INVx1_ASAP7_75t_L + PLACED ( 20142 2700 ) N ;
    - spare_d001_INVx1_L_1 INVx1_ASAP7_75t_L + PLACED ( 20304 2700 ) N ;
    - spare_d001_NAND2x1_L_0 NAND2x1_ASAP7_75t_L + PLACED ( 20466 2700 ) N ;
    - spare_d001_SDFHx1_L_0 SDFHx1_ASAP7_75t_L + PLACED ( 20628 2700 ) N ;
    - u_near_0 INVx1_ASAP7_75t_L + SOURCE TIMING + PLACED ( 8100 1350 ) FS ;
    - u_near_1 NAND2x1_ASAP7_75t_L + PLACED ( 24300 1620 ) N ;
    - u_near_2 BUFx2_ASAP7_75t_L + PLACED ( 16200 4050 ) N ;
    - u_far BUFx2_ASAP7_75t_L + PLACED ( 29940 2700 ) N ;
END COMPONENTS
NETS 5 ;
    - spare_c000_low ( spare_c000_tie L ) ( spare_c000_INVx1_L_0 A ) ( spare_c000_NAND2x1_L_0 A )
      ( spare_c000_NAND2x1_L_0 B ) + USE SIGNAL ;
    - spare_d001_low ( spare_d001_tie L ) ( spare_d001_INVx1_L_0 A ) ( spare_d001_INVx1_L_1 A )
      ( spare_d001_NAND2x1_L_0 A ) ( spare_d001_NAND2x1_L_0 B ) ( spare_d001_SDFHx1_L_0 D )
      ( spare_d001_SDFHx1_L_0 SE ) ( spare_d001_SDFHx1_L_0 SI ) + USE SIGNAL ;
    - fix_0 ( spare_d001_INVx1_L_1 Y ) ( u_near_1 B ) + USE SIGNAL
      + ROUTED M2 ( 20400 2835 ) ( 24400 * ) via1
      NEW M1 ( 24400 2835 ) ( * 1755 ) ;
    - n_0 ( u_near_0 Y ) ( u_near_1 A ) ( u_far A ) + USE SIGNAL ;
    - n_1 ( u_far Y ) ( u_near_2 A ) + USE SIGNAL ;
END NETS
END DESIGN
