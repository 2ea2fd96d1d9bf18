# Setup slack at each macro clock gate's enable and at its macro's own enable pins
#
# Environment: GATE_LEFS, GATE_LIBS, GATE_DEF, GATE_SPEF, GATE_SDC, GATE_REPORT

foreach name {GATE_LEFS GATE_LIBS GATE_DEF GATE_SPEF GATE_SDC GATE_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "gate_enables: $name is not set" }
}
foreach file [concat $::env(GATE_LEFS) $::env(GATE_LIBS) $::env(GATE_DEF) $::env(GATE_SPEF) $::env(GATE_SDC)] {
  if {![file isfile $file]} { error "gate_enables: missing $file" }
}
set_thread_count 2
foreach lef $::env(GATE_LEFS) { read_lef $lef }
foreach lib $::env(GATE_LIBS) { read_liberty $lib }
read_def $::env(GATE_DEF)
read_spef $::env(GATE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(GATE_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set report [open $::env(GATE_REPORT) w]
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set macro ""
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { set macro [$iterm getInst] }
  }
  if {$macro eq ""} continue
  set enable [get_property [get_pins [$inst getName]/ENA] slack_max]
  set own {}
  foreach pin {ce_in wen_in ren_in} {
    set found [get_pins -quiet [$macro getName]/$pin]
    if {[llength $found]} { lappend own [format "%s %.1f" $pin [get_property $found slack_max]] }
  }
  if {![llength $own]} { error "gate_enables: [$macro getName] has no enable pin" }
  puts $report [format "%-44s %7.1f   %s" [$inst getName] $enable [join $own {, }]]
  incr gates
}
close $report
if {$gates == 0} { error "gate_enables: no clock gate drives a macro" }
puts "gate_enables: $gates macro clock gates"
