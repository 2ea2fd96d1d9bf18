# Floorplan and scan targets held against a placed or routed DEF and the flow's settings.
# Run in OpenROAD: CHECK_DEF=... [CHECK_MACRO_REFERENCE=...] openroad -exit -no_init scripts/check_floorplan.tcl
# Prints one line a rule and ends with exit 1 if any rule fails or cannot be judged.

set root [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
set failures 0
set passes 0

proc verdict {ok rule text} {
  if {$ok} {
    incr ::passes
    puts "PASS $rule: $text"
  } else {
    incr ::failures
    puts "FAIL $rule: $text"
  }
}

# Flow settings, read from the layout's configuration
proc setting {name} {
  set file [open $::root/flow/config.mk]
  set text [read $file]
  close $file
  if {![regexp -line "^export\\s+$name\\s*\\??=\\s*(.*)$" $text -> value]} {
    error "flow/config.mk sets no $name"
  }
  return [string trim $value]
}

set utilization_target [setting FLOW_UTILIZATION]
set halo [setting MACRO_ROWS_HALO_X]
set chain_count 16

# Design
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_128x64 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
proc um {dbu} { ord::dbu_to_microns $dbu }

set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set die [$block getDieArea]

# Utilization: cells with taps and macros over the core, fill and decap left out
set used 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match FILLER* $name] || [string match DECAP* $name]} continue
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} { lappend macros $inst }
}
set utilization [expr {$used / ($core_width * $core_height)}]
verdict [expr {abs($utilization - $utilization_target) <= 0.02}] utilization \
  [format "%.1f%% of the core, target %.0f%% within 2 points" [expr {100 * $utilization}] [expr {100 * $utilization_target}]]

# Outline 2:1, long side west to east
# The die is the outline that the unit reserves, so the die is held to 2:1, within the
# specification's 1.995 to 2.005.
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set ratio [expr {$die_width / $die_height}]
verdict [expr {$ratio >= 1.995 && $ratio <= 2.005}] aspect [format "die %.2f x %.2f um, ratio %.4f" $die_width $die_height $ratio]

# Macros
proc macro {pattern} {
  set found [lsearch -all -inline -regexp [lmap inst $::macros { $inst getName }] $pattern]
  if {[llength $found] != 1} { return "" }
  return [[ord::get_db_block] findInst [lindex $found 0]]
}
verdict [expr {[llength $macros] == 16}] macro_count "[llength $macros] macros"

set core_lx [$core xMin]
set core_ly [$core yMin]
set core_ux [$core xMax]
set core_uy [$core yMax]
set row_dbu [ord::microns_to_dbu 0.27]
set sep {[./]}
foreach bank {0 1 2 3} {
  set north [expr {$bank < 2}]
  foreach part {data0 data1 tag} {
    set inst [macro "u_cache${sep}u_bank${bank}${sep}u_${part}${sep}u_macro$"]
    if {$inst eq ""} {
      verdict 0 macro_orientation "bank $bank $part not found"
      continue
    }
    set orient [$inst getOrient]
    set box [$inst getBBox]
    # Pins face east for data0 of every bank and for the tag of banks 0 and 2
    set faces_east [expr {$part eq "data0" || ($part eq "tag" && $bank % 2 == 0)}]
    set expected [expr {$north ? ($faces_east ? "MY" : "R0") : ($faces_east ? "R180" : "MX")}]
    verdict [expr {$orient eq $expected}] macro_orientation "[$inst getName] $orient, expected $expected"
    if {$north} {
      set flush [expr {$core_uy - [$box yMax] < $row_dbu}]
    } else {
      set flush [expr {[$box yMin] - $core_ly < $row_dbu}]
    }
    verdict $flush macro_flush "[$inst getName] against the [expr {$north ? "north" : "south"}] core edge"
  }
}

# Places of release 1.0
# The unit's floorplan holds every macro where release 1.0 put it: master, lower-left corner
# and orientation as listed by scripts/macro_places.tcl from that release's layout.
set reference [expr {[info exists ::env(CHECK_MACRO_REFERENCE)] ? $::env(CHECK_MACRO_REFERENCE) :
  "$root/signoff/reference/belfry_ahf_macros.txt"}]
