# Setup and hold of a routed layout with its extracted parasitics at a changed clk period

if {[catch {

# Inputs
foreach name {TIMING_SPEF TIMING_LIBS TIMING_SDC TIMING_MODE TIMING_PERIOD TIMING_OUT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { error "$name is not set" }
}
set layout_files {}
if {[info exists ::env(TIMING_ODB)] && $::env(TIMING_ODB) ne ""} {
  set odb_file $::env(TIMING_ODB)
  lappend layout_files $odb_file
} elseif {[info exists ::env(TIMING_DEF)] && $::env(TIMING_DEF) ne ""} {
  set def_file $::env(TIMING_DEF)
  if {![info exists ::env(TIMING_LEFS)] || [llength $::env(TIMING_LEFS)] == 0} { error "TIMING_DEF needs TIMING_LEFS" }
  set lef_files $::env(TIMING_LEFS)
  set layout_files [concat $lef_files [list $def_file]]
} else {
  error "neither TIMING_ODB nor TIMING_DEF is set"
}
set spef_file $::env(TIMING_SPEF)
set lib_files $::env(TIMING_LIBS)
set sdc_file $::env(TIMING_SDC)
set mode $::env(TIMING_MODE)
set period $::env(TIMING_PERIOD)
set out $::env(TIMING_OUT)
foreach file [concat $layout_files $lib_files [list $spef_file $sdc_file]] {
  if {![file isfile $file] || ![file readable $file]} { error "cannot read $file" }
}
if {$mode ni {func shift}} { error "TIMING_MODE is $mode, not func or shift" }
if {![string is double -strict $period] || $period <= 0} { error "TIMING_PERIOD is $period, not a period in ps" }
set threads 2
if {[info exists ::env(TIMING_THREADS)]} { set threads $::env(TIMING_THREADS) }
set_thread_count $threads
file mkdir $out

# Libraries and layout
suppress_message STA 1212
foreach file $lib_files { read_liberty $file }
if {[info exists odb_file]} {
  read_db $odb_file
} else {
  foreach file $lef_files { read_lef $file }
  read_def $def_file
}
set block [ord::get_db_block]

# Constraints with the period alone changed
# Scan shift runs on its own clock, so its constraints are read as they are.
set channel [open $sdc_file]
set constraints [read $channel]
close $channel
set period_lines [regexp -all -line {^set clk_period \S+$} $constraints]
if {$mode eq "func"} {
  if {$period_lines != 1} { error "$sdc_file sets clk_period on $period_lines lines, not one" }
  regsub -line {^set clk_period \S+$} $constraints "set clk_period $period" constraints
  set applied $period
} else {
  if {$period_lines != 0} { error "$sdc_file of mode $mode sets clk_period" }
  set applied none
}
set sdc_copy [file join $out constraints.sdc]
set channel [open $sdc_copy w]
puts -nonewline $channel $constraints
close $channel

# The constraints place the port budgets at the mean clock arrival, which they measure on
# the timer's arrivals, so the parasitics are read first.
read_spef $spef_file
set ::clock_tree_built 1
# The flow's own setting would free scan_en and add its multicycle paths.
unset -nocomplain ::env(FLOW_SCAN_FREE)
source $sdc_copy
foreach clock [all_clocks] {
  if {![$clock is_virtual] && ![$clock is_propagated]} { error "clock [get_name $clock] is not propagated" }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Parasitic annotation
# A driver may go unannotated only where its net has no routed wire (a tie or an unloaded pin).
set annotation_file [file join $out annotation.rpt]
report_parasitic_annotation -report_unannotated > $annotation_file
set channel [open $annotation_file]
set annotation [read $channel]
close $channel
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "cannot read $annotation_file"
}
set routed_unannotated {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set net NULL
  set cut [string last / $name]
  if {$cut > 0 && [set inst [$block findInst [string range $name 0 $cut-1]]] ne "NULL"} {
    set term [$inst findITerm [string range $name $cut+1 end]]
    if {$term ne "NULL"} { set net [$term getNet] }
  } elseif {[set port [$block findBTerm $name]] ne "NULL"} {
    set net [$port getNet]
  } else {
    error "unparsed line in $annotation_file: $line"
  }
  if {$net ne "NULL" && [$net getWire] ne "NULL"} { lappend routed_unannotated $name }
}
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL" && [$net getSigType] ni {POWER GROUND}} { incr routed }
}
if {$routed == 0} { error "the layout has no routed signal net" }
if {[llength $routed_unannotated]} {
  error "[llength $routed_unannotated] routed drivers lack parasitics from $spef_file, first [lindex $routed_unannotated 0]"
}
puts "Parasitics: $unannotated unannotated and $partial partially annotated drivers, none on a routed net"

# Path ends with their group, CRPR and clock paths
# The timer's path objects carry exact times but not the path group or the CRPR credit, which
# only its JSON report gives. Both searches take the same options, so their ends come in the
# same order, and each pair is checked by its endpoint.
proc json_text {value} {
  set value [string trimright $value ,]
  if {[string index $value 0] eq "\""} { return [string map {\\\" \" \\\\ \\} [string range $value 1 end-1]] }
  return $value
}

proc report_ends {side file args} {
  report_checks -path_delay $side -endpoint_path_count 1 {*}$args -format json > $file
  set channel [open $file]
  set checks {}
  set check {}
  set section ""
  set inside 0
  set last ""
  while {[gets $channel line] >= 0} {
    set last $line
    if {!$inside && $line in {"\{\"checks\": \[" "\]" "\}"}} continue
    if {$line eq "\{"} { set check {}; set inside 1; continue }
    if {$inside && $line in {"\}," "\}"}} { lappend checks $check; set inside 0; continue }
    if {[string equal -length 6 $line "      "]} {
      if {[string equal -length 13 $line {      "pin": }]} {
        dict lappend check $section [json_text [string range $line 13 end]]
      } elseif {[string equal -length 17 $line {      "arrival": }]} {
        dict lappend check ${section}_arrival [json_text [string range $line 17 end]]
      }
      continue
    }
    if {[regexp {^    \{$|^    \},?$} $line]} continue
    if {[regexp {^  "(\w+)": \[$} $line -> section]} { dict set check $section {}; continue }
    if {[regexp {^  \],?$} $line]} { set section ""; continue }
    if {[regexp {^  "(\w+)": (.*)$} $line -> key value]} { dict set check $key [json_text $value]; continue }
    close $channel
    error "unparsed line in $file: $line"
  }
  close $channel
  if {$last ne "\}" || $inside} { error "$file ends early" }
  set ends [sta::find_timing_paths -path_delay $side -endpoint_path_count 1 {*}$args]
  if {[llength $ends] != [llength $checks]} { error "$file has [llength $checks] paths, the search [llength $ends]" }
  set pairs {}
  foreach end $ends check $checks {
    if {[get_full_name [$end pin]] ne [dict get $check endpoint]} {
      error "$file lists [dict get $check endpoint] where the search has [get_full_name [$end pin]]"
    }
    lappend pairs $end $check
  }
  return $pairs
}

proc ps {seconds} { format %.2f [expr {$seconds * 1e12}] }

proc fanout {pin} {
  global block fanouts
  set net [$pin net]
  if {$net eq "NULL"} {
    set port [$block findBTerm [get_full_name $pin]]
    if {$port eq "NULL" || [set db_net [$port getNet]] eq "NULL"} { return [list 0 ""] }
  } else {
    set db_net [sta::sta_to_db_net $net]
  }
  set name [$db_net getName]
  if {![info exists fanouts($name)]} {
    set fanouts($name) [expr {[llength [$db_net getITerms]] + [llength [$db_net getBTerms]] - 1}]
  }
  return [list $fanouts($name) $name]
}

proc is_macro {instance} {
  global macro_cells
  set cell [get_name [$instance cell]]
  if {![info exists macro_cells($cell)]} { set macro_cells($cell) [[[sta::sta_to_db_inst $instance] getMaster] isBlock] }
  return $macro_cells($cell)
}

set columns {endpoint slack group type startpoint launch_clock capture_clock launch_latency capture_latency
  crpr start_arrival data_arrival required margin sta_clk_skew cell_delay wire_delay macro_delay
  hold_buffer_delay hold_buffers cells max_fanout max_fanout_net common_point common_latency}

proc write_end {channel end check} {
  global columns
  set points [get_property $end points]
  set start [[lindex $points 0] pin]
  set start_instance [expr {[$start is_top_level_port] ? "" : [$start instance]}]
  set row [dict create endpoint [dict get $check endpoint] slack [ps [$end slack]] \
    group [dict get $check path_group] type [dict get $check type] startpoint [dict get $check startpoint] \
    launch_clock [dict get $check source_clock] capture_clock [dict get $check target_clock] \
    crpr [format %.2f [expr {[dict get $check crpr] * 1e12}]] \
    start_arrival [ps [[lindex $points 0] arrival]] data_arrival [ps [$end data_arrival_time]] \
    required [ps [$end data_required_time]] margin [ps [$end margin]] sta_clk_skew [ps [$end clk_skew]]]

  # Clock insertion at the two registers
  # The JSON report gives the launch clock path, to four digits, and the search's points begin
  # at the register's output, so its clock to output is the difference of the two.
  dict set row launch_latency ""
  set launch_arc 0.0
  if {$start_instance ne "" && [dict exists $check source_clock_path]} {
    set clock_arrivals [dict get $check source_clock_path_arrival]
    set launch_latency [expr {[lindex $clock_arrivals end] - [lindex $clock_arrivals 0]}]
    dict set row launch_latency [ps $launch_latency]
    set launch_arc [expr {[[lindex $points 0] arrival] - [lindex $clock_arrivals end]}]
  }
  dict set row capture_latency ""
  if {[dict exists $check target_clock_path]} { dict set row capture_latency [ps [$end target_clk_delay]] }

  # Last pin that the launch and capture clock paths share, and its launch arrival
  dict set row common_point ""
  dict set row common_latency ""
  if {[dict exists $check source_clock_path] && [dict exists $check target_clock_path]} {
    set capture_pins {}
    foreach pin [dict get $check target_clock_path] { dict set capture_pins $pin 1 }
    foreach pin [dict get $check source_clock_path] arrival [dict get $check source_clock_path_arrival] {
      if {[dict exists $capture_pins $pin]} {
        dict set row common_point $pin
        dict set row common_latency [ps [expr {$arrival - [lindex [dict get $check source_clock_path_arrival] 0]}]]
      }
    }
  }

  # Make-up of the data path
  set cell_delay 0.0
  set wire_delay 0.0
  set macro_delay 0.0
  if {$start_instance ne "" && [is_macro $start_instance]} {
    set macro_delay $launch_arc
  } else {
    set cell_delay $launch_arc
  }
  set hold_delay 0.0
  set hold_count 0
  set cells 0
  set widest 0
  set widest_net ""
  set previous ""
  foreach point $points {
    set pin [$point pin]
    set arrival [$point arrival]
    set instance [expr {[$pin is_top_level_port] ? "" : [$pin instance]}]
    if {$previous ne ""} {
      lassign $previous previous_pin previous_instance previous_arrival
      set delay [expr {$arrival - $previous_arrival}]
      if {$instance ne "" && $instance eq $previous_instance} {
        if {[is_macro $instance]} {
          set macro_delay [expr {$macro_delay + $delay}]
        } else {
          set cell_delay [expr {$cell_delay + $delay}]
        }
        if {$instance ne $start_instance} {
          incr cells
          if {[string match hold* [get_full_name $instance]]} {
            set hold_delay [expr {$hold_delay + $delay}]
            incr hold_count
          }
        }
      } else {
        set wire_delay [expr {$wire_delay + $delay}]
        lassign [fanout $previous_pin] count net
        if {$count > $widest} { set widest $count; set widest_net $net }
      }
    }
    set previous [list $pin $instance $arrival]
  }
  dict set row cell_delay [ps $cell_delay]
  dict set row wire_delay [ps $wire_delay]
  dict set row macro_delay [ps $macro_delay]
  dict set row hold_buffer_delay [ps $hold_delay]
  dict set row hold_buffers $hold_count
  dict set row cells $cells
  dict set row max_fanout $widest
  dict set row max_fanout_net $widest_net
  puts $channel [join [lmap column $columns { dict get $row $column }] \t]
}

# Worst slack per path group, and every failing endpoint
set summary [open [file join $out summary.tsv] w]
puts $summary [join {side group worst_slack tns failing_endpoints} \t]
set no_paths 1
foreach {side word} {max setup min hold} {
  set worst {}
  foreach {end check} [report_ends $side [file join $out ${word}_worst.json] -group_path_count 1] {
    dict set worst [dict get $check path_group] [$end slack]
    set no_paths 0
  }

  set channel [open [file join $out ${word}_failing.tsv] w]
  puts $channel [join $columns \t]
  set tns {}
  set failing {}
  foreach {end check} [report_ends $side [file join $out ${word}_failing.json] -group_path_count 100000000 -slack_max 0] {
    if {[$end slack] >= 0} continue
    set group [dict get $check path_group]
    dict incr failing $group
    dict set tns $group [expr {([dict exists $tns $group] ? [dict get $tns $group] : 0) + [$end slack]}]
    write_end $channel $end $check
  }
  close $channel

  set total 0.0
  set count 0
  dict for {group slack} $worst {
    set group_tns [expr {[dict exists $tns $group] ? [dict get $tns $group] : 0.0}]
    set group_count [expr {[dict exists $failing $group] ? [dict get $failing $group] : 0}]
    if {$slack < 0 && $group_count == 0} { error "$word group $group has a worst slack of [ps $slack] ps but no failing endpoint was listed" }
    puts $summary [join [list $word $group [ps $slack] [ps $group_tns] $group_count] \t]
    set total [expr {$total + $group_tns}]
    incr count $group_count
  }
  set overall [sta::worst_slack_cmd $side]
  puts $summary [join [list $word all [ps $overall] [ps $total] $count] \t]
  puts [format "%-5s worst %8s ps  TNS %10s ps  failing endpoints %d" $word [ps $overall] [ps $total] $count]
  foreach group [dict keys $worst] {
    puts [format "      %-22s worst %8s ps" $group [ps [dict get $worst $group]]]
  }
}
close $summary
if {$no_paths} { error "the timer found no constrained path" }
puts "Mode $mode, clk period $applied, parasitics $spef_file"

} message]} {
  puts "Error: $message"
  exit 1
}
