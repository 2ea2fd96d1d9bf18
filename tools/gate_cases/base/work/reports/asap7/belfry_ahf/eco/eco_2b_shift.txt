shift_hold_ports 0
shift_after_hold_fast 8.36
