# ECO on the routed database: the last hold and slew misses
#
# Timing comes from the flow's own extraction of the routed wires, each
# corner read from it. Where hold at the fast corner or slew at the slow one
# falls inside the ECO margins, the resizer adds hold buffers and repairs the
# slews. Only the new and changed cells are legalised, the level is routed
# again from its guides, and the fill goes back. With nothing inside the
# margins the database passes through unchanged.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(FRE_ECO_INPUT) 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set output $::env(RESULTS_DIR)/$::env(FRE_ECO_OUTPUT)

set hold_margin $::env(FRE_ECO_HOLD_MARGIN)
set slew_margin $::env(FRE_ECO_SLEW_MARGIN)
set corners $::env(CORNERS)

define_process_corner -ext_model_index 0 X
proc extract {} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(OBJECTS_DIR)/eco.spef
    write_spef $spef
    foreach corner $::corners {
        read_spef -corner $corner $spef
    }
}

# Worst hold and setup in ps, the hold endpoints inside the margin, and
# whether any slew comes within the margin of its limit
proc measure {label} {
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold_pins [llength [find_timing_paths -path_delay min -slack_max $::hold_margin \
        -group_path_count 100000 -endpoint_path_count 1]]
    set slew_ratio [sta::max_slew_check_slack_limit]
    set slew_pins [sta::max_slew_violation_count]
    puts [format "eco: %s: worst hold %.1f ps, worst setup %.1f ps, %d endpoints with hold under %s ps,\
        %d pins over their slew limit, least slew slack %.1f%% of the limit" \
        $label $hold $setup $hold_pins $::hold_margin $slew_pins [expr {100.0 * $slew_ratio}]]
    return [list $hold_pins [expr {$slew_ratio < $::slew_margin / 100.0}]]
}

extract
lassign [measure "before"] hold_pins slew_pins

if {$hold_pins == 0 && $slew_pins == 0} {
    puts "eco: nothing to repair, the routed database passes through"
    file copy -force $::env(RESULTS_DIR)/$::env(FRE_ECO_INPUT) $output
    exit 0
}

# Each instance's master and location before the edits
set before_insts {}
foreach inst [$block getInsts] {
    dict set before_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
if {$slew_pins} {
    repair_design -slew_margin $slew_margin -verbose
}
if {$hold_pins} {
    repair_timing -hold -hold_margin $hold_margin -verbose
}

# New and changed cells are legalised; every other cell stays where it is.
set changed_insts {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_insts $name] &&
        [lindex [dict get $before_insts $name] 0] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] in {PLACED}} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        lappend changed_insts $name
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_insts $name] &&
        [lindex [dict get $before_insts $name] 1] ne [$inst getLocation] && $name ni $changed_insts} {
        lappend changed_insts $name
    }
}

# Guides for the new and changed nets
global_route -end_incremental
global_connect

# The router is run on the whole level again, from the guides. Routed in
# place, with only the touched nets' wires removed, the first ECO trial's
# detailed routing climbed to 808,968 violations at 40% of its first pass,
# against some thousands in the flow's own; so every signal and clock wire is
# removed and the level is routed as in the flow, with the same cells where
# they were. Fill goes back after routing, as in the flow.
set removed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr removed
    }
}
puts "eco: [llength $changed_insts] cells new, resized or moved; $removed wires removed for routing"

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
    -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
    repair_antennas
    detailed_route {*}$route_args
    incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
    utl::error FLW 920 "eco: nets left unrouted"
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

extract
measure "after"
orfs_write_db $output
puts "eco: $output written"
