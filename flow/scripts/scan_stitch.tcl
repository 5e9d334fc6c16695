# Scan chains stitched by location, one stripe of flops for each scan_out port

set block [ord::get_db_block]
set db [ord::get_db]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Driving cell pin of a net, buffers skipped
proc source_of {net} {
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return $driver
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Clock port behind buffers and clock gates
proc clock_root {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return "none"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return [$inst getName]
        }
    }
    return "none"
}

proc centre_of {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine over columns of a group of flops. The first column is the one
# nearest the entry and runs away from it; the column count is odd or even so
# that the walk ends on the exit's side of the group.
proc serpentine {flops entry exit} {
    set pitch [expr {6 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set points [lmap inst $flops {concat $inst [centre_of [$inst getBBox]]}]
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set middle [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
    set upward [expr {[lindex $entry 1] < $middle}]
    set same_side [expr {$upward == ([lindex $exit 1] < $middle)}]
    set columns [expr {max(1, round(double($x1 - $x0) / $pitch))}]
    if {($columns % 2 == 0) != $same_side} {
        incr columns
    }
    set from_west [expr {abs([lindex $entry 0] - $x0) <= abs([lindex $entry 0] - $x1)}]

    set by_column {}
    foreach point $points {
        set column [expr {min($columns - 1, int(double([lindex $point 1] - $x0) / ($x1 - $x0 + 1) * $columns))}]
        if {!$from_west} {
            set column [expr {$columns - 1 - $column}]
        }
        dict lappend by_column $column $point
    }
    set order {}
    foreach column [lsort -integer [dict keys $by_column]] {
        set run [lsort -integer -index 2 [lsort -integer -index 1 [dict get $by_column $column]]]
        if {!$upward} {
            set run [lreverse $run]
        }
        lappend order {*}[lmap point $run {lindex $point 0}]
        set upward [expr {!$upward}]
    }
    return $order
}

# Scan flops by clock domain
set domains {}
set domain_of {}
set unplaced 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {![$inst isPlaced]} {
        incr unplaced
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    dict lappend domains $root $inst
    dict set domain_of $inst $root
}
set flop_count [dict size $domain_of]
if {$flop_count == 0} {
    utl::error FLW 950 "scan_stitch: no scan flops"
}
if {$unplaced} {
    utl::error FLW 951 "scan_stitch: $unplaced of $flop_count scan flops are not placed, so they can't be ordered by location"
}

# Chain ends. The RTL ties scan_out low where this level starts the chain at
# scan_in; any other driver is the end of a hardened block's chain, and our
# segment goes in after it. The old path to the port is removed.
set chains {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> index]} continue
    set net [$bterm getNet]
    $bterm disconnect
    set source NULL
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        if {$driver eq ""} {
            if {$pins == 0} {
                odb::dbNet_destroy $net
            }
            break
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match SDFH* $master]} {
            utl::error FLW 952 "scan_stitch: scan_out\[$index\] is already driven by scan flop [$cell getName]"
        }
        if {$pins > 1 || ![regexp {^(BUF|TIE)} $master]} {
            set source $net
            break
        }
        set input [expr {[string match BUF* $master] ? [[$cell findITerm A] getNet] : "NULL"}]
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $net
        set net $input
    }
    if {$source ne "NULL" && [string match TIE* [[[[driver_of $source] getInst] getMaster] getName]]} {
        set source NULL
    }

    set upstream ""
    set upstream_length 0
    if {$source eq "NULL"} {
        set scan_in [$block findBTerm "scan_in\[$index\]"]
        if {$scan_in eq "NULL"} {
            utl::error FLW 953 "scan_stitch: scan_out\[$index\] has no scan_in\[$index\]"
        }
        set source [$scan_in getNet]
        if {$source eq "NULL"} {
            set source [odb::dbNet_create $block "scan_in\[$index\]"]
            $scan_in connect $source
        }
        set entry [centre_of [$scan_in getBBox]]
    } else {
        set cell [[driver_of $source] getInst]
        set entry [centre_of [$cell getBBox]]
        foreach iterm [$cell getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set pin [source_of [$iterm getNet]]
            if {$pin eq "" || [[[$pin getInst] getMaster] getType] ne "BLOCK"} continue
            set upstream "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
            if {![info exists ::env(FRE_SLICE_SCAN_LENGTHS)] ||
                ![regexp {scan_out\[([0-9]+)\]$} $upstream -> block_index]} {
                utl::error FLW 954 "scan_stitch: chain length of $upstream unknown, set FRE_SLICE_SCAN_LENGTHS"
            }
            set upstream_length [lindex $::env(FRE_SLICE_SCAN_LENGTHS) $block_index]
        }
    }
    dict set chains $index [dict create port $bterm source $source entry $entry \
        exit [centre_of [$bterm getBBox]] upstream $upstream upstream_length $upstream_length]
}
set chain_count [dict size $chains]
if {$chain_count == 0} {
    utl::error FLW 955 "scan_stitch: no scan_out ports"
}

