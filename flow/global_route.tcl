# Before global routing

# Layer capacities
# M6 and M7 already lose about 7% of their tracks to the supply straps, so they keep a
# smaller reserve for the router. That leaves every layer about a quarter short in all.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.18
