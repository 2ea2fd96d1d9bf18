# Clock of the long-wire case, with the clock-path limit of the block's own constraints

create_clock -name clk -period 690 [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
set_max_transition -clock_path 60 [all_clocks]
