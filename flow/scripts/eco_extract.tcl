# Parasitics of a routed database for the ECO, in a session of their own.
# Extraction rewrites every wire in memory and drops the router's patches, so
# this session never writes the database.

read_db $::env(RESULTS_DIR)/$::env(FRE_ECO_INPUT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/$::env(FRE_ECO_SPEF)
