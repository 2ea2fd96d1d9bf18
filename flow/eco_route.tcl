# ECO step 3: detailed routing of the changed nets, fill and supplies

source [file join [file dirname [info script]] eco_load.tcl]
set keys $::env(ECO_KEYS)
file delete $keys

eco_key_value $keys route_violations [eco_detailed_route $::env(ECO_REPORTS)/eco_3_route_drc.rpt]
eco_fill

write_db $::env(ECO_OUT_DB)
