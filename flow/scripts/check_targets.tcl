# Floorplan and scan targets of a placed level: utilization, keep-outs, pin
# sides, macro orientation, scan flops and chains, routing layers, SLVT share,
# and the top's bumps

read_db $::env(FRE_CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set level $::env(DESIGN_NAME)
set ::failures 0

proc check {ok item message} {
    if {$ok} {
        puts "check_targets: pass $item: $message"
    } else {
        puts "check_targets: FAIL $item: $message"
        incr ::failures
    }
}

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc box_um {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc physical {master} {
    return [expr {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]] ||
                  [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]}]
}

set core [box_um [$block getCoreArea]]
set die [box_um [$block getDieArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
lassign $die die_x0 die_y0 die_x1 die_y1

# Instances by kind
set macros {}
set cells {}
set slices {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} {
        if {[$master getName] eq "fre_slice"} {
            lappend slices $inst
        } else {
            lappend macros $inst
        }
    } else {
        lappend cells $inst
    }
}

# Utilization: cells, taps and macros over the core; at the top over the band
# outside the slice row
set cell_area 0.0
foreach inst $cells {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set macro_area 0.0
foreach inst $macros {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
if {[llength $slices]} {
    set area [expr {($core_x1 - $core_x0) * $::env(FRE_BAND_HEIGHT)}]
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $area}]
set target $::env(FRE_UTILIZATION)
set stage [string index [file tail $::env(FRE_CHECK_ODB)] 0]

# Placement leaves room for the tree, hold buffers and repair, and the routed
# slice must be at the target. The top's band is as tall as its macro stacks
# need, so there the target is a ceiling.
if {[llength $slices]} {
    check [expr {$utilization <= $target + 1.0}] utilization \
        [format "band %.1f%%, at most %d%%, its height set by the buffer macro stacks" $utilization $target]
} elseif {$stage >= 5} {
    check [expr {abs($utilization - $target) <= 3.0}] utilization [format "%.1f%%, target %d%% at routing" $utilization $target]
} else {
    check [expr {$utilization >= $target - 12.0 && $utilization <= $target + 1.0}] utilization \
        [format "%.1f%% placed, %d%% planned after the tree and repair" $utilization $target]
}

# Keep-outs: no cell within the row halo of a macro
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
set intruders 0
foreach macro [concat $macros $slices] {
    lassign [box_um [$macro getBBox]] x0 y0 x1 y1
    foreach inst $cells {
        lassign [box_um [$inst getBBox]] cx0 cy0 cx1 cy1
        if {$cx1 > $x0 - $halo_x + 0.001 && $cx0 < $x1 + $halo_x - 0.001 && $cy1 > $y0 - $halo_y + 0.001 && $cy0 < $y1 + $halo_y - 0.001} {
            incr intruders
        }
    }
}
check [expr {$intruders == 0}] keep-outs "$intruders cells within ${halo_x} x ${halo_y} um of a macro"

# Pins: side of the die for each port
proc pin_side {bterm} {
    set block [ord::get_db_block]
    set die [box_um [$block getDieArea]]
    lassign $die x0 y0 x1 y1
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lassign [box_um $box] bx0 by0 bx1 by1
            if {abs($by0 - $y0) < 0.001} { return south }
            if {abs($by1 - $y1) < 0.001} { return north }
            if {abs($bx0 - $x0) < 0.001} { return west }
            if {abs($bx1 - $x1) < 0.001} { return east }
        }
    }
    return none
}

proc pin_x {bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    return [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
}

set wrong_side {}
set max_layer $::env(MAX_ROUTING_LAYER)
set max_level [[[ord::get_db_tech] findLayer $max_layer] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set name [$bterm getName]
    set side [pin_side $bterm]
    if {$level eq "fre_slice"} {
        set expected south
    } elseif {[regexp {^(in_|out_|clk$|rst_n$)} $name]} {
        set expected south
    } elseif {[regexp {^(reg_|pwr_)} $name]} {
        set expected west
    } else {
        set expected east
    }
    if {$side ne $expected} {
        lappend wrong_side "$name ($side)"
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $max_level} {
                lappend high_pins $name
            }
        }
    }
}
check [expr {[llength $wrong_side] == 0}] "pin sides" "[llength $wrong_side] ports off their edge [lrange $wrong_side 0 5]"

