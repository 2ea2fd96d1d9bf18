# Die and core of belfry_ahf, release 1.0's outline

set block [ord::get_db_block]
set db [ord::get_db]
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width  [ord::dbu_to_microns [$site getWidth]]
set row_height  [ord::dbu_to_microns [$site getHeight]]

# A 2:1 die on the site and row grid. With a margin b on every side, a core of m rows of
# height h and n sites of width w gives a die of (n w + 2b) by (m h + 2b); it is exactly twice
# as wide as high when n w = 2 m h + 2b. For ASAP7 (h = 0.27 um, w = 0.054 um, b = 2.16 um)
# that is n = 10 m + 80. Release 1.0 took m = 546, the even row count whose core came nearest
# to its placed area at 62%. The unit reserves that die for every copy, so later releases keep
# it and only report the utilization that their netlist gives.
set rows $::env(FLOW_CORE_ROWS)
set sites $::env(FLOW_CORE_SITES)
set margin $::env(FLOW_CORE_MARGIN)
if {abs($sites * $site_width - (2.0 * $rows * $row_height + 2.0 * $margin)) > 1e-6} {
  utl::error FLW 903 "Outline: $rows rows of $sites sites do not give a 2:1 die."
}
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

# Scan twins of the flops, as scan_swap.tcl will pick them
proc scan_twin {name} {
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $name -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  if {[regexp {^DFFLQNx([0-9])_ASAP7_75t_(.*)$} $name -> drive vt]} {
    return SDFLx${drive}_ASAP7_75t_$vt
  }
  return ""
}

# Cell and macro areas
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set twin_master [$db findMaster $twin]
    set twin_area [expr {[ord::dbu_to_microns [$twin_master getWidth]] * [ord::dbu_to_microns [$twin_master getHeight]]}]
    set scan_area [expr {$scan_area + $twin_area - $area}]
  }
}

# Placed area: cells with their scan twins, growth through repair and the tree, taps, macros.
# Taps stand every 25 um along each row and at both ends.
set tap_master [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {[ord::dbu_to_microns [$tap_master getWidth]] * $row_height}]
set tap_total [expr {$rows * (ceil($core_width / 25.0) + 2) * $tap_area}]
set growth $::env(FLOW_CELL_GROWTH)
set placed [expr {($cell_area + $scan_area) * (1.0 + $growth) + $macro_area}]
set estimate [expr {($placed + $tap_total) / ($core_width * $core_height)}]

puts [format "Outline: cells %.1f um2, scan %.1f, growth %.1f%%, taps %.1f, macros %.1f" \
  $cell_area $scan_area [expr {100 * $growth}] $tap_total $macro_area]
puts [format "Outline: %d rows, %d sites, core %.3f x %.3f um, estimated utilization %.2f%%" \
  $rows $sites $core_width $core_height [expr {100 * $estimate}]]

# The floorplan check holds the placed design to the target within 2 points
set target $::env(FLOW_UTILIZATION)
if {abs($estimate - $target) > 0.02} {
  utl::warn FLW 904 [format "Outline: estimated utilization %.1f%% is more than 2 points from %.0f%%." \
    [expr {100 * $estimate}] [expr {100 * $target}]]
}

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts "Outline: die $::env(DIE_AREA), core $::env(CORE_AREA)"
