# ECO step 2: setup, hold, slew and load repaired where the wires grew, judged at global route

source [file join [file dirname [info script]] eco_load.tcl]
set keys $::env(ECO_KEYS)
file delete $keys
set reports $::env(ECO_REPORTS)
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)

# Each end under its margin with the longest routed net of its path: its driver, load,
# wire length and reach in x and y, where the added wire capacitance tells most
proc net_reach {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} { return {0 0} }
  set dx [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($::eco_dbu)}]
  set dy [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::eco_dbu)}]
  return [list $dx $dy]
}

proc report_causes {file delay corner margin} {
  set channel [open $file a]
  set ends [find_timing_paths -path_delay $delay -corner $corner -group_path_count 200 \
    -endpoint_path_count 1 -slack_max $margin]
  puts $channel "#### [dict get {max setup min hold} $delay] under $margin ps, $corner corner: [llength $ends] ends"
  puts $channel [format "%8s  %-50s %-28s %-36s %7s %8s %7s %7s" \
    slack end net driver cap_fF wire_um dx_um dy_um]
  foreach end $ends {
    set longest ""
    set longest_length -1
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      set wire [[$::eco_block findNet [get_full_name $net]] getWire]
      set length [expr {$wire eq "NULL" ? 0 : [$wire getLength] / double($::eco_dbu)}]
      if {$length > $longest_length} {
        set longest_length $length
        set longest [list $net $pin]
      }
    }
    if {$longest eq ""} continue
    lassign $longest net pin
    set driver "[get_full_name $pin] [get_property [get_cells -of_objects $pin] ref_name]"
    puts $channel [format "%8.1f  %-50s %-28s %-36s %7.1f %8.1f %7.1f %7.1f" [get_property $end slack] \
      [get_full_name [get_property $end endpoint]] [get_full_name $net] $driver \
      [get_property $net capacitance] $longest_length {*}[net_reach [$::eco_block findNet [get_full_name $net]]]]
  }
  close $channel
}

# Extracted wires of the swapped layout
eco_extract $::env(ECO_SPEF)
eco_slacks extracted $keys
set causes $reports/eco_2_causes.rpt
file delete $causes
report_causes $causes max slow $setup_margin
report_causes $causes min fast $hold_margin
report_causes $causes min slow $hold_margin

set start [eco_cells]
remove_fillers
global_route -start_incremental

# Clock-path slew
# The tree is built to the 60 ps clock-path limit on estimated wires, and routing puts a few
# of its pins some ps over it. Each such pin's driver is upsized a step on the extracted
# wires, stage clock gates too; a clock gate that drives a macro pin too far away gets a
# buffer at the pin. This comes first, because a larger clock driver moves the arrivals that
# setup and hold are repaired against (a trial of release 1.3 that upsized after the hold
# repair ended 58 ps under hold, and one that buffered a stage gate's subtree 192 ends under
# the hold margin).
set clock_sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L \
  BUFx24_ASAP7_75t_L}
set gate_sizes {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L \
  ICGx5_ASAP7_75t_L}
set clock_fixes 0
for {set round 0} {$round < 4} {incr round} {
  set round_fixes $clock_fixes
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 1
  set text [sta::redirect_string_end]
  set drivers {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [[$eco_block findNet [get_full_name $net]] getSigType] ne "CLOCK"} continue
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} continue
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    set on_macro [[[$eco_block findITerm $name] getInst] getMaster]
    if {[string match ICG* $master] && [$on_macro isBlock]} {
      lassign [[$eco_block findITerm $name] getAvgXY] - x y
      insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $pin -location \
        [list [expr {double($x) / $eco_dbu}] [expr {double($y) / $eco_dbu}]] \
        -buffer_name clk_macro_pin -net_name clk_macro_pin_net
      incr clock_fixes
    } else {
      dict set drivers [get_full_name $cell] $master
    }
  }
  dict for {name master} $drivers {
    # A stage's clock gate that drives its subtree over a long wire is upsized like a buffer
    set sizes [expr {[string match ICG* $master] ? $gate_sizes : $clock_sizes}]
    set step [lsearch -exact $sizes $master]
    if {$step < 0 || $step == [llength $sizes] - 1} {
      puts "ECO clock slew: $name ($master) has no larger size here"
      continue
    }
    # The macro groups' feed, relay and drive buffers are kept from repair, not from this
    set inst [$eco_block findInst $name]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$step + 1}]]]
    $inst setDoNotTouch $kept
    incr clock_fixes
  }
  if {$clock_fixes == $round_fixes} break
}
puts "ECO clock slew: $clock_fixes drivers upsized or pins buffered"
eco_key_value $keys clock_slew_fixes $clock_fixes

