# Constraints of one mode on the final netlist, written back by the timer

suppress_message STA 1212
foreach lef $::env(FRE_HANDOFF_LEFS) {
    read_lef $lef
}
set corners $::env(FRE_HANDOFF_CORNERS)
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env(FRE_HANDOFF_LIBS_$corner) {
        read_liberty -corner $corner $lib
    }
}
read_verilog $::env(FRE_HANDOFF_NETLIST)
link_design $::env(FRE_HANDOFF_DESIGN)
foreach corner $corners {
    read_spef -corner $corner $::env(FRE_HANDOFF_SPEF_$corner)
}

# The port budgets count from the mean clock arrival on the built tree, as in
# sign-off. With all three corners loaded, the reference register is the one
# nearest the mean at every corner, so one file serves each corner.
set ::clock_tree_built 1
foreach file $::env(FRE_HANDOFF_SDC) {
    uplevel #0 [list source $file]
}

set out $::env(FRE_HANDOFF_OUT)
write_sdc -no_timestamp -digits 6 $out

# write_sdc gives values in the kit's units without naming them. A set_units
# line ahead of them makes a timer in other units warn instead of misreading.
set handle [open $out]
set written [read $handle]
close $handle
set handle [open $out w]
puts $handle "# $::env(FRE_HANDOFF_DESIGN) constraints from $::env(FRE_HANDOFF_SDC), resolved on the final netlist by flow/scripts/handoff_sdc.tcl"
puts $handle "set_units -time [sta::unit_scale_suffix time] -capacitance [sta::unit_scale_suffix capacitance]"
puts -nonewline $handle $written
close $handle
puts "handoff_sdc: $out from $::env(FRE_HANDOFF_SDC)"
