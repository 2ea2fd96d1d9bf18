# Clock wire values for timing estimates after the tree
#
# The tree's trunks are routed mostly on M6 and M7 with vias down to the cells, and their
# extracted R and C per um of Steiner length average these values on release 1.2's layout
# (per direction, vias included). The tree builder itself prices trunks by the layers they
# will be routed on, and the leaf nets are estimated with the signal values.
set_wire_rc -clock -h_resistance 0.0198 -h_capacitance 0.206 -v_resistance 0.0198 -v_capacitance 0.152