# Port buffers: an input port feeds buffers only and an output port is
# driven by one (hold repair may put a delay cell there). Before the clock tree a clock port still reaches its
# registers directly, so a port whose net reaches a clock pin is left to
# sign-off. Unread inputs and undriven outputs have nothing to buffer.
proc is_buffer {iterm} {
    set master [[[$iterm getInst] getMaster] getName]
    return [expr {[string match BUF* $master] || [string match HB* $master]}]
}
set unbuffered {}
set port_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set loads {}
    set drivers {}
    set clock 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
            if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK clk}} {
                set clock 1
            }
        } elseif {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        }
    }
    if {$clock} continue
    if {[$bterm getIoType] eq "INPUT"} {
        if {[llength $loads] == 0} continue
        incr port_count
        foreach iterm $loads {
            if {![is_buffer $iterm]} {
                lappend unbuffered "[$bterm getName] ([[$iterm getInst] getName])"
                break
            }
        }
    } else {
        if {[llength $drivers] == 0} continue
        incr port_count
        if {[llength $drivers] != 1 || [llength $loads] != 0 || ![is_buffer [lindex $drivers 0]]} {
            lappend unbuffered "[$bterm getName] ([[[lindex $drivers 0] getInst] getName])"
        }
    }
}
check [expr {[llength $unbuffered] == 0}] "port buffers" \
    "$port_count ports, [llength $unbuffered] without a buffer at the port [lrange $unbuffered 0 4]"

if {$level eq "fre_top"} {
    # Stream pins in lane order, sideband at the lane-0 end, in the middle third
    set lanes {}
    for {set lane 0} {$lane < 32} {incr lane} {
        lappend lanes "in_data\[[expr {8 * $lane}]\]" "out_data\[[expr {8 * $lane}]\]"
    }
    set xs [lmap name $lanes {pin_x [$block findBTerm $name]}]
    set ordered [expr {$xs eq [lsort -real -increasing $xs]}]
    set sideband [pin_x [$block findBTerm in_valid]]
    set third [expr {($die_x1 - $die_x0) / 3.0}]
    set middle [expr {$sideband > $die_x0 + $third && [lindex $xs end] < $die_x1 - $third}]
    check [expr {$ordered && $sideband < [lindex $xs 0] && $middle}] "stream order" \
        [format "lanes %s, sideband at x = %.1f um before lane 0 at %.1f um, last lane at %.1f um" \
            [expr {$ordered ? "in order" : "out of order"}] $sideband [lindex $xs 0] [lindex $xs end]]
}

