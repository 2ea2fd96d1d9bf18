# Macro placement of belfry_ahf
#
# Every macro has its pins on its west edge (M4), read data at the south end and
# address and clock at the north end. The bank rows stand flush with the north and
# south core edges, so the north row keeps R0 and MY and the south row is flipped
# to MX and R180: read data then faces the centre channel in both rows.

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]
set core_width [expr {$core_ux - $core_lx}]
set first_row [lindex [$block getRows] 0]
set site_width [ord::dbu_to_microns [[$first_row getSite] getWidth]]
set row_height [ord::dbu_to_microns [[$first_row getSite] getHeight]]
set channel $::env(FLOW_CHANNEL)
set back_gap 0.2

# Macros by master and instance name, whatever the hierarchy separator
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "Floorplan: [llength $found] macros match $pattern, one expected."
  }
  return [lindex $found 0]
}

proc macro_width {inst} { ord::dbu_to_microns [[$inst getMaster] getWidth] }
proc macro_height {inst} { ord::dbu_to_microns [[$inst getMaster] getHeight] }

# Lower-left corners go on whole sites and rows, so the rows beside them are whole.
# Widths are not whole sites, so each place is rounded up from the last edge, and
# place_macro then moves each macro onto the M4 tracks, or the router finds no access
# to its pins. Macros that stand back to back keep one track pitch between them for that.
proc snap_x {x} { expr {ceil($x / $::site_width - 1e-6) * $::site_width} }
proc snap_x_down {x} { expr {floor($x / $::site_width + 1e-6) * $::site_width} }
proc snap_y {y} { expr {round($y / $::row_height) * $::row_height} }

proc put_macro {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x [snap_y $y]] -orientation $orient
  $inst setPlacementStatus FIRM
}

# Bank rows
# Each row holds two banks as three mirrored pairs, each pair facing its own channel:
# way 0 | way 1, tag | tag, way 0 | way 1. Both tags sit in the middle pair, and every
# bank's address registers go into the channels beside its pins.
set sep {[./]}
set banks {}
foreach bank {0 1 2 3} {
  set prefix "u_cache${sep}u_bank${bank}${sep}"
  dict set banks $bank data0 [find_macro "${prefix}u_data0${sep}u_macro$"]
  dict set banks $bank data1 [find_macro "${prefix}u_data1${sep}u_macro$"]
  dict set banks $bank tag   [find_macro "${prefix}u_tag${sep}u_macro$"]
}

set data_width [macro_width [dict get $banks 0 data0]]
set tag_width [macro_width [dict get $banks 0 tag]]
set bank_height [macro_height [dict get $banks 0 data0]]
set row_width [expr {4 * $data_width + 2 * $tag_width + 3 * $channel}]
set row_x0 [expr {$core_lx + ($core_width - $row_width) / 2.0}]

# North rows keep their top edge within one row of the core edge
set north_y [expr {$core_uy - ceil($bank_height / $row_height) * $row_height}]
set south_y $core_ly

foreach {west_bank east_bank y west_orient east_orient} [list \
    0 1 $north_y MY R0 \
    2 3 $south_y R180 MX] {
  set x [snap_x $row_x0]
  put_macro [dict get $banks $west_bank data0] $x $y $west_orient
  set x [snap_x [expr {$x + $data_width + $channel}]]
  put_macro [dict get $banks $west_bank data1] $x $y $east_orient
  set x [snap_x [expr {$x + $data_width + $::back_gap}]]
  put_macro [dict get $banks $west_bank tag] $x $y $west_orient
  set x [snap_x [expr {$x + $tag_width + $channel}]]
  put_macro [dict get $banks $east_bank tag] $x $y $east_orient
  set x [snap_x [expr {$x + $tag_width + $::back_gap}]]
  put_macro [dict get $banks $east_bank data0] $x $y $west_orient
  set x [snap_x [expr {$x + $data_width + $channel}]]
  put_macro [dict get $banks $east_bank data1] $x $y $east_orient
}

