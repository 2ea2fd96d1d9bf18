# After the clock tree: hold in scan shift
#
# The flow's own repair times functional mode only. Shift runs both clocks in phase with
# scan_en high, and its scan ports, chain hops and scan inputs are repaired here on the
# shift constraints, before global routing, so that the routed layout meets them without
# the ECO stage. The functional repair at global route then works on top.

set ::clock_tree_built 1
source [file join [file dirname [info script]] eco_load.tcl]

source [file join [file dirname [info script]] clock_wires.tcl]
estimate_parasitics -placement

# The port budgets' reference register is picked again on these wires, as sign-off picks it
read_sdc $::env(ECO_IN_SDC)
set_propagated_clock [all_clocks]

set margin $::env(SHIFT_HOLD_MARGIN)
proc shift_hold {label} {
  foreach corner {slow fast} {
    set slack [worst_slack -min -corner $corner]
    set ends [llength [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max [expr {$::margin - 0.001}]]]
    puts [format "Shift hold %s: %s worst %.2f ps, %d ends under %s ps" $label $corner $slack $ends $::margin]
  }
}

shift_hold before

# Few ends miss, and a repair over the whole design padded 170 cells for two of them, so
# each end gets buffers in front of its own pin instead, as in the ECO stage. Most of them are
# the register port's inputs into gated cfg_clk flops, whose clock the functional repair
# reads through the gate's conditional arc a few ps later than this session and sign-off do.
# A data pin whose worst path comes from a register of its own clock has the same path and
# edges in functional mode, where the repair at global route brings it to its margin, so only
# the shift paths proper are taken here: scan inputs, ports, and paths between the clocks.
set ends {}
set functional 0
foreach corner {slow fast} {
  foreach end [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max [expr {$margin - 0.001}]] {
    set pin [get_full_name [get_property $end endpoint]]
    set start [get_full_name [get_property $end startpoint]]
    set launch [get_property $end startpoint_clock]
    set capture [get_property $end endpoint_clock]
    if {[string match */D $pin] && ![llength [get_ports -quiet $start]] && $launch ne "" && $capture ne ""
        && [get_name $launch] eq [get_name $capture]} {
      incr functional
      continue
    }
    if {[lsearch -exact $ends $pin] < 0} { lappend ends $pin }
  }
}
puts "Shift hold: $functional functional ends under $margin ps left to the repair at global route"
foreach pin [lrange $ends 0 19] {
  puts "Shift hold: under the margin: $pin"
}
if {[llength $ends] > 500} {
  utl::error FLW 950 "Shift hold: [llength $ends] ends under $margin ps; the shift paths need a look before any repair."
}
proc end_slack {pin} {
  set worst 1e9
  foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -corner $corner -to $pin] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}
set start [eco_cells]
set buffers 0
foreach pin $ends {
  for {set round 0} {$round < 6 && [end_slack $pin] < $margin} {incr round} {
    if {[llength [get_ports -quiet $pin]]} {
      set load [get_pins -of_objects [get_nets -of_objects [get_ports $pin]] -filter "direction == input"]
    } else {
      set load [get_pins $pin]
    }
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $load -buffer_name hold -net_name hold_net
    incr buffers
  }
  puts [format "Shift hold: %s %.2f ps" $pin [end_slack $pin]]
}
puts "Shift hold: [llength $ends] ends under $margin ps, $buffers buffers"

# Only the new buffers and their loads move. A legalization of every cell here moved 35 mm of
# cells in all for one buffer on release 1.4's base layers, and took 47 ps off the setup slack
# that the repair after the tree had reached.
eco_legalize $start
shift_hold after

write_db $::env(ECO_OUT_DB)