# Lengths. Chains end within one flop of each other; the extra flops go to
# the chains whose hardened part is longest, which keeps our own segments
# within one flop too.
set total $flop_count
dict for {index chain} $chains {
    incr total [dict get $chain upstream_length]
}
set by_upstream [lsort -integer -decreasing -index 1 \
    [lmap index [lsort -integer [dict keys $chains]] {list $index [dict get $chains $index upstream_length]}]]
set rank 0
foreach pair $by_upstream {
    lassign $pair index upstream_length
    set length [expr {$total / $chain_count + ($rank < $total % $chain_count)}]
    dict set chains $index length $length
    dict set chains $index size [expr {$length - $upstream_length}]
    incr rank
}

# Stripes of flops from west to east, one for each chain in the order of its
# entry. The largest clock domain fills the stripes. Each other domain forms
# one run at the end of the chain whose stripe holds the middle of its flops,
# so that the chain changes clock only once and needs one lockup latch.
set stripes [lmap pair [lsort -integer -index 1 [lmap index [dict keys $chains] {
    list $index [lindex [dict get $chains $index entry] 0]}]] {lindex $pair 0}]
set by_size [lsort -integer -decreasing -index 1 [lmap root [dict keys $domains] {
    list $root [llength [dict get $domains $root]]}]]
set main [lindex $by_size 0 0]
set all_by_x [lsort -integer -index 1 [lmap inst [dict keys $domain_of] {
    list $inst [lindex [centre_of [$inst getBBox]] 0]}]]
set rank_of {}
set rank 0
foreach pair $all_by_x {
    dict set rank_of [lindex $pair 0] $rank
    incr rank
}
foreach index $stripes {
    dict set chains $index runs {}
    dict set chains $index main_size [dict get $chains $index size]
}
foreach pair [lrange $by_size 1 end] {
    set root [lindex $pair 0]
    set ranks [lsort -integer [lmap inst [dict get $domains $root] {dict get $rank_of $inst}]]
    set middle [lindex $ranks [expr {[llength $ranks] / 2}]]
    set end 0
    foreach index $stripes {
        incr end [dict get $chains $index size]
        if {$middle < $end} break
    }
    # A level whose constraints time one scan_out from another clock names
    # that chain, and every other domain ends it.
    if {[info exists ::env(FRE_SCAN_RUN_CHAIN)] && $::env(FRE_SCAN_RUN_CHAIN) ne ""} {
        set index $::env(FRE_SCAN_RUN_CHAIN)
    }
    dict set chains $index runs [concat [dict get $chains $index runs] [list $root]]
    dict set chains $index main_size [expr {[dict get $chains $index main_size] - [llength [dict get $domains $root]]}]
    if {[dict get $chains $index main_size] < 0} {
        utl::error FLW 956 "scan_stitch: domain $root is larger than the segment of scan_out\[$index\]"
    }
}
set main_by_x [lsort -integer -index 1 [lmap inst [dict get $domains $main] {
    list $inst [lindex [centre_of [$inst getBBox]] 0]}]]
set start 0
foreach index $stripes {
    set size [dict get $chains $index main_size]
    dict set chains $index main [lmap pair [lrange $main_by_x $start [expr {$start + $size - 1}]] {lindex $pair 0}]
    incr start $size
}

