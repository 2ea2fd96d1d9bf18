# Hold buffers of a layout, the endpoints that they serve and the timing at those endpoints
# Run in OpenROAD, one mode a session:
#   HOLD_DEF=... HOLD_SPEF=... HOLD_SDC=... HOLD_LIB_DIR=... HOLD_OUT=dir openroad -exit -no_init scripts/hold_buffers.tcl
# or, to list the hold buffers of a stage database: HOLD_STAGE_DB=... HOLD_OUT=file

set_thread_count 2
set hold_pattern {^hold(_net)?[0-9]+$}

proc fail {message} {
  puts "FAIL hold_buffers: $message"
  exit 1
}

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
  return $::env($name)
}

proc need_file {name} {
  set path [need $name]
  if {![file readable $path]} { fail "$name: $path can't be read" }
  return $path
}

# Stage database: names only
if {[info exists ::env(HOLD_STAGE_DB)]} {
  read_db [need_file HOLD_STAGE_DB]
  set block [ord::get_db_block]
  if {$block eq "NULL" || [llength [$block getInsts]] == 0} { fail "$::env(HOLD_STAGE_DB) holds no instances" }
  set out [open [need HOLD_OUT] w]
  set count 0
  foreach inst [$block getInsts] {
    if {[regexp $hold_pattern [$inst getName]]} {
      puts $out "[$inst getName]\t[[$inst getMaster] getName]"
      incr count
    }
  }
  close $out
  puts "hold buffers in [file tail $::env(HOLD_STAGE_DB)]: $count"
  exit 0
}

set platform $::env(FLOW_HOME)/platforms/asap7
set def [need_file HOLD_DEF]
set spef [need_file HOLD_SPEF]
set sdc [need_file HOLD_SDC]
set lib_dir [need HOLD_LIB_DIR]
set out_dir [need HOLD_OUT]
file mkdir $out_dir
set macros {fakeram_256x64 fakeram7_256x32 fakeram7_128x64 fakeregfile_128x64}
suppress_message STA 1212

# One corner a session, FF unless HOLD_CORNER names another
set corner FF
if {[info exists ::env(HOLD_CORNER)]} { set corner $::env(HOLD_CORNER) }
foreach vt {LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    set lib $lib_dir/asap7sc7p5t_[format $group $vt $corner]
    if {![file readable $lib]} { fail "Liberty $lib can't be read" }
    read_liberty $lib
  }
}
foreach macro $macros { read_liberty $platform/lib/NLDM/$macro.lib }

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro $macros { read_lef $platform/lef/$macro.lef }
read_def $def
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} { fail "$def has no components" }
set units [$block getDefUnits]

set holds {}
foreach inst [$block getInsts] {
  if {[regexp $hold_pattern [$inst getName]]} { lappend holds $inst }
}
if {![llength $holds]} { fail "$def has no hold buffers" }

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef
report_worst_slack -min -digits 2

# Every hold buffer must be extracted
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "report_parasitic_annotation gave no count"
}
foreach line [split $annotation \n] {
  if {[regexp $hold_pattern [lindex [split [string trim $line] /] 0]]} {
    fail "[string trim $line] has no parasitics in $spef"
  }
}

# Cells that the traces pass through
proc passes {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc endpoint_kind {inst pin} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} { return macro }
  if {[string match ICG* $name]} { return clock_gate }
  if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $name]} {
    if {$pin eq "SI"} { return scan_in }
    return data
  }
  return ""
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  return $nets
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

# Forward through buffers and inverters, and through other logic (noted), to the timing endpoints.
# A cone is cut at 2000 nets so that a buffer on a wide select line can't run away.
proc trace_forward {net} {
  set endpoints {}
  set through_logic 0
  set seen {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    if {[dict size $seen] > 2000} { return [list $endpoints $through_logic 1] }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend endpoints "port:[$bterm getName]" output_port }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set kind [endpoint_kind $inst $pin]
      if {$kind ne ""} {
        lappend endpoints "[$inst getName]/$pin" $kind
      } elseif {[passes $inst]} {
        lappend queue {*}[output_nets $inst]
      } else {
        set through_logic 1
        lappend queue {*}[output_nets $inst]
      }
    }
  }
  return [list $endpoints $through_logic 0]
}

