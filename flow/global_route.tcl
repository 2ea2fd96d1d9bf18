# Before global routing

# Layer capacities
# The detailed router needs its reserve for pin access, on M3 and M5 over the cells
# and on M4 at the macro pins. The horizontal layers carry the hit and verdict traffic
# along the die, so M2 and M4 keep less, and M6, which reaches no pin, keeps the least.
# Supply straps count as blockages already.
set_global_routing_layer_adjustment M2 0.15
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.18
