# Timing of the ECO's database from its own extraction (eco_extract.tcl)

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(FRE_ECO_INPUT) 5_route.sdc
set_propagated_clock [all_clocks]
source [file join [file dirname [file normalize [info script]]] eco_measure.tcl]

set setup_margin $::env(FRE_ECO_SETUP_MARGIN)
set hold_margin $::env(FRE_ECO_HOLD_TARGET)
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(OBJECTS_DIR)/$::env(FRE_ECO_SPEF)
}
measure "extracted"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -violators
