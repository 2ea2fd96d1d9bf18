# Writes the layout LAYOUT_DEF, read over the LEF files LAYOUT_LEFS, as the Verilog netlist LAYOUT_NETLIST
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
write_verilog $::env(LAYOUT_NETLIST)
