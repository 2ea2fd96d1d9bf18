# Spare cells
#
# Islands of spare gates, a flop and a clock gate go into the base layers after global
# placement, so that a later fix can be made in metal only (plan, section Spare cells and
# metal-only changes). The core is cut into square tiles. A tile whose flops are mostly
# control logic gets two islands, any other tile with logic one, each at the placed cell
# nearest the centroid of its share of the tile's cells, packed on the rows there and fixed.
#
# Every spare input is tied low by the island's own tie cell, outputs stay open, and the
# flop and the clock gate have their clock pins tied too, so that the tree builder and the
# scan stitch never see them. The gates and ties are dont_touch so that repair leaves them
# alone. The flops and clock gates are left free, because a dont_touch flop stops the tree
# builder.

# The flow sources hooks inside a procedure; these are shared with the procedures below
global dbu span rows_by_y occupied blocked site_keepout channels free_cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set tile [expr {round($::env(FLOW_SPARE_TILE) * $dbu)}]
set control_share $::env(FLOW_SPARE_CONTROL_SHARE)
set least_cells $::env(FLOW_SPARE_LEAST_CELLS)

# One island
set island_cells {
  INVx1_ASAP7_75t_L 2
  INVx2_ASAP7_75t_L 1
  INVx2_ASAP7_75t_SL 1
  BUFx2_ASAP7_75t_L 2
  BUFx4_ASAP7_75t_L 1
  NAND2x1_ASAP7_75t_L 2
  NAND2x1_ASAP7_75t_SL 1
  NOR2x1_ASAP7_75t_L 2
  AND2x2_ASAP7_75t_L 1
  OR2x2_ASAP7_75t_L 1
  NAND3x1_ASAP7_75t_L 1
  NOR3x1_ASAP7_75t_L 1
  AOI21x1_ASAP7_75t_L 1
  OAI21x1_ASAP7_75t_L 1
  AO22x1_ASAP7_75t_L 1
  AOI22x1_ASAP7_75t_L 1
  XOR2x1_ASAP7_75t_L 1
  SDFHx1_ASAP7_75t_L 1
  ICGx1_ASAP7_75t_L 1
  TIEHIx1_ASAP7_75t_L 1
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set tap_master [$db findMaster TAPCELL_ASAP7_75t_L]
set well_taps 0
foreach {name count} $island_cells {
  if {[$db findMaster $name] eq "NULL"} {
    utl::error FLW 960 "Spares: no master $name."
  }
}

# Flops of the control units name the tiles they sit in
set control_pattern {^(u_miss|u_regs|u_reset|u_cache\.u_arbiter|u_cache\.u_clear|u_lane[01]\.u_admission)\.}

# Blockages. The soft ones at the channel mouths take islands like other logic. The partial
# ones over the macro pin channels take islands of their own, and each is cut round its islands,
# because legalization counts a fixed cell under such a blockage as misplaced. Hard ones take none.
set blocked {}
set channels {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  if {[$blockage getMaxDensity] > 0} {
    lappend channels [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc in_channel {x y} {
  foreach box $::channels {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
  }
  return 0
}
# Island sites keep 4 um from these and from the macros, so that the rows about them have room
set site_keepout {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend site_keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set site_keepout [concat $site_keepout $blocked]
proc is_blocked {x y} {
  set margin [expr {4 * $::dbu}]
  foreach box $::site_keepout {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 - $margin && $x <= $x1 + $margin && $y >= $y0 - $margin && $y <= $y1 + $margin} { return 1 }
  }
  return 0
}

# Placed logic by tile
set core [$block getCoreArea]
set flops {}
set control_flops {}
# The core divides into whole tiles of about the tile size, so that no thin tile is left at an edge
set tile_columns [expr {max(1, round(double([$core dx]) / $tile))}]
set tile_rows [expr {max(1, round(double([$core dy]) / $tile))}]
set tile_x [expr {([$core dx] + $tile_columns - 1) / $tile_columns}]
set tile_y [expr {([$core dy] + $tile_rows - 1) / $tile_rows}]
set tiles {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed] || ![$inst isPlaced]} continue
  if {[string match TAPCELL* [$master getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set column [expr {min($tile_columns - 1, max(0, ($x - [$core xMin]) / $tile_x))}]
  set row [expr {min($tile_rows - 1, max(0, ($y - [$core yMin]) / $tile_y))}]
  set key "$column,$row"
  dict lappend tiles $key [list $x $y]
  if {[$master isSequential] && [string match SDF* [$master getName]]} {
    dict incr flops $key
    if {[regexp $control_pattern [$inst getName]]} {
      dict incr control_flops $key
    }
  }
}

proc group_centroid {cells} {
  set sum_x 0.0
  set sum_y 0.0
  foreach cell $cells {
    lassign $cell x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]]
}

# The cell of a group nearest the point that bounds its Manhattan distance to every cell of the
# group (the centre of the group's box in x + y and x - y), outside the blockages. The reach
# target is a bound on that distance, and the centroid of a clustered group lies far from it.
proc island_point {cells} {
  set u_low ""
  foreach cell $cells {
    lassign $cell x y
    set u [expr {$x + $y}]
    set v [expr {$x - $y}]
    if {$u_low eq ""} {
      lassign [list $u $u $v $v] u_low u_high v_low v_high
    }
    set u_low [expr {min($u_low, $u)}]
    set u_high [expr {max($u_high, $u)}]
    set v_low [expr {min($v_low, $v)}]
    set v_high [expr {max($v_high, $v)}]
  }
  set u_mid [expr {($u_low + $u_high) / 2.0}]
  set v_mid [expr {($v_low + $v_high) / 2.0}]
  set mid_x [expr {($u_mid + $v_mid) / 2.0}]
  set mid_y [expr {($u_mid - $v_mid) / 2.0}]
  set best ""
  set best_distance 0
  foreach cell $cells {
    lassign $cell x y
    if {[is_blocked $x $y]} continue
    set distance [expr {abs($x - $mid_x) + abs($y - $mid_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $cell
      set best_distance $distance
    }
  }
  return $best
}

# Island sites: control tiles split in two along their longer spread of cells
set islands {}
foreach key [lsort -dictionary [dict keys $tiles]] {
  set cells [dict get $tiles $key]
  if {[llength $cells] < $least_cells} continue
  set flop_count [expr {[dict exists $flops $key] ? [dict get $flops $key] : 0}]
  set control_count [expr {[dict exists $control_flops $key] ? [dict get $control_flops $key] : 0}]
  set control [expr {$flop_count > 0 && double($control_count) / $flop_count >= $control_share}]
  if {!$control} {
    lappend islands [list datapath $key [island_point $cells] $cells]
    continue
  }
  set xs [lsort -integer [lmap cell $cells {lindex $cell 0}]]
  set ys [lsort -integer [lmap cell $cells {lindex $cell 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $cells]
  set half [expr {[llength $sorted] / 2}]
  set first [lrange $sorted 0 [expr {$half - 1}]]
  set second [lrange $sorted $half end]
  lappend islands [list control $key [island_point $first] $first]
  lappend islands [list control $key [island_point $second] $second]
}
# A group whose cells all stand in a channel or beside a macro takes its island at the free cell
# nearest its centroid elsewhere, at the channel's mouth for the logic between the macros
set free_cells {}
dict for {key cells} $tiles {
  foreach cell $cells {
    lassign $cell x y
    if {![is_blocked $x $y]} { lappend free_cells $cell }
  }
}
proc free_point {cells} {
  lassign [group_centroid $cells] mean_x mean_y
  set point ""
  set best_distance -1
  foreach cell $::free_cells {
    lassign $cell x y
    set distance [expr {abs($x - $mean_x) + abs($y - $mean_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set point $cell
      set best_distance $distance
    }
  }
  return $point
}
set placed_islands {}
foreach island $islands {
  lassign $island class key point cells
  if {$point eq ""} {
    set point [free_point $cells]
  }
  lappend placed_islands [list $class $key $point]
}
set islands $placed_islands

# Cells that no island site reaches within the reach target, less the spread of an island's own
# cells, take an island of their own, tile by tile. A tile under the least cell count has none
# otherwise, and the logic at the far end of a macro channel was left 44 um from the nearest.
set reach [expr {round(($::env(FLOW_SPARE_REACH) - $::env(FLOW_SPARE_SPREAD)) * $dbu)}]
set added 0
foreach key [lsort -dictionary [dict keys $tiles]] {
  set cells [dict get $tiles $key]
  lassign [group_centroid $cells] mean_x mean_y
  set by_distance [lsort -real -index 0 [lmap island $islands {
    lassign [lindex $island 2] x y
    list [expr {abs($x - $mean_x) + abs($y - $mean_y)}] $x $y
  }]]
  set far {}
  foreach cell $cells {
    lassign $cell x y
    set reached 0
    foreach site $by_distance {
      lassign $site - site_x site_y
      if {abs($x - $site_x) + abs($y - $site_y) <= $reach} {
        set reached 1
        break
      }
    }
    if {!$reached} { lappend far $cell }
  }
  if {![llength $far]} continue
  set point [island_point $far]
  if {$point eq ""} {
    set point [free_point $far]
  }
  set flop_count [expr {[dict exists $flops $key] ? [dict get $flops $key] : 0}]
  set control_count [expr {[dict exists $control_flops $key] ? [dict get $control_flops $key] : 0}]
  set control [expr {$flop_count > 0 && double($control_count) / $flop_count >= $control_share}]
  lappend islands [list [expr {$control ? "control" : "datapath"}] $key $point]
  incr added
}
puts "Spares: $added islands added for cells beyond [expr {$reach / double($dbu)}] um of the others"

# Fixed objects that an island must not touch: macros, taps, gates fixed before, hard blockages
set occupied {}
foreach inst [$block getInsts] {
  if {!([$inst isFixed] || [$inst getPlacementStatus] eq "FIRM")} continue
  set box [$inst getBBox]
  lappend occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set occupied [concat $occupied $blocked]

# A free span of the row for a cell at or after x, or -1
proc free_x {row x width near} {
  set box [$row getBBox]
  set site [$row getSpacing]
  set x [expr {max($x, [$box xMin])}]
  set x [expr {[$box xMin] + (($x - [$box xMin] + $site - 1) / $site) * $site}]
  set y [$box yMin]
  set top [$box yMax]
  while {$x + $width <= [$box xMax]} {
    set blocker ""
    foreach other $near {
      lassign $other x0 y0 x1 y1
      if {$x < $x1 && $x + $width > $x0 && $y < $y1 && $top > $y0} {
        set blocker $x1
        break
      }
    }
    if {$blocker eq ""} { return $x }
    set x [expr {[$box xMin] + (($blocker - [$box xMin] + $site - 1) / $site) * $site}]
  }
  return -1
}

# Whether fixed cells that abut each other from x along the row reach a tap cell
proc abuts_tap {row x side} {
  set row_box [$row getBBox]
  set fixed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {!([$inst isFixed] || [$inst getPlacementStatus] eq "FIRM")} continue
    set box [$inst getBBox]
    if {[$box yMin] != [$row_box yMin] || [$box xMax] < [$row_box xMin] || [$box xMin] > [$row_box xMax]} continue
    lappend fixed [list [$box xMin] [$box xMax] [[$inst getMaster] getName]]
  }
  while {1} {
    set next ""
    foreach entry $fixed {
      lassign $entry x0 x1 master
      if {($side eq "left" && $x1 == $x) || ($side eq "right" && $x0 == $x)} {
        set next $entry
        break
      }
    }
    if {$next eq ""} { return 0 }
    lassign $next x0 x1 master
    if {[string match TAPCELL* $master]} { return 1 }
    set x [expr {$side eq "left" ? $x0 : $x1}]
  }
}

# Each island is packed from its site into a block of rows about 4 um wide, nearest rows
# first, and fixed there (FIRM), so that legalization places the logic around it. Islands
# that were left to legalization drifted up to 50 um, the flops and clock gates most.
set rows_by_y {}
foreach row [$block getRows] {
  lappend rows_by_y [list [[$row getBBox] yMin] $row]
}
set span [expr {round(4.0 * $dbu)}]
proc island_rows {centre_x centre_y} {
  set near {}
  foreach entry $::rows_by_y {
    lassign $entry y row
    set box [$row getBBox]
    if {[$box xMax] < $centre_x - 20 * $::dbu || [$box xMin] > $centre_x + 20 * $::dbu} continue
    set distance [expr {abs($y - $centre_y)}]
    if {$distance > 20 * $::dbu} continue
    lappend near [list $distance $row]
  }
  return [lmap entry [lsort -integer -index 0 $near] {lindex $entry 1}]
}

proc box_union {box other} {
  if {![llength $box]} { return $other }
  lassign $box x0 y0 x1 y1
  lassign $other a0 b0 a1 b1
  return [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
}

# A channel's partial blockage is replaced by up to four pieces round the island
proc cut_channel {hole} {
  lassign $hole hx0 hy0 hx1 hy1
  set block [ord::get_db_block]
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] == 0} continue
    set box [$blockage getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] bx0 by0 bx1 by1
    if {$hx1 <= $bx0 || $hx0 >= $bx1 || $hy1 <= $by0 || $hy0 >= $by1} continue
    set density [$blockage getMaxDensity]
    odb::dbBlockage_destroy $blockage
    set ::channels [lsearch -all -inline -not -exact $::channels [list $bx0 $by0 $bx1 $by1]]
    set cx0 [expr {max($hx0, $bx0)}]
    set cx1 [expr {min($hx1, $bx1)}]
    set pieces {}
    if {$hx0 > $bx0} { lappend pieces [list $bx0 $by0 $hx0 $by1] }
    if {$hx1 < $bx1} { lappend pieces [list $hx1 $by0 $bx1 $by1] }
    if {$hy0 > $by0} { lappend pieces [list $cx0 $by0 $cx1 $hy0] }
    if {$hy1 < $by1} { lappend pieces [list $cx0 $hy1 $cx1 $by1] }
    foreach piece $pieces {
      set cut [odb::dbBlockage_create $block {*}$piece]
      $cut setMaxDensity $density
      lappend ::channels $piece
    }
  }
}

set number 0
set counts {}
set area 0
set report [open $::env(REPORTS_DIR)/spares.rpt w]
puts $report "# Spare islands: number, class, tile (column,row), x, y (um)"
foreach island $islands {
  lassign $island class key point
  lassign $point centre_x centre_y
  set name [format "spare_%s%03d" [string index $class 0] $number]
  puts $report [format "%s %s %s %.2f %.2f" $name $class $key \
    [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}]]

  set low [odb::dbNet_create $block ${name}_low]
  set cells [list [list $tie_master ${name}_tie]]
  foreach {master_name count} $island_cells {
    for {set copy 0} {$copy < $count} {incr copy} {
      lappend cells [list [$db findMaster $master_name] ${name}_[regsub {_ASAP7_75t_} $master_name {_}]_$copy]
    }
  }

  # Every input is tied low, clock pins too
  set rows [island_rows $centre_x $centre_y]
  set reach [expr {30 * $dbu}]
  set in_channel [in_channel $centre_x $centre_y]
  set near {}
  foreach other [expr {$in_channel ? $occupied : [concat $occupied $channels]}] {
    lassign $other x0 y0 x1 y1
    if {$x1 < $centre_x - $reach || $x0 > $centre_x + $reach || $y1 < $centre_y - $reach || $y0 > $centre_y + $reach} continue
    lappend near $other
  }
  set row_index 0
  set window $span
  set left [expr {$centre_x - $span / 2}]
  set limit [expr {$centre_x + 3 * $span / 2}]
  set x $left
  set island_box {}
  set spans {}
  foreach cell $cells {
    lassign $cell master cell_name
    set inst [odb::dbInst_create $block $master $cell_name]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
      if {[$mterm getIoType] eq "INPUT"} {
        [$inst findITerm [$mterm getName]] connect $low
      } elseif {$master eq $tie_master} {
        [$inst findITerm [$mterm getName]] connect $low
      }
    }
    # Where the rows about the site are full or blocked, the window widens to 20 um each way
    set placed 0
    while {1} {
      while {$row_index < [llength $rows]} {
        set row [lindex $rows $row_index]
        set free [free_x $row $x [$master getWidth] $near]
        if {$free >= 0 && $free + [$master getWidth] <= $limit} {
          $inst setOrient [$row getOrient]
          $inst setLocation $free [[$row getBBox] yMin]
          $inst setPlacementStatus FIRM
          set box [$inst getBBox]
          lappend occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          lappend near [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          set island_box [box_union $island_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
          set row_span [list [$box xMin] [$box xMax]]
          if {[dict exists $spans $row]} {
            lassign [dict get $spans $row] span_low span_high
            set row_span [list [expr {min($span_low, [$box xMin])}] [expr {max($span_high, [$box xMax])}]]
          }
          dict set spans $row $row_span
          set x [expr {$free + [$master getWidth]}]
          set placed 1
          break
        }
        incr row_index
        set x $left
      }
      if {$placed || $window >= 20 * $dbu} break
      set window [expr {2 * $window}]
      set left [expr {$centre_x - $window}]
      set limit [expr {$centre_x + $window}]
      set row_index 0
      set x $left
    }
    if {!$placed} {
      utl::error FLW 961 "Spares: no room for $cell_name within 20 um of its island."
    }
    if {![regexp {^(SDF|ICG)} [$master getName]]} {
      $inst setDoNotTouch 1
    }
    if {$master ne $tie_master} {
      dict incr counts [$master getName]
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
  }
  $low setDoNotTouch 1

  # Fill leaves the channels' partial blockages empty, so an island there gets a well tap
  # against it on each of its rows, unless fixed cells that abut it reach a tap already;
  # without one its n-well reached no tap
  if {$in_channel} {
    set tap_width [$tap_master getWidth]
    set tap_count 0
    dict for {row row_span} $spans {
      lassign $row_span span_low span_high
      if {[abuts_tap $row $span_low left] || [abuts_tap $row $span_high right]} continue
      set tap_x ""
      foreach start [list [expr {$span_low - $tap_width}] $span_high] {
        if {[free_x $row $start $tap_width $near] == $start} {
          set tap_x $start
          break
        }
      }
      if {$tap_x eq ""} {
        utl::error FLW 962 "Spares: no room for a well tap beside $name on [$row getName]."
      }
      set tap [odb::dbInst_create $block $tap_master ${name}_well_$tap_count]
      $tap setOrient [$row getOrient]
      $tap setLocation $tap_x [[$row getBBox] yMin]
      $tap setPlacementStatus FIRM
      set box [$tap getBBox]
      lappend occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend near [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set island_box [box_union $island_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      incr tap_count
      incr well_taps
    }
    cut_channel $island_box
  }
  incr number
}

set control_islands [llength [lsearch -all -index 0 $islands control]]
puts $report "# Spares by master"
dict for {master_name count} $counts {
  puts $report "$master_name $count"
}
set total [tcl::mathop::+ {*}[dict values $counts]]
set area_um2 [expr {double($area) / $dbu / $dbu}]
puts $report [format "# Islands %d (%d control, %d datapath), spares %d, ties %d, spare area %.2f um2" \
  $number $control_islands [expr {$number - $control_islands}] $total $number $area_um2]
close $report
puts [format "Spares: %d islands (%d control, %d datapath), %d spare cells, %.2f um2, %d well taps, %d x %d tiles of %.2f x %.2f um" \
  $number $control_islands [expr {$number - $control_islands}] $total $area_um2 $well_taps $tile_columns $tile_rows \
  [expr {double($tile_x) / $dbu}] [expr {double($tile_y) / $dbu}]]
global_connect
