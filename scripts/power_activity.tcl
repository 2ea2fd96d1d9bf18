# Power of the routed layout at TT from a simulated activity trace
proc milliwatts {watts} {
  format %.2f [expr {$watts * 1e3}]
}

proc origin_count {counts origin} {
  expr {[dict exists $counts $origin] ? [dict get $counts $origin] : 0}
}

if {[catch {
  set run $::env(POWER_RUN)
  set report_path $::env(POWER_REPORT)
  set max_unannotated_pct $::env(POWER_MAX_UNANNOTATED)

  # Inputs
  set inputs [list SDC $::env(POWER_SDC) "layout DEF" $::env(POWER_DEF) SPEF $::env(POWER_SPEF) \
                "activity trace" $::env(POWER_SAIF) "trace summary" $::env(POWER_TRACE_SUMMARY)]
  foreach lib $::env(POWER_LIBS) { lappend inputs Liberty $lib }
  foreach lef $::env(POWER_LEFS) { lappend inputs LEF $lef }
  set missing {}
  foreach {what path} $inputs {
    if {$path eq "" || ![file isfile $path] || [file size $path] == 0} {
      lappend missing "$what '$path'"
    }
  }
  if {[llength $missing]} {
    error "missing or empty: [join $missing {, }]"
  }
  if {[llength $::env(POWER_LIBS)] == 0 || [llength $::env(POWER_LEFS)] == 0} {
    error "no Liberty or no LEF files given"
  }
  if {[llength $::env(POWER_MACRO_MW)] == 0 || [llength $::env(POWER_MACRO_MW)] % 2} {
    error "no macro allowance given: '$::env(POWER_MACRO_MW)'"
  }

  # Libraries: standard cells first, since the first file sets the units
  foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
  }

  # Layout
  foreach lef $::env(POWER_LEFS) {
    read_lef $lef
  }
  read_def $::env(POWER_DEF)

  # Parasitics
  # Drivers without a wire (unused macro outputs, tie cells, the full adders' CON pins) have
  # no parasitics, so up to 1% of the nets may be unannotated.
  read_spef $::env(POWER_SPEF)
  with_output_to_variable annotation { report_parasitic_annotation }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_drivers]} {
    error "no driver count in the parasitic annotation report: $annotation"
  }
  # The spare cells' outputs are open, so each of them is an unannotated driver too
  set nets [llength [get_nets *]]
  set spare_outputs [llength [get_pins -quiet -of_objects [get_cells -quiet spare_*] -filter "direction == output"]]
  if {$unannotated_drivers > 0.01 * $nets + $spare_outputs} {
    error "the SPEF leaves $unannotated_drivers drivers of $nets nets without parasitics ($spare_outputs spare outputs among them)"
  }

  # Constraints
  read_sdc $::env(POWER_SDC)
  set_propagated_clock [all_clocks]
  set clock [get_clocks clk]
  if {[llength $clock] != 1} {
    error "the SDC defines no clock clk"
  }
  set period_ps [get_property $clock period]

  # Activity
  read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)

  # The trace must run clk at the period that the SDC signs off, within 1%
  set summary [open $::env(POWER_TRACE_SUMMARY)]
  set trace [dict create {*}[read $summary]]
  close $summary
  set traced_period_ps [dict get $trace period_ps]
  if {abs($traced_period_ps - $period_ps) > 0.01 * $period_ps} {
    error [format "the trace runs clk at %.1f ps, the SDC at %.1f ps" $traced_period_ps $period_ps]
  }

  # Annotated pins
  # The clock tree ahead of the clock gates takes the SDC clock's activity before the
  # trace's. Those pins toggle at the clock's rate in the trace too, so they count as
  # annotated. Macro outputs and their loads take no activity from the trace at all.
  set counts [dict create]
  set macros [dict create]
  set pins 0
  foreach instance [sta::network_leaf_instances] {
    if {[$instance liberty_cell] eq "NULL"} continue
    if {[get_property $instance is_memory] || [get_property $instance is_macro]} {
      dict incr macros [get_property $instance ref_name]
    }
    foreach pin [get_pins -quiet -of_objects $instance] {
      if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
      incr pins
      dict incr counts [lindex [get_property $pin activity] 2]
    }
  }
  if {$pins == 0} {
    error "no cell pins found"
  }
  set traced [origin_count $counts saif]
  set clocked [origin_count $counts clock]
  set unannotated_pct [expr {100.0 * ($pins - $traced - $clocked) / $pins}]
  if {$unannotated_pct > $max_unannotated_pct} {
    error [format "%.2f%% of the cell pins have no activity from the trace, more than %s%% (%s)" \
             $unannotated_pct $max_unannotated_pct $counts]
  }

  # Power by group
  # design_power gives internal, switching, leakage and total power for the whole design,
  # then for each group in this order.
  report_power
  set values [sta::design_power [sta::cmd_scene]]
  set power [dict create]
  foreach name {total sequential combinational clock macro pad} {
    dict set power $name [lindex $values 3]
    set values [lrange $values 4 end]
  }

  # Macro allowance
  # The requirements add a fixed power to each macro instance on top of its Liberty power.
  set allowance 0.0
  set allowance_text {}
  dict for {master count} $macros {
    if {![dict exists $::env(POWER_MACRO_MW) $master]} {
      error "macro $master has no allowance"
    }
  }
  foreach {master milliwatts} $::env(POWER_MACRO_MW) {
    if {![dict exists $macros $master]} {
      error "no instance of macro $master"
    }
    set count [dict get $macros $master]
    set allowance [expr {$allowance + $count * $milliwatts * 1e-3}]
    lappend allowance_text "$count x $master at $milliwatts mW"
  }

  # Report
  set report [open $report_path w]
  puts $report "run $run"
  puts $report "layout $::env(POWER_DEF)"
  puts $report "parasitics $::env(POWER_SPEF), $unannotated_drivers of $nets nets' drivers unannotated"
  puts $report [format "activity %s, %s, %.1f ns" $::env(POWER_SAIF) $::env(POWER_WINDOW) \
                  [expr {[dict get $trace duration_ps] / 1000.0}]]
  puts $report [format "clock clk %.1f ps in the SDC, %.1f ps in the trace" $period_ps $traced_period_ps]
  puts $report ""
  puts $report "power_mw [milliwatts [expr {[dict get $power total] + $allowance}]]"
  puts $report "sequential_mw [milliwatts [dict get $power sequential]]"
  puts $report "combinational_mw [milliwatts [dict get $power combinational]]"
  puts $report "clock_mw [milliwatts [dict get $power clock]]"
  puts $report "macro_mw [milliwatts [expr {[dict get $power macro] + $allowance}]]"
  puts $report "  macro_liberty_mw [milliwatts [dict get $power macro]]"
  puts $report "  macro_allowance_mw [milliwatts $allowance] ([join $allowance_text {, }])"
  puts $report "pad_mw [milliwatts [dict get $power pad]]"
  puts $report ""
  puts $report [format "annotated_pct %.2f (%d of %d cell pins from the trace, %d on the clock tree)" \
                  [expr {100.0 - $unannotated_pct}] $traced $pins $clocked]
  puts $report "pin_origins $counts"
  close $report

  # Power of each leaf instance, in the columns of sign-off's power/instances.tsv, for
  # scripts/power_by_unit.py (internal, switching, leakage and total in watts, without the
  # macro allowance, which that script adds)
  if {[info exists ::env(POWER_INSTANCES)] && $::env(POWER_INSTANCES) ne ""} {
    set scene [sta::cmd_scene]
    set rows [open $::env(POWER_INSTANCES).tmp w]
    puts $rows "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    set written 0
    foreach instance [sta::network_leaf_instances] {
      if {[$instance liberty_cell] eq "NULL"} continue
      lassign [sta::instance_power $instance $scene] internal switching leakage total
      puts $rows [join [list [get_full_name $instance] [get_property $instance ref_name] \
                          $internal $switching $leakage $total] "\t"]
      incr written
    }
    close $rows
    if {$written == 0} {
      error "no instance power written"
    }
    file rename -force $::env(POWER_INSTANCES).tmp $::env(POWER_INSTANCES)
  }
} message]} {
  puts "ERROR power: $message"
  exit 1
}
puts "POWER DONE"
