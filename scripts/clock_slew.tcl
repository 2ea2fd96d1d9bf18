# Slew at every pin of the clock trees of a layout, one corner and one mode a session.
# Run in OpenROAD: CHECK_DEF=... CHECK_CORNER=slow|typical|fast CHECK_MODE=func|shift
#   CHECK_LIMIT_PS=... [CHECK_SPEF=...] [CHECK_SDC=...] openroad -exit -no_init scripts/clock_slew.tcl
# Fails where a register or macro clock pin is over CHECK_LIMIT_PS, where any pin on a clock
# net is over the SDC's clock-path transition limit, or where a clock reaches no register.

set root [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
# Cells of the updated kit (make kit), macros of the platform
set lib_dir $::env(CHECK_LIB_DIR)
set macro_lib_dir $platform/lib/NLDM
if {![info exists ::env(PLATFORM_DIR)]} { set ::env(PLATFORM_DIR) $platform }
suppress_message STA 1212
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set limit $::env(CHECK_LIMIT_PS)
set tag [dict get {slow SS typical TT fast FF} $corner]
set macros {fakeram_256x64 fakeram7_256x32 fakeram7_128x64 fakeregfile_128x64}
set sdc $root/flow/constraints/$mode.sdc
if {[info exists ::env(CHECK_SDC)]} { set sdc $::env(CHECK_SDC) }

# One corner loaded, so that no figure mixes corners
foreach vt {LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $tag]
  }
}
foreach macro $macros { read_liberty $macro_lib_dir/$macro.lib }

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro $macros { read_lef $platform/lef/$macro.lef }
read_def $::env(CHECK_DEF)

# The clock-path limit is taken from the constraints as they are read, so that the check
# holds the tree to the same figure as timing does.
set ::clock_path_limits {}
proc note_transition_limit {command operation} {
  set args [lrange $command 1 end]
  if {[lsearch -exact $args -clock_path] < 0} return
  foreach arg $args {
    if {[string is double -strict $arg]} {
      lappend ::clock_path_limits $arg
      return
    }
  }
}
trace add execution set_max_transition enter note_transition_limit

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source $::env(CHECK_LAYER_RC)
if {[info exists ::env(CHECK_SPEF)]} {
  read_spef $::env(CHECK_SPEF)
} else {
  estimate_parasitics -placement
  puts "note: wires estimated from placement, no extracted parasitics"
}

set failures 0
if {[llength $::clock_path_limits] == 0} {
  puts "FAIL clock_slew: [file tail $sdc] sets no clock-path transition limit"
  set tree_limit 0.0
  incr failures
} else {
  set tree_limit [tcl::mathfunc::min {*}$::clock_path_limits]
}

# Walk each clock from its source through buffers, inverters, clock gates and any other
# logic. Every pin on the way is a tree pin: drivers, buffer and gate inputs, and the clock
# pins of registers and macros, where the walk stops.
set registers {}
foreach cell [all_registers -cells] { dict set registers [get_full_name $cell] 1 }

proc passes_clock {cell} {
  set master [get_property $cell ref_name]
  if {[string match ICG* $master]} { return 1 }
  if {[dict exists $::registers [get_full_name $cell]]} { return 0 }
  if {[get_property $cell is_macro] || [get_property $cell is_memory]} { return 0 }
  return 1
}

set pins {}
set sink_pins {}
set sinks 0
set seen {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set source_name [get_full_name $source]
    set frontier [get_nets -quiet $source_name]
    if {![llength $frontier]} {
      puts "FAIL $source_name: no net at the source of clock [get_name $clock]"
      incr failures
      continue
    }
    if {[llength [get_ports -quiet $source_name]]} { lappend pins [get_ports $source_name] }
    set reached 0
    while {[llength $frontier]} {
      set net [lindex $frontier 0]
      set frontier [lrange $frontier 1 end]
      if {[dict exists $seen [get_full_name $net]]} continue
      dict set seen [get_full_name $net] 1
      foreach pin [get_pins -quiet -of_objects $net] {
        if {[llength [get_ports -quiet [get_full_name $pin]]]} continue
        lappend pins $pin
        if {[get_property $pin direction] ne "input"} continue
        set cell [get_cells -of_objects $pin]
        if {[passes_clock $cell]} {
          foreach out [get_pins -of_objects $cell -filter "direction == output"] {
            set out_net [get_nets -quiet -of_objects $out]
            if {[llength $out_net]} { lappend frontier $out_net }
          }
        } else {
          lappend sink_pins $pin
          incr reached
        }
      }
    }
    if {$reached == 0} {
      puts "FAIL $source_name: the tree of clock [get_name $clock] reaches no register or macro"
      incr failures
    }
    incr sinks $reached
  }
}

# Worst slew, rise or fall, in ps
proc pin_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# Clock pins of registers, latches and macros
set worst 0.0
set worst_pin ""
set over 0
foreach pin $sink_pins {
  set slew [pin_slew $pin]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $limit} {
    if {$over < 20} {
      puts [format "over: %s %.1f ps" [get_full_name $pin] $slew]
    }
    incr over
  }
}

# Every tree pin, against the clock-path limit
set tree_slews {}
foreach pin $pins {
  lappend tree_slews [list [pin_slew $pin] $pin]
}
set tree_slews [lsort -real -decreasing -index 0 $tree_slews]
set tree_over 0
foreach entry $tree_slews {
  if {[lindex $entry 0] > $tree_limit} { incr tree_over }
}
lassign [lindex $tree_slews 0] worst_tree worst_tree_pin

puts [format "clock slew %s %s: %d clock pins, worst %.1f ps at %s, limit %.1f ps" \
  $corner $mode $sinks $worst $worst_pin $limit]
puts [format "clock slew %s %s: %d tree pins, worst %.1f ps at %s, limit %.1f ps, %d over" \
  $corner $mode [llength $pins] $worst_tree [get_full_name $worst_tree_pin] $tree_limit $tree_over]
foreach entry [lrange $tree_slews 0 9] {
  lassign $entry slew pin
  set name [get_full_name $pin]
  if {[llength [get_ports -quiet $name]]} {
    set master port
    set net [get_nets $name]
  } else {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set net [get_nets -of_objects $pin]
  }
  puts [format "tree %s %s: %6.1f ps %s (%s, net %s, %d pins)" $corner $mode $slew $name \
    $master [get_full_name $net] [llength [get_pins -of_objects $net]]]
}

if {$over} {
  puts "FAIL clock_slew: $over clock pins over $limit ps"
  incr failures
}
if {$tree_over} {
  puts "FAIL clock_slew tree: $tree_over pins over $tree_limit ps"
  incr failures
}
if {$failures} {
  exit 1
}
puts "PASS clock_slew $corner $mode"
exit 0
