# Clock-net slews on estimated wires against the extracted ones, at the slow corner
# Run in OpenROAD: ESTIMATE_DEF=... ESTIMATE_SPEF=... ESTIMATE_LIB_DIR=... ESTIMATE_LAYER_RC=...
#   ESTIMATE_OUT=... [ESTIMATE_SDC=...] [ESTIMATE_CORRECTED="-h_resistance ..."]
#   openroad -exit -no_init scripts/clock_estimate.tcl
# scripts/clock_estimate.py turns the tables written here into the comparison.

set_thread_count 2
set root [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
if {![info exists ::env(PLATFORM_DIR)]} { set ::env(PLATFORM_DIR) $platform }
suppress_message STA 1212

# Inputs
set sdc $root/flow/constraints/func.sdc
if {[info exists ::env(ESTIMATE_SDC)]} { set sdc $::env(ESTIMATE_SDC) }
set lib_dir $::env(ESTIMATE_LIB_DIR)
set macro_lib_dir $platform/lib/NLDM
set macros {fakeram_256x64 fakeram7_256x32 fakeram7_128x64 fakeregfile_128x64}
set out $::env(ESTIMATE_OUT)
set corrected {}
if {[info exists ::env(ESTIMATE_CORRECTED)]} { set corrected $::env(ESTIMATE_CORRECTED) }
foreach input [list $::env(ESTIMATE_DEF) $::env(ESTIMATE_SPEF) $::env(ESTIMATE_LAYER_RC) $sdc $lib_dir] {
  if {![file readable $input]} {
    puts "FAIL clock_estimate: cannot read $input"
    exit 1
  }
}
file mkdir $out

# Slow corner only
foreach vt {LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt SS]
  }
}
foreach macro $macros { read_liberty $macro_lib_dir/$macro.lib }
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro $macros { read_lef $platform/lef/$macro.lef }
read_def $::env(ESTIMATE_DEF)

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Wire values of the clock tree stage (flow/cts_pre.tcl)
source $::env(ESTIMATE_LAYER_RC)
set_wire_rc -clock -layers {M4 M5}
set scene [sta::cmd_scene]
set tech [ord::get_db_tech]
set handle [open $out/wire_rc.tsv w]
puts $handle "item\tresistance_ohm_per_um\tcapacitance_ff_per_um"
puts $handle [format "clock_average\t%.6g\t%.6g" [expr {[est::wire_clk_resistance $scene] * 1e-6}] \
  [expr {[est::wire_clk_capacitance $scene] * 1e9}]]
puts $handle [format "signal\t%.6g\t%.6g" [expr {[est::wire_signal_resistance $scene] * 1e-6}] \
  [expr {[est::wire_signal_capacitance $scene] * 1e9}]]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  set tech_layer [$tech findLayer $layer]
  puts $handle [format "%s\t%.6g\t%.6g" $layer [expr {[est::layer_resistance $tech_layer $scene] * 1e-6}] \
    [expr {[est::layer_capacitance $tech_layer $scene] * 1e9}]]
}
foreach via {V1 V2 V3 V4 V5 V6 V7} {
  puts $handle [format "%s\t%.6g\t0" $via [est::layer_resistance [$tech findLayer $via] $scene]]
}
close $handle

# Clock trees from each source through buffers, inverters and gates to register and
# macro clock pins, as scripts/clock_slew.tcl walks them
set registers {}
foreach cell [all_registers -cells] { dict set registers [get_full_name $cell] 1 }

proc passes_clock {cell} {
  if {[string match ICG* [get_property $cell ref_name]]} { return 1 }
  if {[dict exists $::registers [get_full_name $cell]]} { return 0 }
  if {[get_property $cell is_macro] || [get_property $cell is_memory]} { return 0 }
  return 1
}

set nets {}
set seen {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set frontier [get_nets -quiet [get_full_name $source]]
    if {![llength $frontier]} {
      puts "FAIL clock_estimate: no net at the source of clock [get_name $clock]"
      exit 1
    }
    while {[llength $frontier]} {
      set net [lindex $frontier 0]
      set frontier [lrange $frontier 1 end]
      set name [get_full_name $net]
      if {[dict exists $seen $name]} continue
      dict set seen $name [get_name $clock]
      lappend nets $net
      foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] ne "input"} continue
        set cell [get_cells -of_objects $pin]
        if {![passes_clock $cell]} continue
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          set next [get_nets -quiet -of_objects $output]
          if {[llength $next]} { lappend frontier $next }
        }
      }
    }
  }
}
if {![llength $nets]} {
  puts "FAIL clock_estimate: no clock net found"
  exit 1
}

