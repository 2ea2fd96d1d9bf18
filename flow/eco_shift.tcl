# ECO step 2b: hold at the ports in scan shift
#
# The repair step times functional mode. The flow repairs shift hold after the tree, and
# every chain starts and ends on a clk flop, so this step normally finds nothing. A port
# that routing leaves under the margin is mended here on the shift constraints, a buffer at
# a time in front of the port's driver.

set ::clock_tree_built 1
source [file join [file dirname [info script]] eco_load.tcl]
set keys $::env(ECO_KEYS)
file delete $keys
set hold_margin $::env(ECO_HOLD_MARGIN)

# The nets that the repair step changed have only global routes, and the port budgets'
# reference register is picked again once every net has its wires, as sign-off picks it
estimate_parasitics -global_routing
read_spef $::env(ECO_KEPT_SPEF)
read_sdc $::env(ECO_IN_SDC)
set_propagated_clock [all_clocks]
eco_slacks shift_before $keys

# Output ports under the margin at either corner
set ports {}
foreach corner {slow fast} {
  foreach end [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max [expr {$hold_margin - 0.001}]] {
    set pin [get_property $end endpoint]
    if {[get_property $pin is_port] && [lsearch -exact $ports [get_full_name $pin]] < 0} {
      lappend ports [get_full_name $pin]
    }
  }
}

proc port_hold_slack {port} {
  set worst 1e9
  foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -corner $corner -to [get_ports $port]] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

set start [eco_cells]
remove_fillers
global_route -start_incremental

set buffers 0
foreach port $ports {
  for {set round 0} {$round < 4} {incr round} {
    set slack [port_hold_slack $port]
    if {$slack >= $hold_margin} break
    set driver [get_pins -of_objects [get_nets -of_objects [get_ports $port]] -filter "direction == output"]
    set input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $input -buffer_name hold -net_name hold_net
    incr buffers
  }
  puts [format "ECO shift hold: %s %.2f ps after %d buffers" $port [port_hold_slack $port] $buffers]
}
puts "ECO shift hold: [llength $ports] ports under $hold_margin ps, $buffers buffers"
eco_key_value $keys shift_hold_ports [llength $ports]
eco_key_value $keys shift_hold_buffers $buffers

eco_legalize $start
set changes [eco_changes $start]
eco_destroy_wires $changes
global_route -end_incremental
eco_slacks shift_after $keys

write_db $::env(ECO_OUT_DB)
