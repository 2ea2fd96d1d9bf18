# Slew at every pin of the clock trees of a layout, one corner and one mode a session.
# Run in OpenROAD: CHECK_DEF=... CHECK_CORNER=slow|fast CHECK_MODE=func|shift CHECK_LIMIT_PS=...
#   [CHECK_SPEF=...] openroad -exit -no_init scripts/clock_slew.tcl
# Fails where a register or macro clock pin is over the limit, or where a clock reaches no register.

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
set tag [dict get {slow SS fast FF} $corner]
set macros {fakeram_256x64 fakeram7_256x32 fakeram7_128x64 fakeregfile_128x64}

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

set ::clock_tree_built 1
read_sdc $root/flow/constraints/$mode.sdc
set_propagated_clock [all_clocks]
source $::env(CHECK_LAYER_RC)
if {[info exists ::env(CHECK_SPEF)]} {
  read_spef $::env(CHECK_SPEF)
} else {
  estimate_parasitics -placement
  puts "note: wires estimated from placement, no extracted parasitics"
}

# Walk each clock from its port through buffers, inverters and clock gates. Every pin on the
# way is a tree pin: drivers, buffer and gate inputs, and the clock pins of registers and macros.
proc passes_clock {cell} {
  set master [get_property $cell ref_name]
  set lib_cell [get_lib_cells */$master]
  return [expr {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]
                || [string match ICG* $master]}]
}

set pins {}
set sink_pins {}
set sinks 0
set failures 0
foreach port_name {clk cfg_clk} {
  set frontier [list [get_nets $port_name]]
  set reached 0
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[llength [get_ports -quiet [get_full_name $pin]]]} continue
      lappend pins $pin
      if {[get_property $pin direction] ne "input"} continue
      set cell [get_cells -of_objects $pin]
      if {[passes_clock $cell]} {
        foreach out [get_pins -of_objects $cell -filter "direction == output"] {
          lappend frontier [get_nets -of_objects $out]
        }
      } else {
        lappend sink_pins $pin
        incr reached
      }
    }
  }
  if {$reached == 0} {
    puts "FAIL $port_name: the tree reaches no register or macro"
    incr failures
  }
  incr sinks $reached
}

# Worst slew, rise or fall, in ps. The limit holds at the clock pins of registers, latches and
# macros. Pins inside the tree are only reported.
proc pin_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

set worst_tree 0.0
set worst_tree_pin ""
foreach pin $pins {
  set slew [pin_slew $pin]
  if {$slew > $worst_tree} {
    set worst_tree $slew
    set worst_tree_pin [get_full_name $pin]
  }
}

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

puts [format "clock slew %s %s: %d clock pins, worst %.1f ps at %s, limit %.1f ps" \
  $corner $mode $sinks $worst $worst_pin $limit]
puts [format "clock slew %s %s: %d tree pins, worst %.1f ps at %s" \
  $corner $mode [llength $pins] $worst_tree $worst_tree_pin]
if {$over} {
  puts "FAIL clock_slew: $over clock pins over $limit ps"
  incr failures
}
if {$failures} {
  exit 1
}
puts "PASS clock_slew $corner $mode"
exit 0
