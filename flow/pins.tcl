# Pin sides of belfry_ahf
#
# Hits enter on the west edge and verdicts leave on the east, lane 0 in the north half
# and lane 1 in the south half. Misses and fills use the north edge over the bank rows,
# the register port, clocks, resets and scan the south edge.

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set middle_y [expr {$die_height / 2.0}]

# Each lane's half stops 0.5 um short of the middle, so that no pin of one lane can sit on
# the boundary and be read as the other's.
set upper_y [expr {$middle_y + 0.5}]
set lower_y [expr {$middle_y - 0.5}]

# Bank rows span the middle of the north edge
set bank_lx $die_width
set bank_ux 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {u_bank[0-9]} [$inst getName]]} {
    set box [$inst getBBox]
    set bank_lx [expr {min($bank_lx, [ord::dbu_to_microns [$box xMin]])}]
    set bank_ux [expr {max($bank_ux, [ord::dbu_to_microns [$box xMax]])}]
  }
}
if {$bank_lx >= $bank_ux} {
  utl::error FLW 920 "Pins: no bank macros found."
}

proc bus {name low high} {
  set bits {}
  for {set bit $low} {$bit <= $high} {incr bit} { lappend bits "$name\[$bit\]" }
  return $bits
}

proc pin_region {side low high pins} {
  set_io_pin_constraint -region [format "%s:%.3f-%.3f" $side $low $high] -pin_names $pins
}

# Hits, west
set lane0_hits [concat {hit_valid[0]} {hit_credit[0]} [bus hit_data 0 319]]
set lane1_hits [concat {hit_valid[1]} {hit_credit[1]} [bus hit_data 320 639]]
pin_region left $upper_y $die_height $lane0_hits
pin_region left 0 $lower_y $lane1_hits

# Verdicts, east
pin_region right $upper_y $die_height [concat {verdict_valid[0]} [bus verdict_data 0 63]]
pin_region right 0 $lower_y [concat {verdict_valid[1]} [bus verdict_data 64 127]]

# Misses and fills, north over the banks
set north [concat miss_valid miss_ready [bus miss_line 0 22] [bus miss_id 0 3] \
  fill_valid fill_ready [bus fill_id 0 3] [bus fill_data 0 255]]
pin_region top $bank_lx $bank_ux $north

# Register port, clocks, resets and scan, south, with the clocks in the centre
set centre_x [expr {$die_width / 2.0}]
pin_region bottom [expr {$centre_x - 5.0}] [expr {$centre_x + 5.0}] {clk rst_n cfg_clk cfg_rst_n}
pin_region bottom 0 [expr {$centre_x - 5.0}] [concat reg_req reg_ack reg_we [bus reg_addr 0 7] \
  [bus reg_wdata 0 63] [bus reg_rdata 0 63]]
pin_region bottom [expr {$centre_x + 5.0}] $die_width [concat scan_en [bus scan_in 0 15] [bus scan_out 0 15]]
