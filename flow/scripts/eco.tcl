# ECO on the routed database by threshold voltage alone
#
# The ECO reads the routed and filled top, extracts it with the flow's own
# rules and reads each corner from that. Where setup falls inside the ECO
# margin, cells on the failing paths move from LVT to their SLVT twin, which
# has the same footprint and pins, so no cell moves and no wire changes; so
# do the drivers of nets over their slew limit, and, for a hold miss, the
# buffers of the capturing clock gate's own subtree. The
# chosen swaps are written to a list; eco_apply.tcl makes them on a fresh
# copy of the database, since extraction drops the router's patches from the
# database in memory.
#
# The first ECO of run top-final-8 added 76 hold buffers and routed the level
# again. Hold then met, but setup fell from -12.4 to -61.5 ps on the egress
# paths from out_ready, and the rewritten database had lost its patches
# (17,146 minimum-area markers in sign-off's routing check). Hold buffers need
# a router that can work in place; in place, the first trial's router climbed
# to 808,968 violations.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(FRE_ECO_INPUT) 5_route.sdc
set_propagated_clock [all_clocks]

set setup_margin $::env(FRE_ECO_SETUP_MARGIN)
set hold_margin $::env(FRE_ECO_HOLD_MARGIN)
set swap_list $::env(RESULTS_DIR)/$::env(FRE_ECO_SWAPS)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/eco.spef
write_spef $spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}

proc measure {label} {
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set setup_ends [llength [find_timing_paths -path_delay max -slack_max $::setup_margin \
        -group_path_count 100000 -endpoint_path_count 1]]
    set hold_ends [llength [find_timing_paths -path_delay min -slack_max 0 \
        -group_path_count 100000 -endpoint_path_count 1]]
    puts [format "eco: %s: worst setup %.1f ps, %d endpoints under %s ps; worst hold %.1f ps, %d endpoints under 0;\
        %d pins over their slew limit" $label $setup $setup_ends $::setup_margin $hold $hold_ends \
        [sta::max_slew_violation_count]]
    report_checks -path_delay max -group_path_count 6 -endpoint_path_count 1 -format end
    report_checks -path_delay min -group_path_count 6 -endpoint_path_count 1 -format end
    return $setup_ends
}

# The SLVT twin of a combinational LVT cell; sequential cells, clock gates,
# hold delay cells and macros keep their masters.
proc twin {master} {
    if {[regexp {^(SDF|DFF|DLL|DHL|ICG|HB|TAP|FILL|DECAP|TIE)} $master]} { return "" }
    if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} name]} { return "" }
    if {[llength [get_lib_cells -quiet */$name]] == 0} { return "" }
    return $name
}

set swaps {}
set remaining [measure "before"]
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -fields {slew cap fanout} -digits 1
set round 0
while {$remaining > 0 && $round < $::env(FRE_ECO_ROUNDS)} {
    incr round
    set count 0
    foreach path_end [find_timing_paths -path_delay max -slack_max $setup_margin \
                          -group_path_count 100000 -endpoint_path_count 1] {
        foreach pin [[$path_end path] pins] {
            set inst [$pin instance]
            if {$inst eq "NULL" || $inst eq ""} continue
            set name [get_full_name $inst]
            if {[dict exists $swaps $name]} continue
            set master [get_property $inst ref_name]
            set target [twin $master]
            if {$target eq ""} continue
            # Nets of the clock tree stay as built
            if {[string match clk* $name] || [string match *clkbuf* $name]} continue
            replace_cell $inst [lindex [get_lib_cells */$target] 0]
            dict set swaps $name [list $master $target]
            incr count
        }
    }
    set remaining [measure "round $round, $count cells to SLVT"]
    if {$count == 0} break
}

# Slew: each driver over its limit moves to SLVT, which drives harder.
proc slew_drivers {} {
    set report $::env(OBJECTS_DIR)/eco_slew.rpt
    sta::redirect_file_begin $report
    report_check_types -max_slew -violators
    sta::redirect_file_end
    set drivers {}
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
            dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
        }
    }
    close $file
    return [dict keys $drivers]
}
set slew_count 0
foreach name [slew_drivers] {
    if {[dict exists $swaps $name]} continue
    set inst [get_cells $name]
    set master [get_property $inst ref_name]
    set target [twin $master]
    if {$target eq ""} continue
    replace_cell $inst [lindex [get_lib_cells */$target] 0]
    dict set swaps $name [list $master $target]
    incr slew_count
}
measure "slew, $slew_count drivers to SLVT"

# Hold: the capture clock of a failing endpoint runs through a clock gate's
# own subtree, whose buffers after the gate move to SLVT, so that the gated
# registers are clocked earlier. The swaps stay only if setup then still
# meets the margin and no more hold endpoints fail than before.
set hold_before [llength [find_timing_paths -path_delay min -slack_max $hold_margin \
    -group_path_count 100000 -endpoint_path_count 1]]
set setup_floor [expr {min($setup_margin, [sta::time_sta_ui [sta::worst_slack_cmd max]])}]
set hold_swaps {}
foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100 -endpoint_path_count 1] {
    set clock_pins [[$path_end target_clk_path] pins]
    set after_gate {}
    foreach pin $clock_pins {
        set inst [$pin instance]
        if {$inst eq "NULL" || $inst eq ""} continue
        set master [get_property $inst ref_name]
        if {[string match ICG* $master]} {
            set after_gate {}
            set gated 1
            continue
        }
        if {[info exists gated] && [string match BUF* $master]} {
            lappend after_gate $inst
        }
    }
    unset -nocomplain gated
    foreach inst [lsort -unique $after_gate] {
        set name [get_full_name $inst]
        if {[dict exists $swaps $name] || [dict exists $hold_swaps $name]} continue
        set master [get_property $inst ref_name]
        if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} target]} continue
        replace_cell $inst [lindex [get_lib_cells */$target] 0]
        dict set hold_swaps $name [list $master $target]
    }
}
if {[dict size $hold_swaps]} {
    measure "hold, [dict size $hold_swaps] gated clock buffers to SLVT"
    set hold_after [llength [find_timing_paths -path_delay min -slack_max $hold_margin \
        -group_path_count 100000 -endpoint_path_count 1]]
    set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
    if {$hold_after >= $hold_before || $setup_after < $setup_floor} {
        dict for {name pair} $hold_swaps {
            replace_cell [get_cells $name] [lindex [get_lib_cells */[lindex $pair 0]] 0]
        }
        measure [format "hold swaps taken back: %d hold endpoints against %d, setup %.1f ps against %.1f" \
            $hold_after $hold_before $setup_after $setup_floor]
    } else {
        set swaps [dict merge $swaps $hold_swaps]
    }
}

set file [open $swap_list w]
dict for {name pair} $swaps {
    puts $file "$name [lindex $pair 1]"
}
close $file
puts "eco: [dict size $swaps] cells to SLVT in $round rounds, listed in $swap_list"
