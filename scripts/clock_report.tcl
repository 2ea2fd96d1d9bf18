# Clock skew and insertion delay of a layout at each corner.
# Run in OpenROAD: CHECK_DEF=... [CHECK_SPEF_slow=... CHECK_SPEF_fast=...] openroad -exit -no_init scripts/clock_report.tcl
# Fails where a clock has no built tree.

set root [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
# Cells of the updated kit (make kit), macros of the platform
set lib_dir $::env(CHECK_LIB_DIR)
set macro_lib_dir $platform/lib/NLDM
if {![info exists ::env(PLATFORM_DIR)]} { set ::env(PLATFORM_DIR) $platform }
suppress_message STA 1212
set macros {fakeram_256x64 fakeram7_256x32 fakeram7_128x64 fakeregfile_128x64}

define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_[format $group $vt $tag]
    }
  }
  foreach macro $macros { read_liberty -corner $corner $macro_lib_dir/$macro.lib }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro $macros { read_lef $platform/lef/$macro.lef }
read_def $::env(CHECK_DEF)

set ::clock_tree_built 1
read_sdc $root/flow/constraints/func.sdc
set_propagated_clock [all_clocks]
source $::env(CHECK_LAYER_RC)

set failures 0
# A built tree leaves no register clock pin on a net of more than 64 loads
set widest 0
set widest_net ""
set seen {}
foreach pin [all_registers -clock_pins] {
  set net [get_nets -of_objects $pin]
  if {[dict exists $seen [get_full_name $net]]} continue
  dict set seen [get_full_name $net] 1
  set loads [llength [get_pins -of_objects $net -filter "direction == input"]]
  if {$loads > $widest} {
    set widest $loads
    set widest_net [get_full_name $net]
  }
}
if {$widest > 64} {
  puts "FAIL clock_tree: register clock net $widest_net has $widest loads, so no tree is built"
  incr failures
} else {
  puts "PASS clock_tree: at most $widest register clock pins on one net"
}
if {$failures} {
  puts "0 passed, 1 failed"
  exit 1
}

set extracted 1
foreach corner {slow fast} {
  if {[info exists ::env(CHECK_SPEF_$corner)]} {
    read_spef -corner $corner $::env(CHECK_SPEF_$corner)
  } else {
    set extracted 0
  }
}
if {!$extracted} {
  estimate_parasitics -placement
  puts "note: wires estimated from placement, no extracted parasitics"
}

report_clock_latency -digits 1
foreach corner {slow fast} {
  puts "== corner $corner"
  report_clock_skew -setup -corner $corner -digits 1
  report_clock_skew -hold -corner $corner -digits 1
}

puts "[expr {1 - $failures}] passed, $failures failed"
exit [expr {$failures ? 1 : 0}]
