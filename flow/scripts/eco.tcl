# ECO on a routed level: the edits, which eco_route.tcl routes in place

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(FRE_ECO_INPUT) 5_route.sdc
set_propagated_clock [all_clocks]
source [file join [file dirname [file normalize [info script]]] eco_measure.tcl]
set block [ord::get_db_block]

set setup_margin $::env(FRE_ECO_SETUP_MARGIN)
set hold_margin $::env(FRE_ECO_HOLD_TARGET)

# Extracted parasitics
# They come from eco_extract.tcl, in a session of its own. This session never
# extracts, since extraction rewrites the wires in memory and drops the
# router's patches, and the database is written at the end.
proc read_extraction {} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(OBJECTS_DIR)/$::env(FRE_ECO_SPEF)
    }
}
read_extraction
measure "before"
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -fields {slew cap fanout} -digits 1

remove_fillers
global_route -start_incremental

# Pins of each net and master and location of each cell before the edits
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set nets_before {}
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets_before [$net getName] [net_pins $net]
    }
}
set insts_before {}
foreach inst [$block getInsts] {
    dict set insts_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Setup by threshold voltage
# The SLVT twin of a combinational LVT cell has the same footprint and pins,
# so its wires stay. Sequential cells, clock gates, hold delay cells and
# macros keep their masters.
proc twin {master} {
    if {[regexp {^(SDF|DFF|DLL|DHL|ICG|HB|TAP|FILL|DECAP|TIE)} $master]} { return "" }
    if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} name]} { return "" }
    if {[llength [get_lib_cells -quiet */$name]] == 0} { return "" }
    return $name
}
proc swap_to_twin {inst} {
    set target [twin [get_property $inst ref_name]]
    if {$target eq ""} { return 0 }
    replace_cell $inst [lindex [get_lib_cells */$target] 0]
    return 1
}

set swapped 0
for {set round 1} {$round <= $::env(FRE_ECO_ROUNDS)} {incr round} {
    set count 0
    foreach path_end [find_timing_paths -path_delay max -slack_max $setup_margin \
                          -group_path_count 100000 -endpoint_path_count 1] {
        foreach pin [[$path_end path] pins] {
            set inst [$pin instance]
            if {$inst eq "NULL" || $inst eq ""} continue
            # Cells of the clock tree stay as built
            set name [get_full_name $inst]
            if {[string match clk* $name] || [string match *clkbuf* $name]} continue
            incr count [swap_to_twin $inst]
        }
    }
    incr swapped $count
    measure "round $round, $count cells to SLVT"
    if {$count == 0} break
}

# Slew: each driver over its limit moves to SLVT, which drives harder.
sta::redirect_file_begin $::env(OBJECTS_DIR)/eco_slew.rpt
report_check_types -max_slew -violators
sta::redirect_file_end
set file [open $::env(OBJECTS_DIR)/eco_slew.rpt]
set count 0
while {[gets $file line] >= 0} {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins -quiet $name]] \
                        -filter "direction == output"] {
        incr count [swap_to_twin [get_cells -of_objects $driver]]
    }
}
close $file
incr swapped $count
measure "slew, $count drivers to SLVT"

# Long nets of many loads on failing paths
# The enables from out_ready reach 62 to 64 registers and arrive at the far
# ones with up to 280 ps of routed slew. The farther half of such a net's
# loads gets a buffer at their centroid, of the driver's own master where
# that is a buffer.
set split_fanout 32
set split_nets {}
foreach path_end [find_timing_paths -path_delay max -slack_max $setup_margin \
                      -group_path_count 100000 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
        if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm in {"" NULL} || ![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {[llength [$net getITerms]] > $split_fanout} {
            dict set split_nets [$net getName] $iterm
        }
    }
}
set split 0
foreach name [lsort [dict keys $split_nets]] {
    set driver [dict get $split_nets $name]
    lassign [$driver getAvgXY] ok driver_x driver_y
    set loads {}
    foreach iterm [[$driver getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] ok x y
            lappend loads [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y \
                "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
    }
    set far [lrange [lsort -real -index 0 [lsort -index 3 $loads]] [expr {[llength $loads] / 2}] end]
    set sum_x 0
    set sum_y 0
    set pins {}
    foreach load $far {
        lassign $load distance x y pin
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        lappend pins [get_pins $pin]
    }
    set dbu [$block getDbUnitsPerMicron]
    set location [list [expr {$sum_x / [llength $far] / double($dbu)}] [expr {$sum_y / [llength $far] / double($dbu)}]]
    set master [[[$driver getInst] getMaster] getName]
    if {![string match BUF* $master]} {
        set master BUFx10_ASAP7_75t_L
    }
    incr split
    insert_buffer -buffer_cell [lindex [get_lib_cells */$master] 0] -load_pins $pins \
        -location $location -buffer_name eco_split_$split -net_name eco_split_net_$split
    puts "eco: $name: [llength $far] of [llength $loads] loads behind eco_split_$split at $location"
}

# Setup by sizing, buffering and cloning
# The resizer estimates the nets that it creates or changes from placement.
# Its estimate goes ahead of the extraction, which is read again and stands
# for every other net, the Vt twins' included. A split net keeps the
# extraction of its whole tree, which overstates it.
estimate_parasitics -placement
read_extraction
measure "split nets estimated"
repair_timing -setup -setup_margin $setup_margin -verbose
measure "setup repair"

# Hold buffers on the worst endpoints
# The platform's list of cells not to use bars the HB delay cells. Hold repair
# may use them here, as in the flow's own tree step.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
measure "hold repair"

# Legalise the new and resized cells only
# Every cell that kept its footprint is locked, so nothing else moves.
proc footprint {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    return [list [$master getWidth] [$master getHeight]]
}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $insts_before $name]} continue
    if {[footprint [lindex [dict get $insts_before $name] 0]] ne [footprint [[$inst getMaster] getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Nets whose pins changed or moved lose their wires.
# A Vt twin keeps the pin shapes of its LVT master, so its nets keep theirs.
set changed {}
set added 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $insts_before $name]} {
        incr added
    } else {
        lassign [dict get $insts_before $name] master location
        set now [[$inst getMaster] getName]
        set same_pins [expr {[regsub {_ASAP7_75t_S?L$} $master {}] eq [regsub {_ASAP7_75t_S?L$} $now {}]}]
        if {$same_pins && $location eq [$inst getLocation]} continue
        if {!$same_pins} {
            incr resized
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set changed [$net getName] 1
        }
    }
}
set removed 0
dict for {name pins} $nets_before {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        incr removed
    } elseif {[net_pins $net] ne $pins} {
        dict set changed $name 1
    }
}
set destroyed 0
set unrouted 0
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        incr unrouted
    } else {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "eco: $swapped cells to SLVT, $added cells added, $resized resized, $removed nets removed;\
    [dict size $changed] nets changed, $destroyed wires removed, $unrouted without a wire"

global_route -end_incremental

# The edits are written with their guides, and the incremental route runs in
# sessions of its own (eco_route.tcl): a router stopped by an error keeps its
# half-routed state in the session, and a second route there starts from it.
orfs_write_db $::env(RESULTS_DIR)/$::env(FRE_ECO_EDIT)
puts "eco: $::env(FRE_ECO_EDIT) written"