# Macro orientation and position
proc orientation_of {inst} { return [$inst getOrient] }
set placement_errors {}
if {$level eq "fre_slice"} {
    set column {}
    foreach inst $macros {
        set name [$inst getName]
        regexp {bank[^0-9]*([0-9]+)} $name -> bank
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        set slot [expr {2 * $bank + ([regexp $::env(FRE_COVERAGE_MATCH) $name] ? 1 : 0)}]
        lappend column [list $slot $y0 $name]
        if {[orientation_of $inst] ne "MY" || abs($x0 - $core_x0) > 0.5} {
            lappend placement_errors "$name [orientation_of $inst] at x = $x0"
        }
    }
    set previous inf
    foreach entry [lsort -integer -index 0 $column] {
        lassign $entry slot y name
        if {$y >= $previous} {
            lappend placement_errors "$name is out of order in the column"
        }
        set previous $y
    }
    check [expr {[llength $placement_errors] == 0}] "macro orientation" \
        "one column MY at the west edge, bank 0 header first from the north [lrange $placement_errors 0 3]"

    set aspect [expr {($die_y1 - $die_y0) / ($die_x1 - $die_x0)}]
    check [expr {abs($aspect - $::env(FRE_ASPECT)) <= 0.25}] "aspect ratio" [format "%.2f (%.1f x %.1f um)" $aspect [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}]]
} else {
    # Slices in one row along the north edge, channels of at most FRE_CHANNEL
    set row [lsort -real -index 0 [lmap inst $slices {box_um [$inst getBBox]}]]
    set channels {}
    for {set i 1} {$i < [llength $row]} {incr i} {
        lappend channels [format %.2f [expr {[lindex $row $i 0] - [lindex $row [expr {$i - 1}] 2]}]]
    }
    set flush [expr {[llength [lsearch -all -not -real [lmap box $row {expr {abs([lindex $box 3] - $core_y1) < 0.5}}] 1]] == 0}]
    set narrow [expr {[tcl::mathfunc::max {*}$channels] <= $::env(FRE_CHANNEL) + 0.001}]
    check [expr {$flush && $narrow && [llength $slices] == 4}] "slice row" "[llength $slices] slices on the north edge, channels $channels um"

    # Every data macro's pin edge faces the stream datapath in the middle;
    # next-pointer macros sit on their data macro in the same orientation
    # with the pin edges in line.
    set data {}
    set next {}
    foreach inst $macros {
        if {[regexp {u_data([0-9])} [$inst getName] -> index]} { dict set data $index $inst }
        if {[regexp {u_next([0-9])} [$inst getName] -> index]} { dict set next $index $inst }
    }
    foreach {index orientation} {0 MY 1 MY 2 R0 3 R0} {
        set d [dict get $data $index]
        set n [dict get $next $index]
        lassign [box_um [$d getBBox]] dx0 dy0 dx1 dy1
        lassign [box_um [$n getBBox]] nx0 ny0 nx1 ny1
        set pin_edge_d [expr {$orientation eq "MY" ? $dx1 : $dx0}]
        set pin_edge_n [expr {$orientation eq "MY" ? $nx1 : $nx0}]
        if {[$d getOrient] ne $orientation || [$n getOrient] ne $orientation || $ny0 < $dy1 || abs($pin_edge_d - $pin_edge_n) > 0.5} {
            lappend placement_errors "u_data$index [$d getOrient], u_next$index [$n getOrient]"
        }
    }
    check [expr {[llength $placement_errors] == 0}] "macro orientation" \
        "data macros MY MY | R0 R0, pin edges towards the datapath, next-pointer macros stacked alike [lrange $placement_errors 0 3]"
}

# Scan: no plain flop left but the reset synchronizers, every SE from scan_en,
# and SI on the chain or, before stitching, on the flop's own D source
proc source_of {net} {
    # Follow buffers and hold delay cells back to the driving port or cell output
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return "port [$bterm getName]" }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "none" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master] && ![string match HB* $master]} {
            return "[$inst getName]/[[$driver getMTerm] getName]"
        }
        set net [[$inst findITerm A] getNet]
    }
    return "none"
}

set plain {}
set scan 0
set enable_errors 0
set unstitched 0
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match DFFASRHQN* $master]} continue
    if {[string match DFF* $master]} {
        lappend plain [$inst getName]
        continue
    }
    if {![string match SDFH* $master]} continue
    incr scan
    if {[source_of [[$inst findITerm SE] getNet]] ne "port scan_en"} {
        incr enable_errors
    }
    if {[source_of [[$inst findITerm SI] getNet]] eq [source_of [[$inst findITerm D] getNet]]} {
        incr unstitched
    }
}
check [expr {[llength $plain] == 0 && $scan > 0}] "scan flops" "$scan SDFH, [llength $plain] plain flops [lrange $plain 0 3]"
check [expr {$enable_errors == 0}] "scan enable" "$enable_errors scan flops not driven from scan_en"