# Walk and stitch
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set changes_total 0
set lengths {}
set stitched {}
foreach index [lsort -integer [dict keys $chains]] {
    set chain [dict get $chains $index]
    set groups [list [dict get $chain main]]
    foreach root [dict get $chain runs] {
        lappend groups [dict get $domains $root]
    }
    set walk {}
    set entry [dict get $chain entry]
    for {set i 0} {$i < [llength $groups]} {incr i} {
        set group [lindex $groups $i]
        if {![llength $group]} continue
        set exit [dict get $chain exit]
        if {$i + 1 < [llength $groups]} {
            set exit [centre_of [[lindex $groups [expr {$i + 1}] 0] getBBox]]
        }
        set run [serpentine $group $entry $exit]
        lappend walk {*}$run
        set entry [centre_of [[lindex $run end] getBBox]]
    }

    # A synchronizer's first stage must not drive the port, so it trades
    # places with the flop before it.
    if {[string match */u_*sync*/stage1* [[lindex $walk end] getName]]} {
        set walk [lreplace $walk end-1 end [lindex $walk end] [lindex $walk end-1]]
    }
    set last [lindex $walk end]
    if {[string match */u_*sync*/stage1* [$last getName]]} {
        utl::error FLW 957 "scan_stitch: scan_out\[$index\] would end on [$last getName]"
    }

    set net [dict get $chain source]
    set previous ""
    set changes 0
    foreach flop $walk {
        if {$previous ne "" && [dict get $domain_of $flop] ne [dict get $domain_of $previous]} {
            # Transparent while the launching clock is low, so the bit crosses half a cycle after launch.
            set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_${index}_$changes"]
            $lockup setOrient [$previous getOrient]
            $lockup setLocation {*}[$previous getLocation]
            $lockup setPlacementStatus PLACED
            [$lockup findITerm D] connect $net
            [$lockup findITerm CLK] connect [[$previous findITerm CLK] getNet]
            set net [odb::dbNet_create $block "scan_lockup_${index}_${changes}_q"]
            [$lockup findITerm Q] connect $net
            incr changes
        }
        set si [$flop findITerm SI]
        $si disconnect
        $si connect $net
        set output [$flop findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$flop getName]_scan"]
            $output connect $net
        }
        set previous $flop
        dict set stitched $flop $index
    }

    # A buffer ahead of the port, as the floorplan gives every other output
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    $buffer setOrient [$last getOrient]
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    # The port's net keeps the port's name, which the timer looks ports up by.
    set port [dict get $chain port]
    set net [$block findNet [$port getName]]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$port getName]]
    } elseif {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
        utl::error FLW 949 "scan_stitch: net [$port getName] is still in use"
    }
    [$buffer findITerm Y] connect $net
    $port connect $net

    set length [expr {[dict get $chain upstream_length] + [llength $walk]}]
    if {[llength $walk] != [dict get $chain size]} {
        utl::error FLW 958 "scan_stitch: scan_out\[$index\] got [llength $walk] flops, [dict get $chain size] planned"
    }
    incr changes_total $changes
    dict set lengths $index $length
    set part "[llength $walk] flops"
    if {[dict get $chain upstream] ne ""} {
        set part "$length flops ([dict get $chain upstream_length] in [dict get $chain upstream], [llength $walk] here)"
    }
    puts "scan_stitch: scan_out\[$index\]: $part, first [[lindex $walk 0] getName], last [$last getName],\
        $changes clock changes"
}

# Every scan flop on one chain, each domain in one run, chains balanced
set shortest [tcl::mathfunc::min {*}[dict values $lengths]]
set longest [tcl::mathfunc::max {*}[dict values $lengths]]
if {[dict size $stitched] != $flop_count || $longest - $shortest > 1 || $changes_total != [dict size $domains] - 1} {
    utl::error FLW 959 "scan_stitch: [dict size $stitched] of $flop_count scan flops on chains of $shortest to\
        $longest flops, $changes_total clock changes for [dict size $domains] domains"
}

# Chain table for the shift simulation
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "chain length"
dict for {index length} $lengths {
    puts $report "$index $length"
}
close $report

global_connect
puts "scan_stitch: $flop_count scan flops on $chain_count chains of $shortest to $longest flops,\
    $changes_total lockup latches"

# Port buffers
# The placer's buffer_ports ran before the chains existed, and it skips
# inputs under case analysis (test_mode), so every input that still reaches
# a cell other than a buffer gets one at its pin here, and so does every
# output that a buffer does not drive. Clock ports are left to the tree.
proc is_port_buffer {iterm} {
    return [string match BUF* [[[$iterm getInst] getMaster] getName]]
}

proc place_at_port {inst bterm} {
    set core [[ord::get_db_block] getCoreArea]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    lassign [centre_of $box] x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc buffer_ports_left {block master} {
    set port_buffers 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ne "SIGNAL"} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set loads {}
        set drivers {}
        set clock 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK clk}} {
                    set clock 1
                }
                if {![is_port_buffer $iterm]} {
                    lappend loads $iterm
                }
            } elseif {[$iterm isOutputSignal]} {
                lappend drivers $iterm
            }
        }
        if {$clock} continue
        set name [regsub -all {[\[\]]} [$bterm getName] _]
        if {[$bterm getIoType] eq "INPUT"} {
            if {![llength $loads]} continue
            set buffer [odb::dbInst_create $block $master "port_buffer_$name"]
            place_at_port $buffer $bterm
            set inner [odb::dbNet_create $block "port_buffer_${name}_y"]
            foreach iterm $loads {
                $iterm disconnect
                $iterm connect $inner
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $inner
            incr port_buffers
        } elseif {[llength $drivers] && ([llength $drivers] > 1 || [llength $loads] || ![is_port_buffer [lindex $drivers 0]])} {
            # The port's net keeps its name; the logic moves to a net of its own.
            set buffer [odb::dbInst_create $block $master "port_buffer_$name"]
            place_at_port $buffer $bterm
            set inner [odb::dbNet_create $block "port_buffer_${name}_a"]
            foreach iterm [concat $drivers $loads] {
                $iterm disconnect
                $iterm connect $inner
            }
            [$buffer findITerm A] connect $inner
            [$buffer findITerm Y] connect $net
            incr port_buffers
        }
    }
    global_connect
    puts "scan_stitch: $port_buffers port buffers added"
}

buffer_ports_left $block $buffer_master