# Backward through buffers and inverters to the driver: a port or a cell pin
proc trace_back {net} {
  for {set hops 0} {$hops < 200} {incr hops} {
    if {$net eq "NULL"} { return [list none {}] }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return [list none {}] }
    set inst [$driver getInst]
    if {![passes $inst]} { return [list cell "[$inst getName]/[[$driver getMTerm] getName]"] }
    set net [input_net $inst]
  }
  fail "no driver found within 200 buffers of [$net getName]"
}

# Clock leaf and clock gate of a register
proc clock_leaf {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return [list - -] }
  set net [$iterm getNet]
  set leaf -
  set gate -
  for {set hops 0} {$hops < 100} {incr hops} {
    set driver ""
    foreach term [$net getITerms] { if {[$term isOutputSignal]} { set driver $term } }
    if {$driver eq ""} {
      if {[llength [$net getBTerms]]} { set gate port:[[lindex [$net getBTerms] 0] getName] }
      break
    }
    set source [$driver getInst]
    if {$leaf eq "-"} { set leaf [$source getName] }
    if {[string match ICG* [[$source getMaster] getName]]} {
      set gate [$source getName]
      break
    }
    set net [[$source findITerm A] getNet]
    if {$net eq "NULL"} break
  }
  return [list $leaf $gate]
}

proc ps {value} {
  if {$value eq ""} { return NA }
  format %.2f $value
}

# Path ends give seconds
proc seconds {value} {
  format %.2f [expr {$value * 1e12}]
}

proc rise_delay {from to} {
  set early [get_property [get_pins $from] arrival_min_rise]
  set late [get_property [get_pins $to] arrival_min_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} { return "" }
  if {abs($early) > 1e6 || abs($late) > 1e6} { return "" }
  expr {$late - $early}
}

proc arrival_mid {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} { return NA }
  if {abs($early) > 1e6 || abs($late) > 1e6} { return NA }
  format %.2f [expr {($early + $late) / 2.0}]
}

# Buffers, their nets and endpoints
set endpoint_kinds {}
set buffers [open $out_dir/buffers.tsv w]
puts $buffers "buffer\tmaster\tarea_um2\tx_um\ty_um\tin_net\tout_net\tout_fanout\thpwl_um\tdelay_ps\tstart_kind\tstart\tthrough_logic\tcut\tendpoints"
foreach inst $holds {
  set name [$inst getName]
  set master [$inst getMaster]
  set in_net [input_net $inst]
  set out_net [lindex [output_nets $inst] 0]
  if {$in_net eq "NULL" || $out_net eq ""} { fail "$name is not connected" }
  set box [$out_net getTermBBox]
  set hpwl [expr {double([$box dx] + [$box dy]) / $units}]
  lassign [$inst getLocation] x y
  lassign [trace_back $in_net] start_kind start
  lassign [trace_forward $out_net] endpoints through_logic cut
  set pins {}
  foreach {pin kind} $endpoints {
    dict set endpoint_kinds $pin $kind
    lappend pins $pin
  }
  set fanout [expr {[llength [$out_net getITerms]] + [llength [$out_net getBTerms]] - 1}]
  set delay [rise_delay $name/A $name/Y]
  puts $buffers [join [list $name [$master getName] [format %.4f [expr {double([$master getArea]) / $units / $units}]] \
    [format %.3f [expr {double($x) / $units}]] [format %.3f [expr {double($y) / $units}]] \
    [$in_net getName] [$out_net getName] $fanout [format %.3f $hpwl] [ps $delay] $start_kind \
    [expr {$start eq "" ? "-" : $start}] $through_logic $cut [expr {[llength $pins] ? [join $pins ,] : "-"}]] \t]
}
close $buffers
puts "hold buffers: [llength $holds], endpoints served: [dict size $endpoint_kinds]"

# Mean clock arrival at the registers of each clock, midway between early and late as the port
# budgets take it. Macros and clock gates are no sinks of the tree.
set clocks [open $out_dir/clocks.tsv w]
puts $clocks "clock\tregisters\tmean_ps"
foreach clock [all_clocks] {
  set sum 0.0
  set count 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [$pin instance]
    if {[get_property $inst is_macro] || [string match ICG* [get_property $inst ref_name]]} continue
    set mid [arrival_mid $pin]
    if {$mid eq "NA"} continue
    set sum [expr {$sum + $mid}]
    incr count
  }
  if {!$count} { fail "clock [get_name $clock] reaches no register" }
  puts $clocks "[get_name $clock]\t$count\t[format %.2f [expr {$sum / $count}]]"
}
close $clocks