# Input ports on logic
# Sign-off wants a buffer or an inverter between every port and the logic. The repair after
# the tree may rebuild a port's own inverter into the logic behind it, as it did with
# miss_ready's on release 1.6's first layout, so such a port gets a buffer in front of its
# loads here, and the repair below sizes it.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set port_buffers 0
foreach bterm [$eco_block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [lsearch -exact $clock_ports [$bterm getName]] >= 0} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set loads {}
  set on_logic 0
  foreach iterm [$net getITerms] {
    lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} { set on_logic 1 }
  }
  if {!$on_logic} continue
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $loads] \
    -buffer_name port_buffer -net_name port_buffer_net
  puts "ECO ports: [$bterm getName] buffered in front of [llength $loads] loads"
  incr port_buffers
}
puts "ECO ports: $port_buffers input ports buffered"
eco_key_value $keys port_buffers $port_buffers

# Hold buffers on setup misses
# The repair at global route pads the input ports on the hold it foretells there, and the
# routed fill_data ports kept four to seven buffers and up to 32 ps of hold at FF while their
# setup missed. An end under the setup margin gives up the hold buffers of its path one at a
# time while its hold, less the buffer's delay in its hold path, stays 3 ps over the margin at
# both corners. Only a buffer that the hold repair named and that drives its path alone goes.
proc hold_path_delays {pin} {
  set delays [dict create]
  foreach corner {fast slow} {
    set path [lindex [find_timing_paths -path_delay min -corner $corner -to [get_pins $pin]] 0]
    dict set delays slack_$corner [get_property $path slack]
    set previous ""
    foreach point [get_property $path points] {
      set name [get_full_name [get_property $point pin]]
      if {![string match */Y $name]} continue
      set arrival [get_property $point arrival]
      if {$previous ne ""} {
        dict set delays [string range $name 0 end-2] $corner [expr {$arrival - $previous}]
      }
      set previous $arrival
    }
  }
  return $delays
}

