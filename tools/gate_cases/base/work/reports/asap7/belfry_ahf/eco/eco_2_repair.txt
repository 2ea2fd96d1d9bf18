hold_ends 0
global_route_hold_fast 7.96
