# Picture of the routed block, about 800 pixels wide

foreach lef $::env(FLOW_LEFS) { read_lef $lef }
read_def $::env(FLOW_DEF)

set block [ord::get_db_block]
set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]
set resolution [expr {$die_width / 800.0}]

# The supply grid would cover everything else
save_image -resolution $resolution \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $::env(FLOW_PICTURE)
