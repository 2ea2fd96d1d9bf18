banned_before 0
banned_swapped 0
swapped_hold_fast 7.96