# Nets: clock, driver, fanout and the bounding box of the pins
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set handle [open $out/nets.tsv w]
puts $handle "net\tclock\tdriver\tdriver_cell\tfanout\thpwl_um\tnondefault"
foreach net $nets {
  set name [get_full_name $net]
  set db_net [$block findNet $name]
  if {$db_net eq "NULL"} {
    puts "FAIL clock_estimate: net $name is not in the DEF"
    exit 1
  }
  set xs {}
  set ys {}
  foreach iterm [$db_net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$db_net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set hpwl [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                         + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  set driver port
  set driver_cell port
  set fanout 0
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      set driver [get_full_name $pin]
      set driver_cell [get_property [get_cells -of_objects $pin] ref_name]
    } else {
      incr fanout
    }
  }
  set rule [$db_net getNonDefaultRule]
  set rule_name [expr {$rule eq "NULL" ? "-" : [$rule getName]}]
  puts $handle [format "%s\t%s\t%s\t%s\t%d\t%.3f\t%s" $name [dict get $seen $name] $driver $driver_cell \
    $fanout $hpwl $rule_name]
}
close $handle

# Worst slew, rise or fall, in ps, at every pin of the clock nets
proc record_slews {label} {
  set values {}
  foreach net $::nets {
    foreach pin [get_pins -quiet -of_objects $net] {
      dict set values [get_full_name $pin] \
        [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
  }
  dict set ::slews $label $values
}

# Wire capacitance of each clock net, in fF
proc record_wire_caps {label} {
  set values {}
  foreach net $::nets {
    dict set values [get_full_name $net] [expr {[$net wire_capacitance $::scene max] * 1e15}]
  }
  dict set ::wire_caps $label $values
}

set slews {}
set wire_caps {}
estimate_parasitics -placement
record_slews estimated
record_wire_caps estimated

if {[llength $corrected]} {
  set_wire_rc -clock {*}$corrected
  estimate_parasitics -placement
  record_slews corrected
  record_wire_caps corrected
}

# Steiner length per direction: 1 fF/um on one direction and none on the other, so that the
# wire capacitance reads as length. The estimate prices the nets that drive register and
# macro clock pins with the signal values, so both kinds are set. A third pass, with twice
# the signal value, tells which values a net takes.
foreach {label h_cap v_cap signal_scale} {steiner_h 1.0 0.0 1.0 steiner_v 0.0 1.0 1.0 kind 1.0 1.0 2.0} {
  set_wire_rc -clock -h_resistance 1e-3 -h_capacitance $h_cap -v_resistance 1e-3 -v_capacitance $v_cap
  set_wire_rc -signal -h_resistance 1e-3 -h_capacitance [expr {$h_cap * $signal_scale}] \
    -v_resistance 1e-3 -v_capacitance [expr {$v_cap * $signal_scale}]
  estimate_parasitics -placement
  record_wire_caps $label
}

# Extracted. scripts/clock_estimate.py holds each net's capacitance here to its SPEF entry,
# so that a net left on the estimate is caught.
read_spef $::env(ESTIMATE_SPEF)
set unannotated 0
record_slews routed
record_wire_caps routed
# A buffer left without loads drives a net without wires, which the extraction skips.
foreach net $nets {
  if {![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} continue
  if {[dict get $wire_caps routed [get_full_name $net]] <= 0.0} {
    puts "FAIL clock_estimate: net [get_full_name $net] has no extracted parasitics"
    incr unannotated
  }
}
if {$unannotated} { exit 1 }

set labels [dict keys $slews]
set handle [open $out/pins.tsv w]
puts $handle "pin\tnet\tdirection\t[join [lmap label $labels { string cat slew_${label}_ps }] \t]"
foreach net $nets {
  foreach pin [get_pins -quiet -of_objects $net] {
    set name [get_full_name $pin]
    set row [list $name [get_full_name $net] [get_property $pin direction]]
    foreach label $labels { lappend row [format %.3f [dict get $slews $label $name]] }
    puts $handle [join $row \t]
  }
}
close $handle

set labels [dict keys $wire_caps]
set handle [open $out/wire_caps.tsv w]
puts $handle "net\t[join [lmap label $labels { string cat ${label}_ff }] \t]"
foreach net $nets {
  set name [get_full_name $net]
  puts $handle "$name\t[join [lmap label $labels { format %.4f [dict get $wire_caps $label $name] }] \t]"
}
close $handle

puts "clock_estimate: [llength $nets] clock nets written to $out"
exit 0
