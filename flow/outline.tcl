# Die and core of belfry_ahf, from the synthesized netlist

set block [ord::get_db_block]
set db [ord::get_db]
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width  [ord::dbu_to_microns [$site getWidth]]
set row_height  [ord::dbu_to_microns [$site getHeight]]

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
# Taps stand every 25 um along each row and at both ends, and are found by iteration.
set tap_master [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {[ord::dbu_to_microns [$tap_master getWidth]] * $row_height}]
set growth $::env(FLOW_CELL_GROWTH)
set utilization $::env(FLOW_UTILIZATION)
set aspect $::env(FLOW_ASPECT)
set placed [expr {($cell_area + $scan_area) * (1.0 + $growth) + $macro_area}]
set tap_total 0.0
for {set pass 0} {$pass < 4} {incr pass} {
  set core_area [expr {($placed + $tap_total) / $utilization}]
  set core_width [expr {sqrt($core_area / $aspect)}]
  set core_height [expr {$core_width * $aspect}]
  set rows [expr {$core_height / $row_height}]
  set tap_total [expr {$rows * (ceil($core_width / 25.0) + 2) * $tap_area}]
}

# Snap to whole sites and an even number of rows
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {2 * ceil($core_height / $row_height / 2) * $row_height}]
set margin $::env(FLOW_CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "Outline: cells %.1f um2, scan %.1f, growth %.1f%%, taps %.1f, macros %.1f" \
  $cell_area $scan_area [expr {100 * $growth}] $tap_total $macro_area]
puts [format "Outline: core %.3f x %.3f um at %.0f%%, die %s" \
  $core_width $core_height [expr {100 * $utilization}] $::env(DIE_AREA)]