# Descriptors
# Each lane's descriptor sits back to back with the west data macro of its own bank
# row, pins toward the lane's front end. The north one starts 0.3 um low, because the
# move onto the tracks took it 0.04 um past the core edge from one row down.
set track_room 0.3
set desc0 [find_macro "u_lane0${sep}u_desc${sep}u_macro$"]
set desc1 [find_macro "u_lane1${sep}u_desc${sep}u_macro$"]
set desc_x [snap_x_down [expr {[snap_x $row_x0] - [macro_width $desc0] - $back_gap}]]
put_macro $desc0 $desc_x [expr {$core_uy - ceil([macro_height $desc0] / $row_height) * $row_height - $track_room}] R0
put_macro $desc1 $desc_x $core_ly MX

# Replay buffer
# The two halves stand one above the other just west of the bank rows, both with their
# pins facing east toward the centre, where admission and the park queues meet. As a
# mirrored pair across one channel, the east half had its pins where the traffic along
# the centre band climbs over the pair, and the router could not reach them all.
set replay0 [find_macro "u_miss${sep}u_replay0${sep}u_macro$"]
set replay1 [find_macro "u_miss${sep}u_replay1${sep}u_macro$"]
set replay_width [macro_width $replay0]
set replay_height [macro_height $replay0]
set replay_gap 1.0
set replay_x [snap_x_down [expr {$row_x0 - $channel / 2.0 - $replay_width}]]
set core_centre_y [expr {($core_ly + $core_uy) / 2.0}]
put_macro $replay0 $replay_x [expr {$core_centre_y - $replay_gap / 2.0 - $replay_height}] MY
put_macro $replay1 $replay_x [expr {$core_centre_y + $replay_gap / 2.0}] MY

# Every macro must be placed by now
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
    utl::error FLW 902 "Floorplan: macro [$inst getName] has no place."
  }
}

# Keep-outs
# Pin channels between facing macros are held at half density, so the escapes from
# the M4 pins keep routing room beside the address registers. Each keep-out stops
# 1 um short of the row ends, where the end caps stand, and four rows short of the core
# edge, where the macros' clock pins are and their clock gates stand (macro_gates.tcl).
set inset [ord::microns_to_dbu [expr {$::env(MACRO_ROWS_HALO_X) + 1.0}]]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set channels {}
foreach {west_bank east_bank} {0 1 2 3} {
  lappend channels \
    [dict get $banks $west_bank data0] [dict get $banks $west_bank data1] \
    [dict get $banks $west_bank tag] [dict get $banks $east_bank tag] \
    [dict get $banks $east_bank data0] [dict get $banks $east_bank data1]
}
foreach {left right} $channels {
  set left_box [$left getBBox]
  set right_box [$right getBBox]
  set gate_rows [ord::microns_to_dbu 1.08]
  if {[$left_box yMin] > $core_middle} {
    set keepout_low [$left_box yMin]
    set keepout_high [expr {[$left_box yMax] - $gate_rows}]
  } else {
    set keepout_low [expr {[$left_box yMin] + $gate_rows}]
    set keepout_high [$left_box yMax]
  }
  set keepout [odb::dbBlockage_create $block [expr {[$left_box xMax] + $inset}] $keepout_low \
    [expr {[$right_box xMin] - $inset}] $keepout_high]
  $keepout setMaxDensity 50
}

# Channel mouths
# The read data of a bank row leaves its channels at the inner end. Global placement
# packed logic there and global routing overflowed, so a soft blockage beyond the
# macro halo keeps the placer out of each mouth, across the channel and a few um
# under the macros on either side. Repair and legalization may still use it.
set mouth_depth [ord::microns_to_dbu 6.0]
set mouth_side [ord::microns_to_dbu 6.0]
set halo_y [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_Y)]
foreach {left right} $channels {
  set left_box [$left getBBox]
  set right_box [$right getBBox]
  set x_low [expr {[$left_box xMax] - $mouth_side}]
  set x_high [expr {[$right_box xMin] + $mouth_side}]
  if {[$left_box yMin] > $core_middle} {
    set y_high [expr {[$left_box yMin] - $halo_y}]
    set y_low [expr {$y_high - $mouth_depth}]
  } else {
    set y_low [expr {[$left_box yMax] + $halo_y}]
    set y_high [expr {$y_low + $mouth_depth}]
  }
  set mouth [odb::dbBlockage_create $block $x_low $y_low $x_high $y_high]
  $mouth setSoft
}
