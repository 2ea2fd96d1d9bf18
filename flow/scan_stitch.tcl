# Scan chains of belfry_ahf, stitched by location after the first global placement
#
# The flops of each clock domain are ordered along a serpentine over horizontal bands
# and cut into 16 chains of equal length. Where a chain passes from one domain to the
# next it goes through a DLLx1 lockup latch on the launching flop's clock, and no chain
# ends on the first stage of a synchronizer. SDFH has QN only, so the chains invert.

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16
set band_count 8
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]

# Clock source of a flop: through buffers, inverters and clock gates back to a port
proc clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set next ""
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    if {$next eq ""} { return "" }
    set net $next
  }
  return ""
}

# First stage of a synchronizer: a flop under u_sync* with no flop of the same
# synchronizer within three gates before its D pin
proc sync_first_stage {inst} {
  if {![regexp {^(.*u_sync[^./]*)[./]} [$inst getName] -> prefix]} { return 0 }
  set nets [list [[$inst findITerm D] getNet]]
  for {set level 0} {$level < 3} {incr level} {
    set inputs {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[string match SDF* [[$driver getMaster] getName]]} {
          if {[string match "${prefix}*" [$driver getName]]} { return 0 }
          continue
        }
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend inputs [$input getNet] }
        }
      }
    }
    set nets $inputs
  }
  return 1
}

# Flops by domain, in serpentine order
set core [$block getCoreArea]
set band_height [expr {double([$core dy]) / $band_count}]
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {$source eq ""} {
    utl::error FLW 930 "Scan stitch: no clock source found for [$inst getName]."
  }
  lassign [$inst getLocation] x y
  set band [expr {min($band_count - 1, int(($y - [$core yMin]) / $band_height))}]
  set key [expr {$band % 2 ? -$x : $x}]
  dict lappend domains $source [list $band $key $inst]
}

set ordered {}
set domain_names [lsort -command {apply {{a b} {
  upvar domains domains
  expr {[llength [dict get $domains $b]] - [llength [dict get $domains $a]]}
}}} [dict keys $domains]]
foreach domain $domain_names {
  set flops [lsort -integer -index 1 [dict get $domains $domain]]
  foreach flop [lsort -integer -index 0 $flops] {
    lappend ordered [list $domain [lindex $flop 2]]
  }
  puts "Scan stitch: [llength [dict get $domains $domain]] flops on $domain"
}

# Chains of equal length
set total [llength $ordered]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set end [expr {($chain + 1) * $total / $chain_count}]
  set members [lrange $ordered $start [expr {$end - 1}]]
  set start $end

  # A chain must not end on a synchronizer's first stage
  set last [expr {[llength $members] - 1}]
  for {set index $last} {$index > 0 && [sync_first_stage [lindex $members $index 1]]} {incr index -1} {}
  if {$index != $last} {
    set moved [lindex $members $index]
    set members [lreplace $members $index $index]
    lappend members $moved
  }
  if {[sync_first_stage [lindex $members end 1]]} {
    utl::error FLW 931 "Scan stitch: chain $chain can only end on a synchronizer's first stage."
  }
  lappend chains $members
}

# Ports: scan_out is tied low in the RTL, so its tie cells are taken off first
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 932 "Scan stitch: the design has no port $name."
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set previous [port_net "scan_in\[$chain\]"]
  set previous_domain [lindex $members 0 0]
  set previous_flop ""
  foreach member $members {
    lassign $member domain flop
    if {$domain ne $previous_domain} {
      set clock_net [[$previous_flop findITerm CLK] getNet]
      set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
      [$lockup findITerm D] connect $previous
      [$lockup findITerm CLK] connect $clock_net
      set lockup_net [odb::dbNet_create $block "scan_lockup_${chain}_q"]
      [$lockup findITerm Q] connect $lockup_net
      $lockup setLocation {*}[$previous_flop getLocation]
      $lockup setPlacementStatus PLACED
      set previous $lockup_net
      set previous_domain $domain
      incr lockups
    }
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_net_[$flop getName]"]
      [$flop findITerm QN] connect $previous
    }
    set previous_flop $flop
  }

  set out_port [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
  if {$out_port eq "NULL"} {
    utl::error FLW 933 "Scan stitch: the design has no port scan_out\[$chain\]."
  }
  set old_net [$out_port getNet]
  $out_port disconnect
  $out_port connect $previous
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    foreach iterm [$old_net getITerms] {
      set tie [$iterm getInst]
      $iterm disconnect
      if {[string match TIE* [[$tie getMaster] getName]]} {
        set used 0
        foreach other [$tie getITerms] {
          if {[$other getNet] ne "NULL" && ![$other isSupplySignal]} { set used 1 }
        }
        if {!$used} { odb::dbInst_destroy $tie }
      }
    }
    odb::dbNet_destroy $old_net
  }

  set domains_used [lsort -unique [lmap member $members { lindex $member 0 }]]
  puts $report [format "chain %2d length %5d domains %s first %s last %s" $chain [llength $members] \
    [join $domains_used ,] [[lindex $members 0 1] getName] [[lindex $members end 1] getName]]
}
close $report

set lengths [lmap members $chains { llength $members }]
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {$longest > 1.1 * $shortest} {
  utl::error FLW 934 "Scan stitch: chains from $shortest to $longest flops, over 10% apart."
}
puts "Scan stitch: $chain_count chains of $shortest to $longest flops, $lockups lockup latches"