# Clock port of a flop or latch, behind buffers, inverters and clock gates
proc clock_port_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "none" }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[string match BUF* $master] || [string match CLKBUF* $master] || [string match *INV* $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return "none"
        }
    }
    return "none"
}

proc pin_of {source} {
    regexp {^(.*)/([^/]+)$} $source -> inst pin
    return [[[ord::get_db_block] findInst $inst] findITerm $pin]
}

# Chains traced back from each scan_out port, through lockup latches and, at
# the top, through the clamp into the slice's own chain
set chains $::env(FRE_SCAN_CHAINS)
if {$chains == 0} {
    check [expr {$unstitched == $scan}] "scan chains" "not stitched yet: $unstitched of $scan SI pins on their D source"
} else {
    set on_chain {}
    set lengths {}
    set broken {}
    set bad_ends {}
    set lockups 0
    set clock_changes {}
    set bad_changes {}
    foreach bterm [$block getBTerms] {
        if {![regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> index]} continue
        set length 0
        set upstream 0
        set source [source_of [$bterm getNet]]
        # The flop after the one being walked to, its clock, and whether a
        # lockup latch lies between them
        set downstream ""
        set downstream_clock ""
        set latch_between 0
        while {$source ne "port scan_in\[$index\]"} {
            if {[string match "port *" $source] || $source eq "none"} {
                lappend broken "scan_out\[$index\] from $source"
                break
            }
            set iterm [pin_of $source]
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "QN"} {
                if {$length == 0 && [string match */u_*sync*/stage1* [$inst getName]]} {
                    lappend bad_ends "scan_out\[$index\] [$inst getName]"
                }
                if {[dict exists $on_chain $inst]} {
                    lappend broken "[$inst getName] twice"
                    break
                }
                dict set on_chain $inst $index
                incr length
                # A chain may change clock only from clk to another clock, through
                # a lockup latch: sign-off's shift mode leaves hold unchecked from
                # reg_clk into clk, so no chain may take that way.
                set clock [clock_port_of $inst]
                if {$downstream ne "" && $clock ne $downstream_clock} {
                    lappend clock_changes "scan_out\[$index\] $clock to $downstream_clock"
                    if {$clock ne "clk" || !$latch_between} {
                        lappend bad_changes "[$inst getName] ($clock) to [$downstream getName] ($downstream_clock), latch $latch_between"
                    }
                }
                set downstream $inst
                set downstream_clock $clock
                set latch_between 0
                set source [source_of [[$inst findITerm SI] getNet]]
            } elseif {[string match DLL* [$master getName]]} {
                incr lockups
                set latch_between 1
                set source [source_of [[$inst findITerm D] getNet]]
            } elseif {$length == 0 && [string match AND2* [$master getName]]} {
                # The gate at the port, which holds scan_out low unless scan_en is high
                set next none
                set enable none
                foreach input [$inst getITerms] {
                    if {![$input isInputSignal]} continue
                    set candidate [source_of [$input getNet]]
                    if {$candidate eq "port scan_en"} {
                        set enable $candidate
                    } else {
                        set next $candidate
                    }
                }
                if {$enable eq "none" || $next eq "none"} {
                    lappend broken "scan_out\[$index\] through $source without scan_en"
                    break
                }
                set source $next
            } elseif {[$master getType] eq "BLOCK"} {
                regexp {\[([0-9]+)\]$} [[$iterm getMTerm] getName] -> block_chain
                set block_in [source_of [[$inst findITerm "scan_in\[$block_chain\]"] getNet]]
                if {$block_in ne "port scan_in\[$index\]"} {
                    lappend broken "scan_out\[$index\] through $source from $block_in"
                }
                if {![info exists ::env(FRE_SLICE_SCAN_LENGTHS)]} {
                    lappend broken "scan_out\[$index\] through $source of unknown length"
                    break
                }
                set upstream [lindex $::env(FRE_SLICE_SCAN_LENGTHS) $block_chain]
                break
            } else {
                # The clamp: follow its input from the hardened block
                set next none
                foreach input [$inst getITerms] {
                    if {![$input isInputSignal]} continue
                    set candidate [source_of [$input getNet]]
                    if {[regexp {^(.*)/([^/]+)$} $candidate -> name pin] &&
                        [[[$block findInst $name] getMaster] getType] eq "BLOCK"} {
                        set next $candidate
                    }
                }
                if {$next eq "none"} {
                    lappend broken "scan_out\[$index\] through $source"
                    break
                }
                set source $next
            }
        }
        dict set lengths $index [list $length [expr {$upstream + $length}]]
    }
    set scan_inputs [llength [lsearch -all -regexp [lmap bterm [$block getBTerms] {$bterm getName}] {^scan_in\[[0-9]+\]$}]]
    check [expr {[dict size $lengths] == $chains && $scan_inputs == $chains && [llength $broken] == 0}] "scan chains" \
        "[dict size $lengths] chains of $chains planned, $scan_inputs scan_in ports, [llength $broken] broken [lrange $broken 0 3]"
    check [expr {[dict size $on_chain] == $scan}] "scan coverage" "[dict size $on_chain] of $scan SDFH on a chain, $lockups lockup latches"
    set own [lmap pair [dict values $lengths] {lindex $pair 0}]
    set full [lmap pair [dict values $lengths] {lindex $pair 1}]
    if {![llength $own]} {
        set own {0 2}
        set full {0 2}
    }
    set own_spread [expr {[tcl::mathfunc::max {*}$own] - [tcl::mathfunc::min {*}$own]}]
    set full_spread [expr {[tcl::mathfunc::max {*}$full] - [tcl::mathfunc::min {*}$full]}]
    check [expr {$own_spread <= 1 && $full_spread <= 1}] "scan balance" \
        "chains of [tcl::mathfunc::min {*}$full] to [tcl::mathfunc::max {*}$full] flops, [tcl::mathfunc::min {*}$own] to [tcl::mathfunc::max {*}$own] at this level"
    check [expr {[llength $bad_ends] == 0}] "scan chain ends" "[llength $bad_ends] chains end on a synchronizer first stage [lrange $bad_ends 0 3]"
    check [expr {[llength $bad_changes] == 0}] "scan clock changes" \
        "[llength $clock_changes] clock changes ([lsort -unique [lmap change $clock_changes {lrange $change 1 end}]]),\
        [llength $bad_changes] not from clk through a lockup latch [lrange $bad_changes 0 3]"

    # The constraints time one scan_out from the second clock, so the chain
    # that changes clock must be that one.
    if {[info exists ::env(FRE_SCAN_RUN_CHAIN)] && $::env(FRE_SCAN_RUN_CHAIN) ne ""} {
        set expected "scan_out\[$::env(FRE_SCAN_RUN_CHAIN)\]"
        set elsewhere [lmap change $clock_changes {expr {[lindex $change 0] ne $expected ? $change : [continue]}}]
        check [expr {[llength $clock_changes] > 0 && [llength $elsewhere] == 0}] "scan clock chain" \
            "clock changes on [lsort -unique [lmap change $clock_changes {lindex $change 0}]], constraints expect $expected"
    }
}