set trimmed 0
foreach end [find_timing_paths -path_delay max -corner slow -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max [expr {$setup_margin - 0.001}]] {
  set pin [get_full_name [get_property $end endpoint]]
  for {set round 0} {$round < 4} {incr round} {
    set path [lindex [find_timing_paths -path_delay max -corner slow -to [get_pins $pin]] 0]
    if {[get_property $path slack] >= $setup_margin} break
    set delays [hold_path_delays $pin]
    set removed ""
    foreach point [get_property $path points] {
      set name [get_full_name [get_property $point pin]]
      if {![string match hold*/Y $name]} continue
      set buffer [string range $name 0 end-2]
      set inst [$eco_block findInst $buffer]
      if {$inst eq "NULL" || ![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
      set loads [llength [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == input"]]
      if {$loads != 1 || ![dict exists $delays $buffer fast] || ![dict exists $delays $buffer slow]} continue
      if {[dict get $delays slack_fast] - [dict get $delays $buffer fast] < $hold_margin + 3} continue
      if {[dict get $delays slack_slow] - [dict get $delays $buffer slow] < $hold_margin + 3} continue
      set removed $buffer
      break
    }
    if {$removed eq ""} break
    remove_buffers [get_cells $removed]
    incr trimmed
  }
}
puts "ECO hold buffers: $trimmed taken off setup misses"
eco_key_value $keys hold_buffers_trimmed $trimmed

# Repair on the extracted wires, first with cells of the same footprint (other flavours,
# and sizes of the same width), which leave the placement as it is, then, only if an end
# still misses, with larger cells and buffers. Pin swaps, logic rebuilds, clones, smaller
# cells and removed buffers stay out, so that the frozen netlist keeps its structure.

repair_design

repair_timing -setup -setup_margin $setup_margin -match_cell_footprint -skip_buffering \
  -skip_pin_swap -skip_gate_cloning -skip_size_down -skip_buffer_removal

set worst_setup [tcl::mathfunc::min [worst_slack -max -corner slow] [worst_slack -max -corner fast]]
if {$worst_setup < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning \
    -skip_size_down -skip_buffer_removal
}

# Hold is repaired only at the ends that miss their margin, each with buffers in front of
# its own pin. A repair over the whole design also pads the ends that meet hold narrowly:
# on release 1.1 it added 1,069 buffers for 12 ends. Many ends at once mean the routed
# layout lost more than the stages planned for, and get that repair instead.
set hold_ends {}
foreach corner {fast slow} {
  foreach end [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max [expr {$hold_margin - 0.001}]] {
    set pin [get_full_name [get_property $end endpoint]]
    if {[lsearch -exact $hold_ends $pin] < 0} { lappend hold_ends $pin }
  }
}
# A buffer at the end's own pin also delays the end's setup paths. Where that takes the end
# under the setup margin, the buffer goes in front of an earlier input pin of the hold path
# instead, one that the setup path need not pass: on release 1.6's layout the hold and setup
# paths from miss_ready to miss_id entered their AO332 by different pins. Each of the last
# four input pins of the hold path is tried in turn from the end, and the first that keeps
# the setup margin, or else the one that leaves the most setup, gets the buffer.
proc hold_buffer_loads {pin} {
  set path [lindex [find_timing_paths -path_delay min -to [get_pins $pin]] 0]
  set loads {}
  foreach point [lreverse [get_property $path points]] {
    set name [get_full_name [get_property $point pin]]
    if {[string first / $name] < 0} break
    if {[get_property [get_pins $name] direction] ne "input"} continue
    lappend loads $name
    if {[llength $loads] == 4} break
  }
  return $loads
}

proc hold_buffer {load} {
  return [get_full_name [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $load] \
    -buffer_name hold -net_name hold_net]]
}

set hold_buffers 0
set hold_moved 0
if {[llength $hold_ends] == 0} {
  puts [format "ECO hold: every end meets the margin of %s ps, no repair" $hold_margin]
} elseif {[llength $hold_ends] <= $::env(ECO_HOLD_ENDS)} {
  foreach pin $hold_ends {
    for {set round 0} {$round < 4} {incr round} {
      set hold [get_property [get_pins $pin] slack_min]
      if {$hold >= $hold_margin} break
      set chosen ""
      set chosen_setup -1e9
      foreach load [hold_buffer_loads $pin] {
        set buffer [hold_buffer $load]
        set setup_after [get_property [get_pins $pin] slack_max]
        set hold_after [get_property [get_pins $pin] slack_min]
        remove_buffers [get_cells $buffer]
        if {$hold_after <= $hold} continue
        if {$setup_after > $chosen_setup} {
          set chosen $load
          set chosen_setup $setup_after
        }
        if {$setup_after >= $setup_margin} break
      }
      if {$chosen eq ""} break
      hold_buffer $chosen
      incr hold_buffers
      if {$chosen ne $pin} {
        incr hold_moved
        puts [format "ECO hold: %s buffered at %s, setup %.2f ps after" $pin $chosen $chosen_setup]
      }
    }
  }
  puts "ECO hold: [llength $hold_ends] ends under $hold_margin ps, $hold_buffers buffers, $hold_moved of them in front of an earlier pin"
} else {
  puts "ECO hold: [llength $hold_ends] ends under $hold_margin ps, repaired over the design"
  repair_timing -hold -hold_margin $hold_margin -skip_pin_swap -skip_gate_cloning \
    -skip_size_down -skip_buffer_removal -skip_vt_swap
}
eco_key_value $keys hold_ends [llength $hold_ends]
eco_key_value $keys hold_buffers_at_ends $hold_buffers
eco_key_value $keys hold_buffers_moved $hold_moved


eco_slacks repaired $keys

eco_legalize $start
set changes [eco_changes $start]
eco_destroy_wires $changes
global_route -end_incremental

foreach kind {added removed resized rewired moved nets} {
  eco_key_value $keys ${kind} [llength [dict get $changes $kind]]
}
puts "ECO repair: [join [lmap kind {added removed resized rewired moved nets} {
  format "%d %s" [llength [dict get $changes $kind]] $kind
}] {, }]"
set channel [open $reports/eco_2_changes.rpt w]
foreach kind {added removed resized rewired moved} {
  foreach name [dict get $changes $kind] {
    set inst [$eco_block findInst $name]
    set master [expr {$inst eq "NULL" ? "-" : [[$inst getMaster] getName]}]
    set before [expr {[dict exists $start $name] ? [lindex [dict get $start $name] 0] : "-"}]
    puts $channel "$kind $name $before $master"
  }
}
close $channel

# Judged at global route: the changed nets by their new global routes, every other net as
# extracted. Estimates from global routes alone read setup about 20 ps worse here than the
# extraction of the same wires.
estimate_parasitics -global_routing
set touched [dict create]
foreach name [dict get $changes nets] { dict set touched $name 1 }
set kept {}
foreach net [$eco_block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $touched [$net getName]]} continue
  lappend kept [$net getName]
}
write_spef -nets $kept $::env(ECO_KEPT_SPEF)
read_spef $::env(ECO_KEPT_SPEF)
eco_slacks global_route $keys
eco_paths $reports/eco_2_global_route.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_2_limits.rpt

write_db $::env(ECO_OUT_DB)
