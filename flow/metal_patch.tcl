# Metal-only change: the netlist patch on spare cells, and routing of the nets it touches
#
# The patch file lists the gates of the patch and the pins that it moves. Each gate takes
# the free spare of its master nearest the patch's anchor, the instance whose pin the patch
# moves first. No cell is added, removed, moved or resized, and fill stays as it is, so only
# wires and vias change. The spare's inputs leave its island's tie net, and the wires of
# every net whose pins changed are taken out and routed again.

source [file join [file dirname [info script]] eco_load.tcl]
set keys $::env(ECO_KEYS)
file delete $keys
set report [open $::env(METAL_REPORT) w]

read_spef $::env(ECO_SPEF)
eco_slacks before $keys

# Patch
set gates {}
set rewires {}
set channel [open $::env(METAL_PATCH)]
foreach line [split [read $channel] "\n"] {
  set line [string trim [regsub {#.*$} $line {}]]
  if {$line eq ""} continue
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    gate {
      if {[llength $words] < 4} { utl::error FLW 970 "Metal patch: gate line without pins: $line" }
      lappend gates [lrange $words 1 end]
    }
    rewire {
      if {[llength $words] != 5} { utl::error FLW 971 "Metal patch: rewire needs instance, pin, old net and new net: $line" }
      lappend rewires [lrange $words 1 end]
    }
    default {
      utl::error FLW 972 "Metal patch: unknown line: $line"
    }
  }
}
close $channel
if {![llength $gates] && ![llength $rewires]} {
  utl::error FLW 973 "Metal patch: $::env(METAL_PATCH) holds no change."
}

# Nets by name; a name with a leading + is a net of the patch
proc patch_net {name} {
  if {[string index $name 0] eq "+"} {
    set name [string range $name 1 end]
    set net [$::eco_block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $::eco_block $name]
      $net setSigType SIGNAL
    }
    return $net
  }
  set net [$::eco_block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 974 "Metal patch: the base layout has no net $name."
  }
  return $net
}

# Anchor: the first rewired instance
if {![llength $rewires]} { utl::error FLW 975 "Metal patch: no rewire to anchor the patch." }
set anchor [$eco_block findInst [lindex $rewires 0 0]]
if {$anchor eq "NULL"} { utl::error FLW 976 "Metal patch: no instance [lindex $rewires 0 0]." }
lassign [$anchor getLocation] anchor_x anchor_y

# Spares: placed spare cells whose pins are all open or on their island's tie net
proc spare_is_free {inst} {
  if {![regexp {^(spare_[cd][0-9]+)_} [$inst getName] -> island]} { return 0 }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$net getName] ne "${island}_low"} { return 0 }
  }
  return 1
}

set touched {}
set used {}
set start [eco_cells]
set wire_before [eco_wire_length]

# The touched nets stay on the layers that the plan lets the change alter
set_routing_layers -signal $::env(METAL_LAYERS)
global_route -start_incremental

foreach gate $gates {
  set name [lindex $gate 0]
  set master_name [lindex $gate 1]
  set best ""
  set best_distance 0
  foreach inst [$eco_block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name || [lsearch -exact $used [$inst getName]] >= 0} continue
    if {![spare_is_free $inst]} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 977 "Metal patch: no free spare $master_name for $name."
  }
  lappend used [$best getName]
  $best setDoNotTouch 0
  foreach iterm [$best getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
    set tie [$iterm getNet]
    lappend touched [$tie getName]
    $tie setDoNotTouch 0
    $iterm disconnect
    $tie setDoNotTouch 1
  }
  foreach connection [lrange $gate 2 end] {
    if {![regexp {^([^=]+)=(.+)$} $connection -> pin net_name]} {
      utl::error FLW 978 "Metal patch: bad connection $connection of $name."
    }
    set iterm [$best findITerm $pin]
    if {$iterm eq "NULL"} { utl::error FLW 979 "Metal patch: $master_name has no pin $pin." }
    set net [patch_net $net_name]
    $iterm connect $net
    lappend touched [$net getName]
  }
  lassign [$best getLocation] x y
  puts $report [format "spare %s %s %s at %.3f %.3f um, %.2f um from the anchor" $name $master_name \
    [$best getName] [expr {double($x) / $eco_dbu}] [expr {double($y) / $eco_dbu}] \
    [expr {double($best_distance) / $eco_dbu}]]
}

# Moved pins; the old net is checked, so that a patch written for another base stops here
foreach rewire $rewires {
  lassign $rewire inst_name pin old_name new_name
  set inst [$eco_block findInst $inst_name]
  if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
    utl::error FLW 980 "Metal patch: no pin $inst_name/$pin."
  }
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $old_name} {
    utl::error FLW 981 "Metal patch: $inst_name/$pin is not on $old_name."
  }
  $iterm disconnect
  set net [patch_net $new_name]
  $iterm connect $net
  lappend touched $old_name [$net getName]
  puts $report "rewire $inst_name/$pin from $old_name to [$net getName]"
}

# Every touched net is routed again. The router takes up a net whole when it gains a pin, even
# with its old wires left in place, so a net that only gains a load loses its wires on every
# layer all the same.
set touched [lsort -unique $touched]
foreach name $touched {
  set net [$eco_block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $report "net $name routed again"
}
global_route -end_incremental
eco_key_value $keys spares_used [llength $used]
eco_key_value $keys nets_routed_again [llength $touched]

set violations [eco_detailed_route $::env(ECO_REPORTS)/metal_1_route_drc.rpt]
eco_key_value $keys route_violations $violations

# Nothing placed may have changed
set changes [eco_changes $start]
foreach kind {added removed resized moved} {
  set count [llength [dict get $changes $kind]]
  eco_key_value $keys cells_$kind $count
  if {$count} {
    utl::error FLW 982 "Metal patch: $count cells $kind; a metal-only change must leave the cells alone."
  }
}
set wire_added [expr {[eco_wire_length] - $wire_before}]
eco_key_value $keys wire_added_um [format %.1f $wire_added]
puts $report [format "wire added %.1f um, %d nets routed again, %d router violations" \
  $wire_added [llength $touched] $violations]

# Timing of the patched register with extracted wires
eco_extract $::env(METAL_SPEF)
eco_read_spef $::env(METAL_SPEF)
set after [eco_slacks after $keys]
foreach corner {slow fast} {
  foreach delay {max min} {
    set paths [find_timing_paths -path_delay $delay -corner $corner -through [get_nets $::env(METAL_PATCH_NET)] \
      -to [get_pins $::env(METAL_CHANGED_PINS)]]
    foreach path $paths {
      puts $report [format "changed register %s %s slack %.2f ps from %s" $corner \
        [expr {$delay eq "max" ? "setup" : "hold"}] [get_property $path slack] \
        [get_full_name [get_property $path startpoint]]]
    }
  }
}

# The change fails on router violations and negative slack that signoff/pending does not list.
# A failed database is kept beside the output for a look, under another name, so that make
# runs the step again.
set verdict [eco_verdict [eco_closure_checks metal $violations $after]]
puts $report [join $verdict \n]
close $report
puts [join $verdict \n]
set failures [eco_failures $verdict]
if {[llength $failures]} {
  write_db $::env(ECO_OUT_DB).failed
  error "Metal patch: the change fails on [join $failures {, }], as its verdict lines say"
}

write_db $::env(ECO_OUT_DB)