# Worst hold path into each endpoint
set timing [open $out_dir/endpoints.tsv w]
puts $timing "endpoint\tkind\tclock\tslack_ps\tarrival_ps\trequired_ps\tlaunch_ps\tcapture_ps\tcapture_mid_ps\tlaunch_mid_ps\tstartpoint\thold_delay_ps\tholds_on_path\tleaf\tgate\tneighbour\tneighbour_mid_ps\tneighbour_leaf\tneighbour_gate"
set unconstrained 0
dict for {endpoint kind} $endpoint_kinds {
  set row [list $endpoint $kind]
  if {[string match port:* $endpoint]} {
    set pin [get_ports [string range $endpoint 5 end]]
    set inst ""
  } else {
    set pin [get_pins $endpoint]
    set inst [$block findInst [file dirname $endpoint]]
  }
  # A path end is freed by the next timing query, so its figures are taken first
  set path_end [lindex [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1] 0]
  set constrained [expr {$path_end ne "" && ![$path_end is_unconstrained]}]
  if {$constrained} {
    set clock [$path_end target_clk]
    set figures [list [seconds [$path_end slack]] [seconds [$path_end data_arrival_time]] \
      [seconds [$path_end data_required_time]] [seconds [$path_end source_clk_latency]] \
      [seconds [$path_end target_clk_delay]]]
    set pins [lmap point [[$path_end path] pins] { get_full_name $point }]
    set figures [linsert $figures 0 [expr {$clock eq "NULL" ? "-" : [get_name $clock]}]]

    # With propagated clocks the path runs back to the clock port, so the launch is the
    # first clock pin seen from the endpoint, and its early arrival replaces the source latency.
    set start [lindex $pins end]
    foreach point $pins {
      if {[regexp {/(CLK|clk|rclk|wclk)$} $point]} {
        set start $point
        break
      }
    }
    if {[string first / $start] >= 0} {
      set early [get_property [get_pins [string map {[ \\[ ] \\]} $start]] arrival_min_rise]
      lset figures 4 [expr {[string is double -strict $early] && abs($early) < 1e6 ? [format %.2f $early] : "NA"}]
    } else {
      lset figures 4 NA
    }
  }
  if {!$constrained} {
    lappend row - NA NA NA NA NA
    incr unconstrained
  } else {
    lappend row {*}$figures
    set on_path {}
    set hold_delay 0.0
    foreach point $pins {
      set owner [file dirname $point]
      if {[regexp $hold_pattern $owner] && [string match */Y $point]} {
        lappend on_path $owner
        set delay [rise_delay $owner/A $owner/Y]
        if {$delay ne ""} { set hold_delay [expr {$hold_delay + $delay}] }
      }
    }
  }
  if {$inst ne "" && [$inst findITerm CLK] ne "NULL"} {
    lappend row [arrival_mid [get_pins [$inst getName]/CLK]]
  } else {
    lappend row NA
  }
  if {$constrained && [string first / $start] >= 0} {
    lappend row [arrival_mid [get_pins [string map {[ \\[ ] \\]} $start]]]
  } else {
    lappend row NA
  }
  if {$constrained} {
    lappend row $start [ps $hold_delay] [expr {[llength $on_path] ? [join $on_path ,] : "-"}]
  } else {
    lappend row - NA -
  }
  if {$inst ne ""} { lappend row {*}[clock_leaf $inst] } else { lappend row - - }

  # Scan neighbour: the register that drives SI
  set neighbour -
  if {$kind eq "scan_in"} {
    lassign [trace_back [[$inst findITerm SI] getNet]] source_kind source
    if {$source_kind eq "cell"} {
      set candidate [$block findInst [file dirname $source]]
      if {[$candidate findITerm CLK] ne "NULL"} { set neighbour $candidate }
    }
  }
  if {$neighbour ne "-"} {
    lappend row [$neighbour getName] [arrival_mid [get_pins [$neighbour getName]/CLK]] {*}[clock_leaf $neighbour]
  } else {
    lappend row - NA - -
  }
  puts $timing [join $row \t]
}
close $timing
puts "endpoints without a hold check in this mode: $unconstrained"
puts "hold_buffers: done"
