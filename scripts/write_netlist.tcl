# Writes the database FLOW_DB as the Verilog netlist FLOW_NETLIST
read_db $::env(FLOW_DB)
write_verilog $::env(FLOW_NETLIST)
