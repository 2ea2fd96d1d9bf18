# Liberty view of the block at one corner in one mode

source [file join [file dirname [info script]] views_common.tcl]
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set mode_name "[dict get {func functional shift {scan shift}} $mode] mode"
if {$::env(VIEWS_FREE) ne ""} {
  append mode_name " with [join $::env(VIEWS_FREE) {, }] left free"
}
set origin "$::env(VIEWS_VARIANT) database [file tail $::env(VIEWS_DB)]"

read_db $::env(VIEWS_DB)
set block [ord::get_db_block]

# This corner's Liberty only
# With a second corner in the session the fast view got the slow clock-to-output.
read_corner_liberty $block $corner
read_spef $::env(VIEWS_SPEF)

# Constraints of the mode without the input drivers
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
report_clock_latency -digits 1

set library [file rootname [file tail $::env(VIEWS_LIB)]]
write_timing_model -library_name $library -cell_name [$block getName] $::env(VIEWS_LIB).raw
set input [open $::env(VIEWS_LIB).raw r]
set text [read $input]
close $input
foreach {attribute unit} {time_unit {"1ps"} leakage_power_unit 1pW} {
  if {![regexp "\\m$attribute : $unit;" $text]} {
    error "views: the model was not written with $attribute $unit"
  }
}

# Footprint and leakage
# The model writer gives the area of the cells and macros. The top places the block by its
# outline, so the view takes the die area instead.
set die [$block getDieArea]
set units [$block getDefUnits]
set area [format %.4f [expr {double([$die dx]) * [$die dy] / $units / $units}]]
report_power
set leakage [format %.1f [expr {[lindex [sta::design_power [sta::cmd_corner]] 2] * 1e12}]]
puts "views: area $area um2, leakage $leakage pW at $corner"
if {![regsub {(\n\s*cell \("[^"]+"\) \{\n(\s*))area : [0-9.]+;} $text \
        "\\1area : $area;\n\\2cell_leakage_power : $leakage;" text]} {
  error "views: no cell area in the model"
}

# Reset budgets
# Each reset enters its synchronizers under a maximum delay that ignores clock latency. The
# model writer leaves that bound out and gives the reset an ordinary setup arc to each
# capturing clock. The arcs are replaced by one setup arc on the clock that launches the
# reset, worth that clock's period less the slack at zero input delay, so that a top which
# times the pin against the next edge of that clock checks the block's own bound.
proc group_end {text open} {
  set depth 0
  set index $open
  while {[regexp -indices -start $index {[{}]} $text match]} {
    set index [lindex $match 0]
    if {[string index $text $index] eq "\{"} {
      incr depth
    } elseif {[incr depth -1] == 0} {
      return $index
    }
    incr index
  }
  error "views: a group of the model is not closed"
}

# The new attribute is defined beside the model's own definitions, or after its
# library_features line where the model defines none
if {![regsub {(\n\s*)(define \([^;]*\);)} $text \
        "\\1\\2\\1define (reset_max_delay, pin, float);" text]
    && ![regsub {(\n\s*)(library_features\([^;]*\);)} $text \
        "\\1\\2\\1define (reset_max_delay, pin, float);" text]} {
  error "views: no attribute definitions and no library_features line in the model"
}
foreach reset $::env(VIEWS_RESETS) {
  lassign [split $reset :] port clock
  set period [expr {[get_property [get_clocks $clock] period]}]
  set pin_start [string first "pin(\"$port\") \{" $text]
  if {$pin_start < 0} {
    error "views: no pin $port in the model"
  }
  set pin_open [expr {$pin_start + [string length "pin(\"$port\") "]}]
  set pin_close [group_end $text $pin_open]
  set body [string range $text [expr {$pin_open + 1}] [expr {$pin_close - 1}]]
  if {![regexp "related_pin : \"$clock\";\\s*timing_type : setup_rising;\\s*rise_constraint\\((\\w+)\\)" \
          $body -> template]} {
    error "views: the model has no setup arc of $port to $clock"
  }
  set pattern {lu_table_template\(%s\) \{[^\}]*index_1\("([^"]*)"\);\s*index_2\("([^"]*)"\)}
  if {![regexp [format $pattern $template] $text -> clock_slews data_slews]} {
    error "views: no template $template of two slews in the model"
  }

  # Worst path from the port at each transition and slew, the port's input delay set to zero
  set_input_delay 0 -clock $clock [get_ports $port]
  set bound ""
  foreach edge {rise fall} {
    set row {}
    foreach slew [split $data_slews ,] {
      set_input_transition $slew [get_ports $port]
      set worst ""
      foreach path_end [find_timing_paths -${edge}_from [get_ports $port] -path_delay max \
                          -group_path_count 100 -endpoint_path_count 1] {
        if {![$path_end is_path_delay]} {
          error "views: $port reaches [get_full_name [[$path_end path] pin]] without a maximum delay"
        }
        set slack [expr {[$path_end slack] * 1e12}]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
        set bound [format %.2f [expr {([$path_end data_required_time] + [$path_end margin]) * 1e12}]]
      }
      if {$worst eq ""} {
        error "views: no timed path from $port"
      }
      lappend row [format %.2f [expr {$period - $worst}]]
    }
    set rows [lrepeat [llength [split $clock_slews ,]] "\"[join $row ,]\""]
    set values($edge) " values([join $rows ",\\\n "]);"
  }
  puts "views: $port bound $bound ps from $clock, setup rise $values(rise)"

  set arc "      reset_max_delay : $bound;\n      timing() \{\n        related_pin : \"$clock\";\n"
  append arc "        timing_type : setup_rising;\n"
  foreach edge {rise fall} {
    append arc "        ${edge}_constraint($template) \{\n$values($edge)\n        \}\n"
  }
  append arc "      \}\n"
  while {[regexp -indices {\n\s*timing\(\) \{} $body match]} {
    set body [string replace $body [lindex $match 0] [group_end $body [lindex $match 1]]]
  }
  set body "[string trimright $body]\n$arc    "
  set text [string replace $text [expr {$pin_open + 1}] [expr {$pin_close - 1}] $body]
}

set output [open $::env(VIEWS_LIB).raw w]
puts -nonewline $output $text
close $output
finish_view $::env(VIEWS_LIB).raw $::env(VIEWS_LIB) \
  "Generated by flow/views_timing.tcl from the $origin at $corner, $mode_name; do not edit"
