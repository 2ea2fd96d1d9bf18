# Scan chains of belfry_ahf
#
# After the first global placement the flops of each domain follow a serpentine over
# horizontal bands. cts_post.tcl runs this again after the clock tree with
# ::flow_scan_order set to tree, and the chains then follow the tree depth first, so that
# neighbours in a chain share a leaf and their SI pins need no hold buffers. Either way
# 16 equal chains are cut, a DLLx1 lockup latch on the launching flop's clock joins two
# domains, and every chain ends on a clk flop that is not a synchronizer's first stage.
# SDFH has QN only, so the chains invert.

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16
set band_count 8
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set port_buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
set by_tree [expr {[info exists ::flow_scan_order] && $::flow_scan_order eq "tree"}]
set pass [expr {$by_tree ? "tree" : "place"}]
if {!$by_tree} {
  source [file join [file dirname [info script]] macro_gates.tcl]
}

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

# Earlier chains
# SI pins, lockup latches and scan outputs are freed, and the buffers that repair or the
# stitch put on the freed nets alone go with them.
proc remove_dead_buffers {net_names} {
  set block [ord::get_db_block]
  set removed 0
  set net_names [lsort -unique $net_names]
  while {[llength $net_names]} {
    set net [$block findNet [lindex $net_names end]]
    set net_names [lrange $net_names 0 end-1]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads} continue
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      continue
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    if {$input ne "NULL"} { lappend net_names [$input getName] }
    incr removed
  }
  return $removed
}

if {$by_tree} {
  set freed {}
  set lockups {}
  foreach inst [$block getInsts] {
    if {[string match scan_lockup_* [$inst getName]]} {
      lappend lockups $inst
      continue
    }
    if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      lappend freed [[$scan_input getNet] getName]
      $scan_input disconnect
    }
  }
  foreach lockup $lockups {
    foreach pin {D Q} {
      set net [[$lockup findITerm $pin] getNet]
      if {$net ne "NULL"} { lappend freed [$net getName] }
    }
    odb::dbInst_destroy $lockup
  }
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    if {$out_port ne "NULL" && [$out_port getNet] ne "NULL"} {
      lappend freed [[$out_port getNet] getName]
      $out_port disconnect
    }
  }
  set removed [remove_dead_buffers $freed]
  puts "Scan stitch: chains taken apart, [llength $lockups] lockup latches and $removed buffers removed"
}

# Depth-first walk of a clock tree from its port, nearest branch first. The flops on
# one net follow each other in nearest-neighbour order.
proc tree_order {port_name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  set box [$port getBBox]
  set here [list [$box xMin] [$box yMin]]
  set order {}
  set seen {}
  set stack [list [$port getNet]]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1

    set flops {}
    set branches {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} { lappend flops $inst }
        continue
      }
      if {![regexp {^(BUF|INV|ICG)} $master]} continue
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend branches [list [$out getNet] {*}[$inst getLocation]]
        }
      }
    }

    while {[llength $flops]} {
      set best 0
      set best_distance 1e30
      for {set index 0} {$index < [llength $flops]} {incr index} {
        lassign [[lindex $flops $index] getLocation] x y
        set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      set flop [lindex $flops $best]
      set flops [lreplace $flops $best $best]
      lappend order $flop
      set here [$flop getLocation]
    }

    # The nearest branch goes on the stack last, so it is walked first
    set ranked {}
    foreach branch $branches {
      lassign $branch branch_net x y
      lappend ranked [list [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}] $branch_net]
    }
    foreach entry [lsort -real -decreasing -index 0 $ranked] {
      lappend stack [lindex $entry 1]
    }
  }
  return $order
}

# Flops by domain
set core [$block getCoreArea]
set band_height [expr {double([$core dy]) / $band_count}]
set domains {}
# Spare flops stay out of the chains, clock tied (spares.tcl)
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {$source eq ""} {
    utl::error FLW 930 "Scan stitch: no clock source found for [$inst getName]."
  }
  dict lappend domains $source $inst
}

# Largest domain first; within one, the serpentine or the tree's order
# The scan ports are budgeted on the clk tree, so every chain starts and ends on a clk flop:
# release 1.2's last chain ended on a cfg_clk flop, which reached scan_out well ahead of that
# budget and missed hold in shift. The other domains' flops go into the middle of the first
# chain, each side of them behind a lockup latch.
set sizes {}
dict for {domain flops} $domains { lappend sizes [list [llength $flops] $domain] }
set ordered {}
set inserts {}
set main_domain ""
foreach entry [lsort -integer -decreasing -index 0 $sizes] {
  set domain [lindex $entry 1]
  set flops [dict get $domains $domain]
  if {$by_tree} {
    set walked [tree_order $domain]
    if {[llength $walked] != [llength $flops]} {
      utl::error FLW 935 "Scan stitch: the tree of $domain reaches [llength $walked] of its [llength $flops] flops."
    }
    set flops $walked
  } else {
    set placed {}
    foreach inst $flops {
      lassign [$inst getLocation] x y
      set band [expr {min($band_count - 1, int(($y - [$core yMin]) / $band_height))}]
      lappend placed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
    }
    set flops [lmap flop [lsort -integer -index 0 [lsort -integer -index 1 $placed]] { lindex $flop 2 }]
  }
  if {$main_domain eq ""} {
    set main_domain $domain
    foreach inst $flops { lappend ordered [list $domain $inst] }
  } else {
    foreach inst $flops { lappend inserts [list $domain $inst] }
  }
  puts "Scan stitch: [llength $flops] flops on $domain"
}
set splice [expr {[llength $ordered] / $chain_count / 2}]
set ordered [linsert $ordered $splice {*}$inserts]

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
  if {[lindex $members 0 0] ne $main_domain || [lindex $members end 0] ne $main_domain} {
    utl::error FLW 936 "Scan stitch: chain $chain starts or ends off $main_domain."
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
  # A buffer at scan_in too: the chain's first flop would otherwise sit on the port's net,
  # since the port's own buffer is removed with the old chain
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set in_buffer [odb::dbInst_create $block $port_buffer_master "scan_in_${pass}_buffer_$chain"]
  [$in_buffer findITerm A] connect [port_net "scan_in\[$chain\]"]
  set previous [odb::dbNet_create $block "scan_in_${pass}_net_$chain"]
  [$in_buffer findITerm Y] connect $previous
  set in_box [$in_port getBBox]
  $in_buffer setLocation [$in_box xMin] [$in_box yMin]
  $in_buffer setPlacementStatus PLACED
  set previous_domain [lindex $members 0 0]
  set previous_flop ""
  foreach member $members {
    lassign $member domain flop
    if {$domain ne $previous_domain} {
      set clock_net [[$previous_flop findITerm CLK] getNet]
      set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
      [$lockup findITerm D] connect $previous
      [$lockup findITerm CLK] connect $clock_net
      set lockup_net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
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

  # A buffer drives the port, so that the pin and its wire stay off the last flop's net.
  # Repair may take the first pass's buffer out and leave its net name on the flop's net,
  # so each pass names its own.
  set port_buffer [odb::dbInst_create $block $port_buffer_master "scan_out_${pass}_buffer_$chain"]
  [$port_buffer findITerm A] connect $previous
  set port_net [odb::dbNet_create $block "scan_out_${pass}_net_$chain"]
  [$port_buffer findITerm Y] connect $port_net
  $out_port connect $port_net
  $port_buffer setLocation {*}[$previous_flop getLocation]
  $port_buffer setPlacementStatus PLACED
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