set listed {}
set channel [open $reference]
while {[gets $channel line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  if {[llength $line] != 5} {
    error "$reference: unparsed line: $line"
  }
  lassign $line name master x y orient
  lappend listed $name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    verdict 0 macro_place "$name is not in the layout"
    continue
  }
  set box [$inst getBBox]
  set now [format "%s %.3f %.3f %s" [[$inst getMaster] getName] [um [$box xMin]] [um [$box yMin]] [$inst getOrient]]
  set then [format "%s %.3f %.3f %s" $master $x $y $orient]
  verdict [expr {$now eq $then}] macro_place "$name $now, release 1.0 $then"
}
close $channel
set unlisted [lmap inst $macros { expr {[$inst getName] in $listed ? [continue] : [$inst getName]} }]
verdict [expr {[llength $listed] == 16 && ![llength $unlisted]}] macro_place_list \
  "[llength $listed] macros listed in [file tail $reference], [llength $unlisted] in the layout not listed [lrange $unlisted 0 2]"

# Facing pairs: a channel of at least the halo on both sides plus 14 um of rows
foreach bank {0 2} {
  foreach {left right} [list u_bank${bank}${sep}u_data0 u_bank${bank}${sep}u_data1 \
      u_bank${bank}${sep}u_tag u_bank[expr {$bank + 1}]${sep}u_tag \
      u_bank[expr {$bank + 1}]${sep}u_data0 u_bank[expr {$bank + 1}]${sep}u_data1] {
    set left_inst [macro "u_cache${sep}${left}${sep}u_macro$"]
    set right_inst [macro "u_cache${sep}${right}${sep}u_macro$"]
    if {$left_inst eq "" || $right_inst eq ""} continue
    set gap [um [expr {[[$right_inst getBBox] xMin] - [[$left_inst getBBox] xMax]}]]
    verdict [expr {$gap >= 2 * $halo + 14.0}] macro_channel [format "%s to %s: %.2f um" $left $right $gap]
  }
}

# Keep-outs: no standard cell within the halo of a macro, and the channels hold partial blockages
set halo_dbu [ord::microns_to_dbu $halo]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro_inst $macros {
    set mbox [$macro_inst getBBox]
    if {[$box xMax] > [$mbox xMin] - $halo_dbu && [$box xMin] < [$mbox xMax] + $halo_dbu &&
        [$box yMax] > [$mbox yMin] - $halo_dbu && [$box yMin] < [$mbox yMax] + $halo_dbu} {
      if {[incr intruders] <= 3} { puts "  inside a halo: [$inst getName]" }
    }
  }
}
verdict [expr {$intruders == 0}] keepout_halo "$intruders cells within $halo um of a macro"
set partial 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} { incr partial }
}
verdict [expr {$partial >= 6}] keepout_channels "$partial partial blockages in the pin channels"

# Pin sides
set die_ux [$die xMax]
set die_uy [$die yMax]
set middle [expr {$die_uy / 2}]
set bank_lx $die_ux
set bank_ux 0
foreach inst $macros {
  if {[regexp {u_bank} [$inst getName]]} {
    set bank_lx [expr {min($bank_lx, [[$inst getBBox] xMin])}]
    set bank_ux [expr {max($bank_ux, [[$inst getBBox] xMax])}]
  }
}
proc side {bterm} {
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set die [[ord::get_db_block] getDieArea]
  set distances [list [expr {$x - [$die xMin]}] west [expr {[$die xMax] - $x}] east \
                      [expr {$y - [$die yMin]}] south [expr {[$die yMax] - $y}] north]
  set best [lsort -integer -stride 2 -index 0 $distances]
  return [list [lindex $best 1] $x $y]
}
set misplaced 0
set unplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] == 0 || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
    incr unplaced
    continue
  }
  lassign [side $bterm] where x y
  regexp {\[([0-9]+)\]} $name -> bit
  set north_half [expr {$y >= $middle}]
  switch -regexp -- $name {
    {^hit_data} { set ok [expr {$where eq "west" && $north_half == ($bit < 320)}] }
    {^hit_} { set ok [expr {$where eq "west" && $north_half == ($bit == 0)}] }
    {^verdict_data} { set ok [expr {$where eq "east" && $north_half == ($bit < 64)}] }
    {^verdict_} { set ok [expr {$where eq "east" && $north_half == ($bit == 0)}] }
    {^(miss|fill)_} { set ok [expr {$where eq "north" && $x >= $bank_lx && $x <= $bank_ux}] }
    default { set ok [expr {$where eq "south"}] }
  }
  if {!$ok && [incr misplaced] <= 5} { puts "  off its side: $name ($where)" }
}
verdict [expr {$misplaced == 0 && $unplaced == 0}] pin_sides "$misplaced ports off their side, $unplaced unplaced"

