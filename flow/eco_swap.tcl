# ECO step 1: every banned cell to an allowed cell of the same function

source [file join [file dirname [info script]] eco_load.tcl]
set keys $::env(ECO_KEYS)
file delete $keys

# Start of the ECO
eco_write_cells $::env(ECO_START_CELLS)
eco_key_value $keys wire_length_before [format %.1f [eco_wire_length]]

# Frozen layout on the updated kit
eco_extract $::env(ECO_SPEF)
eco_slacks before $keys
eco_paths $::env(ECO_REPORTS)/eco_1_before.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(ECO_REPORTS)/eco_1_before_limits.rpt

# Census
set banned [eco_banned_masters]
set found [eco_banned_instances $banned]
eco_key_value $keys banned_before [llength $found]
set census [dict create]
foreach inst $found { dict incr census [[$inst getMaster] getName] }
puts "ECO banned cells in the frozen layout: [llength $found]"
dict for {master count} $census { puts "ECO   $count $master" }

# Allowed twins
# SLVT flops become their LVT twins, weak inverters INVx1 and the xp67 delay buffers BUFx2, all
# in their own flavour. AOI333 and OAI333 have no allowed cell of their own in any flavour,
# so each becomes AO333 or OA333 with an INVx1 behind it.
proc twin_of {master} {
  if {[regexp {^((DFF|SDF)\S+_ASAP7_75t_)SL$} $master -> stem]} { return [list ${stem}L ""] }
  if {[regexp {^INVxp(33|67)_ASAP7_75t_(\S+)$} $master -> - vt]} { return [list INVx1_ASAP7_75t_$vt ""] }
  if {[regexp {^HB[1-4]xp67_ASAP7_75t_(\S+)$} $master -> vt]} { return [list BUFx2_ASAP7_75t_$vt ""] }
  if {[regexp {^(AO|OA)I333xp33_ASAP7_75t_(\S+)$} $master -> kind vt]} {
    return [list ${kind}333x1_ASAP7_75t_$vt INVx1_ASAP7_75t_$vt]
  }
  return ""
}

proc swap_master {inst name} {
  if {![$inst swapMaster [[ord::get_db] findMaster $name]]} {
    error "ECO: [$inst getName] does not take $name"
  }
}

set swapped 0
set inverters 0
if {[llength $found]} {
  set start [eco_cells]
  remove_fillers
  global_route -start_incremental
}
foreach inst $found {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  lassign [twin_of $master] twin inverter
  if {$twin eq "" || [dict exists $banned $twin] || ($inverter ne "" && [dict exists $banned $inverter])} {
    error "ECO: no allowed twin for $name ($master)"
  }
  if {$inverter ne ""} {
    set output [$inst findITerm Y]
    set load_net [$output getNet]
    set inner_net [odb::dbNet_create $eco_block "eco_kit_net_$inverters"]
    set cell [odb::dbInst_create $eco_block [[ord::get_db] findMaster $inverter] "eco_kit_inv_$inverters"]
    $output disconnect
    swap_master $inst $twin
    $output connect $inner_net
    [$cell findITerm A] connect $inner_net
    [$cell findITerm Y] connect $load_net
    $cell setLocation {*}[$inst getLocation]
    $cell setPlacementStatus PLACED
    incr inverters
  } else {
    swap_master $inst $twin
  }
  incr swapped
}

# Swapped cells are placed, wired and routed again within this step
if {$swapped} {
  global_connect
  eco_legalize $start
  eco_destroy_wires [eco_changes $start]
  global_route -end_incremental
  eco_key_value $keys route_violations_swap [eco_detailed_route $::env(ECO_REPORTS)/eco_1_route_drc.rpt]
  eco_fill
  eco_extract $::env(ECO_SPEF)
}

set left [llength [eco_banned_instances $banned]]
eco_key_value $keys banned_after_swap $left
eco_key_value $keys banned_swapped $swapped
puts "ECO banned cells swapped: $swapped, with $inverters inverters added; left: $left"
if {$left} {
  error "ECO: $left banned cells remain"
}

eco_slacks swapped $keys
write_db $::env(ECO_OUT_DB)
