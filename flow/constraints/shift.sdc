# Scan shift mode of belfry_ahf (ps, fF)

set shift_period 10000
set shift_half [expr {$shift_period / 2.0}]

# Clocks
# The tester drives both clocks from one source in phase, so paths between them are timed.
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name cfg_clk -period $shift_period [get_ports cfg_clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
# Transition on every pin of the clock trees, at every corner
set_max_transition -clock_path 60 [all_clocks]

# Shift holds scan_en high
set_case_analysis 1 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The macros have a typical view only, so their own delays take 10%.
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_128x64 fakeregfile_128x64} {
  set cells [get_lib_cells -quiet */$macro]
  if {[llength $cells]} {
    set_timing_derate -cell_delay -early 0.90 $cells
    set_timing_derate -cell_delay -late 1.10 $cells
  }
}

# Loads and drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set port_side [at_mean_arrival cfg_clk]

# Every port has half the period
set core_inputs [get_ports {hit_valid* hit_data* miss_ready fill_valid fill_id* fill_data* scan_en scan_in* rst_n}]
set core_outputs [get_ports {hit_credit* verdict_valid* verdict_data* miss_valid miss_line* miss_id* fill_ready scan_out*}]
set_input_delay {*}$core -max $shift_half $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max $shift_half $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

set port_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata* cfg_rst_n}]
set_input_delay {*}$port_side -max $shift_half $port_inputs
set_input_delay {*}$port_side -min 0 $port_inputs
set_output_delay {*}$port_side -max $shift_half [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$port_side -min 0 [get_ports {reg_ack reg_rdata*}]

# Register port crossing
# In shift, scan_en selects the scan input of every flop, so the D inputs of the clk flops
# that take the register port's held access capture nothing. Their hold against cfg_clk is
# not a shift path. The chain hops between the clocks enter scan inputs through lockup
# latches and stay timed.
set access_captures [get_pins {u_regs.u_access.access_*/D u_regs.u_access.u_sync_request.first_stage*/D}]
set_false_path -hold -from [get_clocks cfg_clk] -to $access_captures

# Resets
# The resets are asynchronous at the pins, as in functional mode, and the tester holds them
# inactive through shift. Their first synchronizer stages take scan data in shift, so the
# pins' hold against the port budget is not a shift path. Their setup keeps a bound of one and
# a half periods, as in functional mode.
set_max_delay [expr {$shift_half + $shift_period}] -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