# Routing layers: the flow's setting and every signal pin within it; the
# routed wires are held to the same layer by sign-off's routing check.
check [expr {$max_layer eq $::env(FRE_TOP_LAYER) && [llength $high_pins] == 0}] "routing layers" \
    "signals up to $max_layer (target $::env(FRE_TOP_LAYER)), [llength $high_pins] pins above it"
set supply_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend supply_layers [[$box getTechLayer] getName]
            }
        }
    }
}
set supply_layers [lsort -unique $supply_layers]
check [expr {$supply_layers eq $::env(FRE_SUPPLY_PIN_LAYER)}] "supply pins" "on $supply_layers, target $::env(FRE_SUPPLY_PIN_LAYER)"

# SLVT share of the standard cells, taps and fill aside
set counted 0
set slvt 0
foreach inst $cells {
    set master [$inst getMaster]
    if {[physical $master]} continue
    incr counted
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
set share [expr {100.0 * $slvt / max($counted, 1)}]
check [expr {$share <= 35.0}] "SLVT share" [format "%.1f%% of %d cells (%d SLVT), limit 35%%" $share $counted $slvt]

# Bumps of the top: the sign-off power sources, grouped into pads, sit on
# the bump array, with the switched rail only over the slice row and the
# always-on rail off it
if {[llength $slices] && [info exists ::env(FRE_POWER_TOML)]} {
    set pitch $::env(FRE_BUMP_PITCH)
    set pad $::env(FRE_BUMP_PAD)
    set points {}
    set net ""
    set handle [open $::env(FRE_POWER_TOML)]
    while {[gets $handle line] >= 0} {
        if {[regexp {^sources\.(\w+)} $line -> net]} continue
        if {[regexp {\["\w+", *([-0-9.]+), *([-0-9.]+)\]} $line -> x y]} {
            lappend points [list $net $x $y]
        }
    }
    close $handle

    # A pad is every point within its width of the first one left over
    set pads {}
    while {[llength $points]} {
        lassign [lindex $points 0] net x y
        set members {}
        set rest {}
        foreach point $points {
            lassign $point other px py
            if {$other eq $net && abs($px - $x) <= $pad && abs($py - $y) <= $pad} {
                lappend members $point
            } else {
                lappend rest $point
            }
        }
        set cx [expr {[tcl::mathop::+ {*}[lmap m $members {lindex $m 1}]] / [llength $members]}]
        set cy [expr {[tcl::mathop::+ {*}[lmap m $members {lindex $m 2}]] / [llength $members]}]
        lappend pads [list $net $cx $cy]
        set points $rest
    }

    # Offsets from the first pad in whole pitches, within half a pad
    lassign [lindex $pads 0] first_net fx fy
    set off_array 0
    set wrong_rail {}
    lassign [box_um [[lindex $slices 0] getBBox]] row_x0 row_y0 row_x1 row_y1
    foreach slice $slices {
        lassign [box_um [$slice getBBox]] x0 y0 x1 y1
        set row_x0 [expr {min($row_x0, $x0)}]
        set row_y0 [expr {min($row_y0, $y0)}]
        set row_x1 [expr {max($row_x1, $x1)}]
        set row_y1 [expr {max($row_y1, $y1)}]
    }
    foreach entry $pads {
        lassign $entry net x y
        foreach delta [list [expr {$x - $fx}] [expr {$y - $fy}]] {
            if {abs($delta - $pitch * round($delta / $pitch)) > $pad / 2.0} {
                incr off_array
            }
        }
        set over_row [expr {$x >= $row_x0 && $x <= $row_x1 && $y >= $row_y0 && $y <= $row_y1}]
        if {($net eq "VDD_SW" && !$over_row) || ($net eq "VDD" && $over_row)} {
            lappend wrong_rail [format "%s (%.1f, %.1f)" $net $x $y]
        }
    }
    set counts {}
    foreach net {VDD VDD_SW VSS} {
        lappend counts "$net [llength [lsearch -all -index 0 $pads $net]]"
    }
    check [expr {$off_array == 0 && [llength $pads] > 0}] "bump array" \
        "[llength $pads] pads ([join $counts {, }]), $off_array offsets off the $pitch um array"
    check [expr {[llength $wrong_rail] == 0 && [llength [lsearch -all -index 0 $pads VDD_SW]] > 0}] "bump rails" \
        "VDD_SW only over the slice row, VDD off it: [llength $wrong_rail] misplaced [lrange $wrong_rail 0 3]"
}

if {$::failures} {
    utl::error FLW 930 "check_targets: $::failures targets missed in $::env(FRE_CHECK_ODB)"
}
puts "check_targets: every target met in $::env(FRE_CHECK_ODB)"
