# Writes the database FLOW_DB as the DEF FLOW_DEF, for the open tools and sign-off
read_db $::env(FLOW_DB)
write_def $::env(FLOW_DEF)
