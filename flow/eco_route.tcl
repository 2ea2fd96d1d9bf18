# ECO step 3: detailed routing of the changed nets, fill and supplies

source [file join [file dirname [info script]] eco_load.tcl]
set keys $::env(ECO_KEYS)
file delete $keys

eco_key_value $keys route_violations [eco_detailed_route $::env(ECO_REPORTS)/eco_3_route_drc.rpt]
eco_fill

# The final report times the constraints written here. The flow's copy names the budgets'
# reference register picked after the tree, which on release 1.6's routed wires lay 40 ps
# from the mean arrival that sign-off picks its register by, so the report read port hold
# misses that no other session saw. The budgets are read again on the routed wires instead.
eco_extract $::env(ECO_SPEF)
write_sdc $::env(ECO_OUT_SDC)

write_db $::env(ECO_OUT_DB)
