# Summary of the ECO: the final database against its start, timed with the updated kit's
# extraction of the final report

source [file join [file dirname [info script]] eco_load.tcl]
set keys $::env(ECO_KEYS)
file delete $keys
eco_read_spef $::env(ECO_SPEF)

set after [eco_slacks after $keys]
eco_paths $::env(ECO_REPORTS)/eco_4_after.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(ECO_REPORTS)/eco_4_after_limits.rpt
set banned [llength [eco_banned_instances [eco_banned_masters]]]
eco_key_value $keys banned_after $banned
eco_key_value $keys wire_length_after [format %.1f [eco_wire_length]]
set changes [eco_changes [eco_read_cells $::env(ECO_START_CELLS)]]
foreach kind {added removed resized rewired moved nets} {
  eco_key_value $keys final_$kind [llength [dict get $changes $kind]]
}

# Figures of every step
set figures [dict create]
foreach file [concat $::env(ECO_STEP_KEYS) [list $keys]] {
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    dict set figures [lindex $line 0] [lindex $line 1]
  }
  close $channel
}
proc figure {key} {
  if {![dict exists $::figures $key]} {
    error "ECO summary: no figure $key"
  }
  dict get $::figures $key
}

set lines {}
lappend lines "Summary of the ECO: $::env(ECO_IN_DB)"
lappend lines ""
lappend lines [format "%-34s %12s %12s" "" before after]
lappend lines [format "%-34s %12s %12s" "banned cells" [figure banned_before] [figure banned_after]]
foreach corner {slow fast} {
  foreach kind {setup hold} {
    lappend lines [format "%-34s %12s %12s" "$kind WNS $corner (ps)" [figure before_${kind}_$corner] \
      [figure after_${kind}_$corner]]
  }
}
lappend lines [format "%-34s %12s %12s" "signal wire length (um)" [figure wire_length_before] \
  [figure wire_length_after]]
lappend lines ""
lappend lines [format "%-34s %12s" "cells swapped from banned" [figure banned_swapped]]
foreach kind {added removed resized rewired moved} {
  lappend lines [format "%-34s %12s" "cells $kind" [figure final_$kind]]
}
lappend lines [format "%-34s %12s" "nets with changed pins" [figure final_nets]]
lappend lines [format "%-34s %12s" "router violations left" [figure route_violations]]
lappend lines ""
lappend lines "At global route, before detailed routing:"
foreach corner {slow fast} {
  lappend lines [format "  %-32s setup %8s  hold %8s" $corner [figure global_route_setup_$corner] \
    [figure global_route_hold_$corner]]
}

# The stage fails on router violations and negative slack that signoff/pending does not list.
# The summary is written only once it passes, so that make runs the step again.
set verdict [eco_verdict [eco_closure_checks eco [figure route_violations] $after]]
lappend lines "" {*}$verdict
puts [join $lines \n]
set failures [eco_failures $verdict]

if {$banned} {
  error "ECO: $banned banned cells in the final database"
}
if {[llength $failures]} {
  error "ECO: the stage fails on [join $failures {, }], as its verdict lines say"
}

set channel [open $::env(ECO_SUMMARY) w]
puts $channel [join $lines \n]
close $channel
