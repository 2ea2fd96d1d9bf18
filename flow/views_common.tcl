# Procedures shared by the view scripts

# Header of a hand-off view, in the comment of its format
proc view_header {path text} {
  switch -glob -- $path {
    *.lib   { return "/* $text */" }
    *.spef  -
    *.v     { return "// $text" }
    default { return "# $text" }
  }
}

# Moves the file written at raw to path, behind a header that names its generator
proc finish_view {raw path text} {
  set output [open $path w]
  puts $output [view_header $path $text]
  set input [open $raw r]
  fconfigure $input -translation binary
  fconfigure $output -translation binary
  fcopy $input $output
  close $input
  close $output
  file delete $raw
}

# Reads one corner's Liberty (SS, TT or FF) for the cells and macros that the block uses,
# into the named session corner if there is one
proc read_corner_liberty {block corner {session_corner ""}} {
  set vts {}
  set macros {}
  foreach master [lsort -unique [lmap inst [$block getInsts] { $inst getMaster }]] {
    set name [$master getName]
    if {[$master isBlock]} {
      lappend macros $name
    } elseif {[regexp {_ASAP7_75t_(L|SL|R|SRAM)$} $name -> flavor]} {
      lappend vts [dict get {L LVT SL SLVT R RVT SRAM SRAM} $flavor]
    } else {
      error "views: $name is neither a macro nor a cell of the kit"
    }
  }
  set vts [lsort -unique $vts]
  puts "views: $corner Liberty for [join $vts {, }] and [join $macros {, }]"

  set options [expr {$session_corner eq "" ? {} : [list -corner $session_corner]}]
  foreach vt $vts {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set found [glob -nocomplain -directory $::env(VIEWS_LIB_DIR) asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
      if {[llength $found] != 1} {
        error "views: [llength $found] Liberty files of $group $vt $corner in $::env(VIEWS_LIB_DIR), expected one"
      }
      read_liberty {*}$options [lindex $found 0]
    }
  }
  foreach macro $macros {
    read_liberty {*}$options [file join $::env(VIEWS_MACRO_LIB_DIR) $macro.lib]
  }

  # Every cell that takes part in timing has a view
  set missing {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    if {[get_lib_cells -quiet */[$master getName]] eq ""} {
      lappend missing [$master getName]
    }
  }
  if {[llength $missing]} {
    error "views: no Liberty cell at $corner for [join [lsort -unique $missing] {, }]"
  }
}
