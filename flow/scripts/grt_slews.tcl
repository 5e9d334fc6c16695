# Slew repair after the timing repair of global routing
# The step repairs slews before timing, and timing repair's gate clones then
# load nets that slew repair has already buffered, so slews are repaired
# once more and the changed nets routed again before the guides are written.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
write_guides $::env(RESULTS_DIR)/route.guide

source [file join [file dirname [info script]] supplies.tcl]
