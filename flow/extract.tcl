# Parasitics of a routed database, in a session of its own, since extraction
# drops the router's patches from the database in memory
source flow/settings.tcl
read_db $::env(EXTRACT_DB)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
