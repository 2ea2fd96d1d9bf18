# Functional mode of belfry_ahf (ps, fF)

set clk_period 625
set cfg_period 4000
set clk_half   [expr {$clk_period / 2.0}]
set cfg_half   [expr {$cfg_period / 2.0}]

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
# Transition on every pin of the clock trees, at every corner
set_max_transition -clock_path 60 [all_clocks]

# Functional mode holds scan_en low. The flow sets FLOW_SCAN_FREE and leaves it
# free instead, so that placement and repair also see the shift paths.
if {![info exists ::env(FLOW_SCAN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  # scan_en changes only in shift, whose clocks run at 10 ns, so the flow gives its paths
  # 14 cycles of clk. Without this the repair judged the functional target out of reach on
  # the scan_en tree and stopped. Sign-off never sets FLOW_SCAN_FREE, so this never reaches it.
  set_multicycle_path -setup 14 -from [get_ports scan_en]
  set_multicycle_path -hold 13 -from [get_ports scan_en]
  # Its paths into cfg_clk registers fall under the clk to cfg_clk bound below, so they get
  # the same 14 cycles as a bound of their own.
  set_max_delay [expr {14 * $clk_period}] -from [get_ports scan_en] -to [get_clocks cfg_clk]
}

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
set_load 10 [get_ports {miss_valid miss_line* miss_id* reg_ack reg_rdata*}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set port_side [at_mean_arrival cfg_clk]

# Hits from the abutting intersection unit
set_input_delay {*}$core -max 275 [get_ports {hit_valid* hit_data*}]
set_input_delay {*}$core -min 0 [get_ports {hit_valid* hit_data*}]
set_output_delay {*}$core -max 310 [get_ports hit_credit*]
set_output_delay {*}$core -min 0 [get_ports hit_credit*]

# Verdicts
set_output_delay {*}$core -max 310 [get_ports {verdict_valid* verdict_data*}]
set_output_delay {*}$core -min 0 [get_ports {verdict_valid* verdict_data*}]

# Miss requests and fills from the L1 across the unit
set_output_delay {*}$core -max 345 [get_ports {miss_valid miss_line* miss_id*}]
set_output_delay {*}$core -min 0 [get_ports {miss_valid miss_line* miss_id*}]
set_input_delay {*}$core -max 380 [get_ports {miss_ready fill_valid fill_id* fill_data*}]
set_input_delay {*}$core -min 0 [get_ports {miss_ready fill_valid fill_id* fill_data*}]
set_output_delay {*}$core -max $clk_half [get_ports fill_ready]
set_output_delay {*}$core -min 0 [get_ports fill_ready]

# Scan ports, idle in this mode
set_input_delay {*}$core -max $clk_half [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core -max $clk_half [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# Register port
set reg_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$port_side -max $cfg_half $reg_inputs
set_input_delay {*}$port_side -min 0 $reg_inputs
set_output_delay {*}$port_side -max $cfg_half [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$port_side -min 0 [get_ports {reg_ack reg_rdata*}]

# Resets
set_input_delay {*}$core -max $clk_half [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$port_side -max $cfg_half [get_ports cfg_rst_n]
set_input_delay {*}$port_side -min 0 [get_ports cfg_rst_n]

# Each reset is asynchronous at its pin and enters through a two-flop synchronizer, so
# hold is not checked and setup gets one period of its clock beyond the port budget.
set_max_delay [expr {$clk_half + $clk_period}] -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay [expr {$cfg_half + $cfg_period}] -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]

# Core into the register port
# The acknowledge enters cfg_clk through its synchronizer, and the read data is
# captured under the synchronized acknowledge, so these paths keep one clk period
# as their bound and no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]

# Register port into the core
# The port holds the access in cfg_clk registers from the rise of reg_req, the request
# register reaches clk through its synchronizer, and the core copies the held access only
# after the synchronized request is seen. These paths keep one clk period as their bound
# and no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
