# Flat timing of the top with each slice's own netlist and parasitics, one
# mode and corner a session (OpenSTA)

set mode $::env(FRE_FLAT_MODE)
set corner $::env(FRE_FLAT_CORNER)
foreach name {FRE_TOP_NETLIST FRE_SLICE_NETLIST FRE_TOP_SPEF FRE_SLICE_SPEF} {
    if {![file exists $::env($name)]} {
        puts "flat_timing: FAIL $mode $corner: $name $::env($name) is missing"
        exit 1
    }
}

# Kit cells of the corner and the macros' typical views
foreach lib $::env(FRE_FLAT_LIBS) {
    read_liberty $lib
}
read_verilog $::env(FRE_SLICE_NETLIST)
read_verilog $::env(FRE_TOP_NETLIST)
link_design fre_top

# The top's parasitics, then the slice's under each instance
read_spef $::env(FRE_TOP_SPEF)
set slices [get_cells -filter "ref_name == fre_slice" *]
if {[llength $slices] != 4} {
    puts "flat_timing: FAIL $mode $corner: [llength $slices] slice instances, 4 expected"
    exit 1
}
foreach slice $slices {
    read_spef -path [get_full_name $slice] $::env(FRE_SLICE_SPEF)
}

# The mode's own file first, then the common constraints, as sign-off reads them
set ::clock_tree_built 1
if {$mode ne "flow"} {
    source $::env(FRE_ROOT)/constraints/fre_top_$mode.sdc
}
source $::env(FRE_ROOT)/constraints/fre_top.sdc
set_propagated_clock [all_clocks]

# Results
# In the SDC's unit (ps): worst_slack_cmd gives seconds, which printed as
# "-0.0 ps" before this conversion.
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
report_checks -path_delay max -group_path_count 3 -format end -digits 1
report_checks -path_delay min -group_path_count 3 -format end -digits 1
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators
report_parasitic_annotation
set verdict [expr {$setup >= 0.0 && $hold >= 0.0 ? "PASS" : "FAIL"}]
puts [format "flat_timing: %s %s %s setup %.1f ps hold %.1f ps" $verdict $mode $corner $setup $hold]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
