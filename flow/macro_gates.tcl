# Macro clock gates beside their pins
#
# Each macro clock pin has a clock gate of its own (the RTL's macro wrappers). Left to
# placement, a gate stood beside its enable register, up to 50 um from the pin, and that wire
# needed a buffer at the pin and another tree level. After the first global placement each
# gate takes its final size, ICGx8DC, and is fixed on the nearest free row site beside the
# pin, outside the macro's halo, so that the rest of placement goes round it. A gate moved
# after placement was moved back towards its enable by repair, or by legalization through
# full channels.

proc macro_gate_site {gate macro iterm} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [$macro getBBox]
  lassign [$iterm getAvgXY] found pin_x pin_y
  if {!$found} {
    utl::error FLW 944 "Macro gates: [$macro getName] has no clock pin shape."
  }
  set width [[$gate getMaster] getWidth]
  set height [[$gate getMaster] getHeight]
  set outward [expr {$pin_x - [$box xMin] < [$box xMax] - $pin_x ? -1 : 1}]

  # Fixed cells, macros, gates placed before and placement blockages that a site must not
  # touch
  set fixed {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {$inst eq $gate || !([$inst isFixed] || [$inst getPlacementStatus] eq "FIRM")} continue
    lappend boxes [$inst getBBox]
  }
  foreach blockage [$block getBlockages] {
    lappend boxes [$blockage getBBox]
  }
  foreach other $boxes {
    if {[$other xMax] < $pin_x - 40 * $dbu || [$other xMin] > $pin_x + 40 * $dbu} continue
    if {[$other yMax] < $pin_y - 40 * $dbu || [$other yMin] > $pin_y + 40 * $dbu} continue
    lappend fixed [list [$other xMin] [$other yMin] [$other xMax] [$other yMax]]
  }

  # Rows near the pin, nearest first, then sites along each row away from the macro
  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set distance [expr {abs(([$row_box yMin] + [$row_box yMax]) / 2 - $pin_y)}]
    if {$distance > 20 * $dbu} continue
    lappend rows [list $distance $row]
  }
  foreach entry [lsort -integer -index 0 $rows] {
    set row [lindex $entry 1]
    set row_box [$row getBBox]
    set site [$row getSpacing]
    set start [expr {$outward < 0 ? $pin_x - $width : $pin_x}]
    for {set step 0} {$step < 200} {incr step} {
      set x [expr {$start + $outward * $step * $site}]
      set x [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $site) * $site}]
      set y [$row_box yMin]
      if {$x < [$row_box xMin] || $x + $width > [$row_box xMax]} continue
      set clear 1
      # Two sites to spare on each side, for the placer's cell padding
      set pad [expr {2 * $site}]
      foreach other $fixed {
        lassign $other x0 y0 x1 y1
        if {$x - $pad < $x1 && $x + $width + $pad > $x0 && $y < $y1 && $y + $height > $y0} {
          set clear 0
          break
        }
      }
      if {!$clear} continue
      # Orientation first: setting it afterwards moves the cell a row on mirrored rows
      $gate setOrient [$row getOrient]
      $gate setLocation $x $y
      $gate setPlacementStatus FIRM
      return [expr {(abs($x + $width / 2 - $pin_x) + abs($y + $height / 2 - $pin_y)) / double($dbu)}]
    }
  }
  utl::error FLW 945 "Macro gates: no free site near [$macro getName]'s clock pin."
}

set gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
set placed_gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![regexp {clk$} [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach other [$net getITerms] {
      if {![$other isOutputSignal]} continue
      set gate [$other getInst]
      if {![string match ICG* [[$gate getMaster] getName]]} continue
      $gate swapMaster $gate_master
      set distance [macro_gate_site $gate $inst $iterm]
      puts [format "Macro gates: %s %.1f um from %s/%s" [$gate getName] $distance [$inst getName] \
        [[$iterm getMTerm] getName]]
      incr placed_gates
    }
  }
}
puts "Macro gates: $placed_gates gates fixed beside their pins"
