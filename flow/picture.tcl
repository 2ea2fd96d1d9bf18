# Picture of the routed block, about 800 pixels wide

foreach lef $::env(FLOW_LEFS) { read_lef $lef }
read_def $::env(FLOW_DEF)

set block [ord::get_db_block]
set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]
set resolution [expr {$die_width / 800.0}]

# Cells, macros and the lower three routing layers
# The supply grid and the upper layers would cover the placement.
save_image -resolution $resolution \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Layers/M4 false} \
  -display_option {Layers/M5 false} \
  -display_option {Layers/M6 false} \
  -display_option {Layers/M7 false} \
  -display_option {Layers/V3 false} \
  -display_option {Layers/V4 false} \
  -display_option {Layers/V5 false} \
  -display_option {Layers/V6 false} \
  -display_option {Misc/Instances/Names false} \
  $::env(FLOW_PICTURE)
