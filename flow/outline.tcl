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
# Taps stand every 25 um along each row and at both ends.
set tap_master [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {[ord::dbu_to_microns [$tap_master getWidth]] * $row_height}]
set growth $::env(FLOW_CELL_GROWTH)
set utilization $::env(FLOW_UTILIZATION)
set margin $::env(FLOW_CORE_MARGIN)
set placed [expr {($cell_area + $scan_area) * (1.0 + $growth) + $macro_area}]

# A 2:1 die on the site and row grid. With a margin b on every side, a core of m rows of
# height h and n sites of width w gives a die of (n w + 2b) by (m h + 2b); it is exactly twice
# as wide as high when n w = 2 m h + 2b. For ASAP7 (h = 0.27 um, w = 0.054 um, b = 2.16 um)
# that is n = 10 m + 80. The row count m is the even number whose core, taps included,
# comes nearest to the placed area at the target utilization.
set sites_per_row_height [expr {2.0 * $row_height / $site_width}]
set sites_for_margin [expr {2.0 * $margin / $site_width}]
if {abs($sites_per_row_height - round($sites_per_row_height)) > 1e-6 ||
    abs($sites_for_margin - round($sites_for_margin)) > 1e-6} {
  error "Outline: 2 h / w or 2 b / w is not a whole number of sites; no exact 2:1 die on this grid"
}
proc core_of {m} {
  upvar row_height h site_width w sites_per_row_height k sites_for_margin c
  set n [expr {round($k) * $m + round($c)}]
  return [list $n [expr {$n * $w}] [expr {$m * $h}]]
}
set best_m 0
set best_error 1e12
for {set m 200} {$m <= 2000} {incr m 2} {
  lassign [core_of $m] n width height
  set rows $m
  set taps [expr {$rows * (ceil($width / 25.0) + 2) * $tap_area}]
  set error [expr {abs($width * $height * $utilization - ($placed + $taps))}]
  if {$error < $best_error} {
    set best_error $error
    set best_m $m
  }
}
lassign [core_of $best_m] best_n core_width core_height
set tap_total [expr {$best_m * (ceil($core_width / 25.0) + 2) * $tap_area}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "Outline: %d rows, %d sites, estimated utilization %.2f%%" $best_m $best_n \
  [expr {100.0 * ($placed + $tap_total) / ($core_width * $core_height)}]]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "Outline: cells %.1f um2, scan %.1f, growth %.1f%%, taps %.1f, macros %.1f" \
  $cell_area $scan_area [expr {100 * $growth}] $tap_total $macro_area]
puts [format "Outline: core %.3f x %.3f um at %.0f%%, die %s" \
  $core_width $core_height [expr {100 * $utilization}] $::env(DIE_AREA)]
