# Session of an ECO step: the updated kit at the slow and fast corners, one database
# of the ECO, its constraints and the updated wire values

define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env(ECO_[string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}

read_db $::env(ECO_IN_DB)
read_sdc $::env(ECO_IN_SDC)
set_propagated_clock [all_clocks]
source $::env(ECO_LAYER_RC)

# The flow's own list, so that repair picks from the cells the frozen layout was built with
set_dont_use $::env(ECO_DONT_USE)

set eco_block [ord::get_db_block]
set eco_dbu [$eco_block getDbUnitsPerMicron]
set eco_pending_file [file join [file dirname [file dirname [file normalize [info script]]]] signoff pending]

proc eco_key_value {file key value} {
  set channel [open $file a]
  puts $channel "$key $value"
  close $channel
}

# Worst setup and hold slack of each corner, in ps, also returned as a dict of setup_slow,
# hold_slow, setup_fast and hold_fast
proc eco_slacks {label {keys ""}} {
  set slacks [dict create]
  foreach corner {slow fast} {
    set setup [worst_slack -max -corner $corner]
    set hold [worst_slack -min -corner $corner]
    puts [format "ECO %s: %s setup %.2f ps, hold %.2f ps" $label $corner $setup $hold]
    if {$keys ne ""} {
      eco_key_value $keys ${label}_setup_$corner [format %.2f $setup]
      eco_key_value $keys ${label}_hold_$corner [format %.2f $hold]
    }
    dict set slacks setup_$corner $setup
    dict set slacks hold_$corner $hold
  }
  return $slacks
}

# Parasitics of one extraction, read for each corner. Read once for both, the fast corner's
# hold can come out a few ps off sign-off's.
proc eco_read_spef {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  eco_budgets
}

# Misses that signoff/pending lists, by key
proc eco_pending {} {
  set pending [dict create]
  if {![file exists $::eco_pending_file]} {
    return $pending
  }
  set channel [open $::eco_pending_file]
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    regexp {^(\S+)\s*(.*)$} $line -> key reason
    dict set pending $key $reason
  }
  close $channel
  return $pending
}

# Verdict on a list of {key passed text}: a miss passes only where signoff/pending lists its
# key. Returns one line a check.
proc eco_verdict {checks} {
  set pending [eco_pending]
  set lines {}
  foreach check $checks {
    lassign $check key passed text
    if {$passed} {
      set line "ECO verdict: PASS $key: $text"
      if {[dict exists $pending $key]} {
        append line " (signoff/pending still lists it)"
      }
    } elseif {[dict exists $pending $key]} {
      set line "ECO verdict: OPEN $key: $text (signoff/pending: [dict get $pending $key])"
    } else {
      set line "ECO verdict: FAIL $key: $text"
    }
    lappend lines $line
  }
  return $lines
}

# Keys of the checks that a verdict fails
proc eco_failures {verdict} {
  set keys {}
  foreach line $verdict {
    if {[regexp {^ECO verdict: FAIL (\S+):} $line -> key]} {
      lappend keys $key
    }
  }
  return $keys
}

# Router violations and the worst setup and hold slack of both corners, as checks for
# eco_verdict. The slacks are a dict of setup_slow, setup_fast, hold_slow and hold_fast (ps).
proc eco_closure_checks {prefix violations slacks} {
  set checks [list [list ${prefix}_drc [expr {$violations == 0}] "$violations router violations left"]]
  foreach kind {setup hold} {
    set slow [dict get $slacks ${kind}_slow]
    set fast [dict get $slacks ${kind}_fast]
    lappend checks [list ${prefix}_${kind}_slack [expr {min($slow, $fast) >= 0}] \
      [format "worst %s slack %.2f ps at slow, %.2f ps at fast" $kind $slow $fast]]
  }
  return $checks
}

# Worst paths of both kinds at each corner, into one report
proc eco_paths {file} {
  file delete $file
  foreach corner {slow fast} {
    foreach delay {max min} {
      report_checks -path_delay $delay -corner $corner -group_path_count 20 -endpoint_path_count 1 \
        -format end -digits 1 >> $file
      report_checks -path_delay $delay -corner $corner -group_path_count 3 \
        -fields {cap slew fanout} -digits 1 >> $file
    }
  }
}

# Routed wire length of the signal nets, in um
proc eco_wire_length {} {
  set total 0
  foreach net [$::eco_block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set total [expr {$total + [$wire getLength]}]
    }
  }
  return [expr {double($total) / $::eco_dbu}]
}

# Cells of the layout with master, place and connections, fill left out. A cell counts as
# changed when any of these differ from the start of the ECO.
proc eco_is_fill {master} {
  expr {[$master getType] eq "CORE_SPACER"}
}

proc eco_cells {} {
  set cells [dict create]
  foreach inst [$::eco_block getInsts] {
    set master [$inst getMaster]
    if {[eco_is_fill $master]} continue
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      lappend connections [[$iterm getMTerm] getName] [$net getName]
    }
    lassign [$inst getLocation] x y
    dict set cells [$inst getName] [list [$master getName] $x $y $connections]
  }
  return $cells
}

