# Scan flops in place of the plain flops
#
# Each DFFHQN or DFFLQN becomes the SDFH or SDFL of the same drive and threshold, under
# its own name, so that register names still match the RTL. SE goes to scan_en, SI stays
# open until the chains are stitched after the first global placement.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  set scan_port [$block findBTerm scan_en]
  if {$scan_port eq "NULL"} {
    utl::error FLW 910 "Scan swap: the design has no port scan_en."
  }
  set scan_enable [$scan_port getNet]
}

set swapped 0
set left {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(.*)$} $name -> edge drive vt]} {
    if {[regexp {^DFF|^DHL|^DLL} $name]} { lappend left "[$inst getName] ($name)" }
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    utl::error FLW 911 "Scan swap: no scan twin for $name."
  }

  set inst_name [$inst getName]
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $inst_name]
  foreach pin {D CLK QN} {
    set net [dict get $nets $pin]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  $scan_flop setLocation {*}$location
  if {$status ne "NONE"} { $scan_flop setPlacementStatus $status }
  incr swapped
}

if {[llength $left]} {
  utl::error FLW 912 "Scan swap: [llength $left] sequential cells have no scan twin, such as [lrange $left 0 4]."
}
puts "Scan swap: $swapped flops now scan flops"
