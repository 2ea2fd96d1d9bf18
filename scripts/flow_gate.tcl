# Measurements of one layout database for scripts/flow_gate.py, which starts this session
# and judges every "gate" line that it prints.

# Slow and fast corners, each with the Liberty of the mode (cells and macros)
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env(GATE_[string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}

read_db $::env(GATE_DB)
set block [ord::get_db_block]

# Parasitics go in ahead of the constraints, because the port budgets' reference register is
# picked on the wires when the SDC is read, as sign-off picks it
set timed [expr {[info exists ::env(GATE_SPEF)] && $::env(GATE_SPEF) ne ""}]
if {$timed} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(GATE_SPEF)
  }
}

# Constraints of the mode, as sign-off reads them
set ::clock_tree_built 1
puts "gate sdc begin"
read_sdc $::env(GATE_SDC)
puts "gate sdc end"

puts "gate check_setup begin"
check_setup -verbose -unconstrained_endpoints
puts "gate check_setup end"

# Worst slack of each corner and check, its endpoint and the count of failing ends
if {$timed} {
  set_propagated_clock [all_clocks]
  foreach corner {slow fast} {
    foreach {kind delay} {setup max hold min} {
      set paths [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack \
        -group_path_count 1 -endpoint_path_count 1]
      if {![llength $paths]} {
        puts "gate slack $corner $kind none"
        continue
      }
      set worst [lindex $paths 0]
      set failing 0
      foreach path [find_timing_paths -path_delay $delay -corner $corner -slack_max 0 \
          -group_path_count 100000 -endpoint_path_count 1] {
        if {[get_property $path slack] < 0} { incr failing }
      }
      puts [format "gate slack %s %s %.2f %s %d" $corner $kind [get_property $worst slack] \
        [get_full_name [get_property $worst endpoint]] $failing]
    }
  }
}

if {$::env(GATE_LAYOUT) == 0} {
  puts "gate done"
  exit 0
}

# Macros: fixed, inside the core, apart from each other, and with their pins on tracks
set core [$block getCoreArea]
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend blocks $inst }
}
puts "gate macro_count [llength $blocks]"

foreach inst $blocks {
  set name [$inst getName]
  set box [$inst getBBox]
  set status [$inst getPlacementStatus]
  if {$status ni {FIXED LOCKED FIRM}} {
    puts "gate macro_bad $name status $status"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "gate macro_bad $name outside_core"
  }
  foreach other $blocks {
    if {$other eq $inst || [string compare [$other getName] $name] <= 0} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "gate macro_bad $name overlaps [$other getName]"
    }
  }
  set off_track 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL"} continue
        set grid [$block findTrackGrid $layer]
        if {$grid eq "NULL"} continue
        set transform [odb::dbTransform]
        $transform setOrient [$inst getOrient]
        $transform setOffset [$inst getOrigin]
        set rect [odb::Rect]
        $rect init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        $transform apply $rect
        if {[$layer getDirection] eq "HORIZONTAL"} {
          set centre [expr {([$rect yMin] + [$rect yMax]) / 2}]
          set tracks [$grid getGridY]
        } else {
          set centre [expr {([$rect xMin] + [$rect xMax]) / 2}]
          set tracks [$grid getGridX]
        }
        if {[lsearch -exact -integer -sorted $tracks $centre] < 0} { incr off_track }
      }
    }
  }
  if {$off_track} {
    puts "gate macro_bad $name pins_off_track $off_track"
  }
}

# Supplies: every power and ground pin on a net, and every supply net in one piece
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      incr floating
      if {$floating <= 20} {
        puts "gate supply_floating [$inst getName] [[$iterm getMTerm] getName]"
      }
    }
  }
}
puts "gate supply_floating_count $floating"

foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {[catch {check_power_grid -net [$net getName]} connected]} {
    puts "gate supply_grid [$net getName] error"
  } else {
    puts "gate supply_grid [$net getName] $connected"
  }
}

# Signal nets with two or more pins and no wire
set routed 0
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    if {$unrouted <= 20} { puts "gate unrouted [$net getName]" }
  } else {
    incr routed
  }
}
puts "gate nets_routed $routed"
puts "gate nets_unrouted $unrouted"
puts "gate done"
