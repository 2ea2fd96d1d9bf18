# First global placement, with the pins
#
# The pins stand at release 1.0's places, so they are placed here, before the first global
# placement, and that placement sees them. The scan chains and the macro clock gates follow
# its result. Placed without the pins, lane 0's front end once settled at the east edge, and
# the chains stitched there held it east of its hit pins through the second placement.

source [file join [file dirname [info script]] pins.tcl]

global_placement -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