proc eco_write_cells {file} {
  set channel [open $file w]
  dict for {name cell} [eco_cells] {
    puts $channel [list $name {*}$cell]
  }
  close $channel
}

proc eco_read_cells {file} {
  set cells [dict create]
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    dict set cells [lindex $line 0] [lrange $line 1 end]
  }
  close $channel
  return $cells
}

# Added, removed, resized, rewired and moved cells against the start, and the nets whose
# pins changed or moved
proc eco_changes {start} {
  set now [eco_cells]
  set changes [dict create added {} removed {} resized {} rewired {} moved {} nets {}]
  set nets [dict create]
  dict for {name cell} $now {
    lassign $cell master x y connections
    if {![dict exists $start $name]} {
      set kind added
    } else {
      lassign [dict get $start $name] old_master old_x old_y old_connections
      if {$master ne $old_master} {
        set kind resized
      } elseif {$connections ne $old_connections} {
        set kind rewired
        foreach {pin net} $old_connections { dict set nets $net 1 }
      } elseif {$x != $old_x || $y != $old_y} {
        set kind moved
      } else {
        continue
      }
    }
    dict lappend changes $kind $name
    foreach {pin net} $connections { dict set nets $net 1 }
  }
  dict for {name cell} $start {
    if {[dict exists $now $name]} continue
    dict lappend changes removed $name
    foreach {pin net} [lindex $cell 3] { dict set nets $net 1 }
  }
  foreach net [dict keys $nets] {
    if {[$::eco_block findNet $net] ne "NULL"} {
      dict lappend changes nets $net
    }
  }
  return $changes
}

# Banned cells: those that the kit update took out of the Liberty
proc eco_banned_masters {} {
  set banned [dict create]
  set channel [open $::env(ECO_REMOVED_CELLS)]
  while {[gets $channel line] >= 0} {
    if {[string match "#*" $line] || [llength $line] < 2} continue
    dict set banned [lindex $line 1] 1
  }
  close $channel
  if {![dict size $banned]} {
    error "ECO: $::env(ECO_REMOVED_CELLS) names no banned cell"
  }
  return $banned
}

proc eco_banned_instances {banned} {
  set found {}
  foreach inst [$::eco_block getInsts] {
    if {[dict exists $banned [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Port budgets against the wires just read. The constraints name the register clock pin
# nearest the tree's mean arrival, and the flow's copy holds the pin picked after the tree;
# sign-off picks it again on the final wires, which once moved every port budget by 9 ps.
proc eco_budgets {} {
  set ::clock_tree_built 1
  read_sdc $::env(ECO_BUDGET_SDC)
  set_propagated_clock [all_clocks]
}

# Extraction with the updated rules, for both corners
proc eco_extract {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
  write_spef $spef
  read_spef $spef
  eco_budgets
}

# Legalization moves only new and changed cells: the rest stand LOCKED meanwhile
proc eco_legalize {start} {
  set changes [eco_changes $start]
  set movable [dict create]
  foreach kind {added resized rewired} {
    foreach name [dict get $changes $kind] { dict set movable $name 1 }
  }
  set locked {}
  foreach inst [$::eco_block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $movable [$inst getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose
}

# Wires of every net whose pins changed or moved are taken out, to be routed again
proc eco_destroy_wires {changes} {
  foreach name [dict get $changes nets] {
    set wire [[$::eco_block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# Detailed routing of what has no wires. On a routed block the router can stop on a pin
# without access point (DRT-1231) on a net that the ECO did not touch: the wires of the
# nets named are taken out and the route is run once more. Returns the violations left.
proc eco_detailed_route {drc} {
  if {[catch {detailed_route -output_drc $drc -verbose 1} message]} {
    if {![string match *DRT-1231* $message]} {
      error $message
    }
    set nets {}
    foreach word [regexp -all -inline {\S+} $message] {
      set word [string trim $word {'".,;:()}]
      set net [$::eco_block findNet $word]
      if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $word -> inst_name pin_name]} {
        set inst [$::eco_block findInst $inst_name]
        if {$inst ne "NULL" && [$inst findITerm $pin_name] ne "NULL"} {
          set net [[$inst findITerm $pin_name] getNet]
        }
      }
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        lappend nets [$net getName]
      }
    }
    if {![llength $nets]} {
      error "ECO: DRT-1231 names no net to route again: $message"
    }
    puts "ECO route: DRT-1231, wires of [llength $nets] nets taken out, routing again"
    global_route -start_incremental
    global_route -end_incremental
    detailed_route -output_drc $drc -verbose 1
  }

  set violations 0
  if {[file exists $drc] && [file size $drc] > 0} {
    set channel [open $drc]
    set violations [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
    if {!$violations} {
      error "ECO: $drc is not empty, but no violation was read from it"
    }
  }
  puts "ECO route: $violations violations left"
  return $violations
}

proc eco_fill {} {
  filler_placement $::env(ECO_FILL_CELLS)
  global_connect
  check_placement -verbose
}
