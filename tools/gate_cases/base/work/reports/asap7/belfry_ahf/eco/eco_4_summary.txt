after_hold_fast 7.96
banned_after 0
