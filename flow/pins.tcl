# Pins of belfry_ahf at release 1.0's places
#
# Hits enter on the west edge and verdicts leave on the east, lane 0 in the north half
# and lane 1 in the south half. Misses and fills use the north edge over the bank rows,
# the register port, clocks, resets and scan the south edge. Release 1.0 placed them for
# wire length within those sides, and the unit's floorplan now holds every pin where that
# release put it. So each pin takes its shape from release 1.0's abstract, fixed, and the
# pin placer that follows finds nothing left to place.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set reference $::env(FLOW_PIN_REFERENCE)

# Pin shapes of the abstract, in um
set shapes [dict create]
set channel [open $reference]
set pin ""
while {[gets $channel line] >= 0} {
  if {[regexp {^  PIN (\S+)$} $line -> name]} {
    set pin $name
    continue
  }
  if {[regexp {^  END \S+$} $line]} {
    set pin ""
    continue
  }
  if {$pin eq ""} continue
  regexp {^\s+LAYER (\S+) ;} $line -> layer
  if {[regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2]} {
    dict lappend shapes $pin [list $layer $x1 $y1 $x2 $y2]
  }
}
close $channel

# Every signal port has its place, and every place its port
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $shapes [$bterm getName]]} { lappend missing [$bterm getName] }
}
if {[llength $missing]} {
  utl::error FLW 921 "Pins: [llength $missing] ports have no place in $reference, such as [lrange $missing 0 4]."
}

set placed 0
dict for {name boxes} $shapes {
  if {$name in {VDD VSS}} continue
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 922 "Pins: $reference places $name, which the design does not have."
  }
  foreach old [$bterm getBPins] { odb::dbBPin_destroy $old }
  set bpin [odb::dbBPin_create $bterm]
  foreach box $boxes {
    lassign $box layer x1 y1 x2 y2
    odb::dbBox_create $bpin [$tech findLayer $layer] {*}[lmap value [list $x1 $y1 $x2 $y2] {
      ord::microns_to_dbu $value
    }]
  }
  $bpin setPlacementStatus FIRM
  incr placed
}
puts "Pins: $placed ports placed as in [file tail $reference]"
