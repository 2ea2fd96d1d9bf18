# A clock tree whose clock pins are fast and whose middle is slow. The root buffer drives
# 120 um of clock wire to the buffer of one leaf, so that buffer's input is far over the
# clock-path limit, while the buffer and its clock gate give the flops a sharp edge.
# expect fail FAIL clock_slew tree: 1 pins over
# expect worst u_leaf/A
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_slew_long_wire ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 140000 20000 ) ;

COMPONENTS 8 ;
- u_root BUFx4_ASAP7_75t_L + PLACED ( 4000 9720 ) N ;
- u_leaf BUFx12_ASAP7_75t_L + PLACED ( 124000 9720 ) N ;
- u_gate ICGx3_ASAP7_75t_L + PLACED ( 128000 9720 ) N ;
- u_flop_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 126000 12420 ) N ;
- u_flop_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 126000 7020 ) N ;
- u_flop_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 132000 12420 ) N ;
- u_flop_3 DFFHQNx1_ASAP7_75t_L + PLACED ( 132000 7020 ) N ;
- u_flop_4 DFFHQNx1_ASAP7_75t_L + PLACED ( 120000 12420 ) N ;
END COMPONENTS

PINS 1 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + LAYER M4 ( -12 0 ) ( 12 24 )
  + PLACED ( 0 10000 ) N ;
END PINS

NETS 4 ;
- clk ( PIN clk ) ( u_root A ) + USE CLOCK ;
- clk_trunk ( u_root Y ) ( u_leaf A ) + USE CLOCK ;
- clk_leaf ( u_leaf Y ) ( u_gate CLK ) ( u_flop_0 CLK ) ( u_flop_1 CLK ) ( u_flop_4 CLK ) + USE CLOCK ;
- clk_gated ( u_gate GCLK ) ( u_flop_2 CLK ) ( u_flop_3 CLK ) + USE CLOCK ;
END NETS

END DESIGN