# Routing layers, as set and as routed
set low [setting MIN_ROUTING_LAYER]
set high [setting MAX_ROUTING_LAYER]
verdict [expr {$low eq "M2" && $high eq "M7"}] routing_layers "flow routes signals on $low to $high"
set tech [ord::get_db_tech]
set top_level [[$tech findLayer M7] getRoutingLevel]
set high_wires 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      if {[[$decoder getLayer] getRoutingLevel] > $top_level} { incr high_wires; break }
    }
  }
}
verdict [expr {$high_wires == 0}] routing_top "$high_wires signal nets with wires above M7"

# Scan chains, traced from scan_in to scan_out
proc clock_source {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] } }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach pin {CLK A} {
          set input [[$iterm getInst] findITerm $pin]
          if {$input ne "NULL"} { set next [$input getNet]; break }
        }
      }
    }
    set net $next
  }
  return ""
}
# Repair may put buffers on the chain's nets, so the trace passes through them, and through
# the clock inverters that synthesis also uses as logic inverters
proc buffer_like {inst} { regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName] }
proc next_element {net} {
  set queue [list $net]
  set ports {}
  for {set step 0} {$step < 256 && [llength $queue]} {incr step} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set cell [[$inst getMaster] getName]
      if {($pin eq "SI" && [string match SDF* $cell]) || ($pin eq "D" && [string match DLL* $cell])} {
        return [list element $inst]
      }
      if {[buffer_like $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend ports [$bterm getName] }
    }
  }
  set scan_ports [lsearch -all -inline -glob $ports scan_out*]
  if {[llength $scan_ports]} { return [list port [lindex $scan_ports 0]] }
  return [list port [lindex $ports 0]]
}

set lengths {}
set chain_faults 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set length 0
  set domain ""
  set last ""
  set after_lockup 0
  set end ""
  while {$net ne "NULL"} {
    set found [next_element $net]
    if {[lindex $found 0] ne "element"} {
      set end [lindex $found 1]
      break
    }
    set next [lindex $found 1]
    if {[string match DLL* [[$next getMaster] getName]]} {
      set after_lockup 1
      set net [[$next findITerm Q] getNet]
      continue
    }
    set source [clock_source [[$next findITerm CLK] getNet]]
    if {$domain ne "" && $source ne $domain && !$after_lockup} {
      incr chain_faults
      puts "  chain $chain changes from $domain to $source without a lockup latch"
    }
    set domain $source
    set after_lockup 0
    set last $next
    incr length
    set net [[$next findITerm QN] getNet]
    if {$length > 100000} break
  }
  if {$end ne "scan_out\[$chain\]"} {
    incr chain_faults
    puts "  chain $chain ends at '$end', not at scan_out\[$chain\]"
  }
  if {$last ne "" && [regexp {u_sync[^./]*[./].*first} [$last getName]]} {
    incr chain_faults
    puts "  chain $chain ends on [$last getName]"
  }
  lappend lengths $length
}
# Spare flops whose inputs, clock included, are all still on their island's tie net stay out of
# the chains; a used one counts as a scan flop
proc unused_spare {inst} {
  if {![string match spare_* [$inst getName]]} { return 0 }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match spare_*_low [$net getName]]} { return 0 }
  }
  return 1
}
set flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  if {[unused_spare $inst]} {
    incr spare_flops
    continue
  }
  incr flops
}
set stitched [tcl::mathop::+ {*}$lengths]
verdict [expr {$chain_faults == 0 && $stitched == $flops}] scan_chains \
  "$chain_count chains hold $stitched of $flops scan flops, $chain_faults faults ($spare_flops unused spare flops left out)"
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
verdict [expr {$shortest > 0 && $longest <= 1.1 * $shortest}] scan_balance "chains of $shortest to $longest flops"

puts "$passes passed, $failures failed"
exit [expr {$failures ? 1 : 0}]
