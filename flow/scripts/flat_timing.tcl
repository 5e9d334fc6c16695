# Flat timing of the top with each slice's own netlist and parasitics, one
# mode and corner a session (OpenSTA)

set mode $::env(FRE_FLAT_MODE)
set corner $::env(FRE_FLAT_CORNER)
set out $::env(FRE_FLAT_OUT)

proc fail {text} {
    puts "flat_timing: FAIL $::mode $::corner: $text"
    exit 1
}

foreach name {FRE_TOP_NETLIST FRE_SLICE_NETLIST FRE_TOP_SPEF FRE_SLICE_SPEF} {
    if {![file exists $::env($name)]} {
        fail "$name $::env($name) is missing"
    }
}
if {![llength $::env(FRE_FLAT_LIBS)] || ![llength $::env(FRE_FLAT_SDC)]} {
    fail "no Liberty or no SDC file given"
}

# Kit cells of the corner and the macros' typical views
foreach lib $::env(FRE_FLAT_LIBS) {
    if {![file exists $lib]} {
        fail "Liberty file $lib is missing"
    }
    read_liberty $lib
}
read_verilog $::env(FRE_SLICE_NETLIST)
read_verilog $::env(FRE_TOP_NETLIST)
link_design fre_top

# The top's parasitics, then the slice's under each instance
read_spef $::env(FRE_TOP_SPEF)
set slices [get_cells -filter "ref_name == fre_slice" *]
if {[llength $slices] != 4} {
    fail "[llength $slices] slice instances, 4 expected"
}
foreach slice $slices {
    read_spef -path [get_full_name $slice] $::env(FRE_SLICE_SPEF)
}

# Annotation
# Every driver with a load must have parasitics. The extractor writes no net
# for a driver without one (the trees' dummy clock loads, unused SRAM read
# bits and unread inputs), so those are counted apart.
set annotation $out/$mode.$corner.annotation.rpt
report_parasitic_annotation -report_unannotated > $annotation
set stream [open $annotation]
set report [split [read $stream] \n]
close $stream
set unannotated {}
set partial {}
set counted {}
foreach line $report {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
        set section unannotated
        dict set counted unannotated $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
        set section partial
        dict set counted partial $count
    } elseif {[regexp {^ (\S+)$} $line -> name] && [info exists section]} {
        lappend $section $name
    } elseif {$line ne "" && !([info exists section] && $section eq "partial" && [regexp {^  \S+$} $line])} {
        # A partial driver's missing loads follow it, two spaces in.
        fail "unread line in the annotation report: $line"
    }
}
if {[dict size $counted] != 2 || [dict get $counted unannotated] != [llength $unannotated]
    || [dict get $counted partial] != [llength $partial]} {
    fail "the annotation report's counts can't be read"
}
set loaded 0
set unloaded 0
foreach name $unannotated {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        fail "unannotated driver $name is not in the netlist"
    }
    set loads 0
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
        set other [$connected next]
        if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
            incr loads
        }
    }
    $connected finish
    if {$loads} {
        incr loaded
        puts "unannotated driver with $loads loads: $name"
    } else {
        incr unloaded
    }
}
foreach name $partial {
    puts "partially annotated driver: $name"
}
puts [format "flat_timing: annotation %s %s: %d loaded drivers unannotated, %d partially, %d without a load" \
          $mode $corner $loaded [llength $partial] $unloaded]
if {$loaded || [llength $partial]} {
    fail "[expr {$loaded + [llength $partial]}] loaded drivers without full parasitics"
}

# Constraints of the mode, in sign-off's order, from the project's root
set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $corner SIGNOFF_ROLE [dict get {SS slow FF fast} $corner]] {
    set ::$name $value
    set ::env($name) $value
}
cd $::env(FRE_ROOT)
foreach sdc $::env(FRE_FLAT_SDC) {
    puts "flat_timing: reading $sdc"
    uplevel #0 [list source $sdc]
}
set_propagated_clock [all_clocks]

# The slice SDC doubles the derate on its typical-only SRAMs. The top's SDC
# sees the slice as a block and never names them, so flat they get it here.
set slice_macros [get_lib_cells */fakeram7_64x256]
set_timing_derate -early 0.90 -cell_delay $slice_macros
set_timing_derate -late 1.10 -cell_delay $slice_macros

# Results
# In the SDC's unit (ps): worst_slack_cmd gives seconds.
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
report_checks -path_delay max -group_path_count 3 -format end -digits 1
report_checks -path_delay min -group_path_count 3 -format end -digits 1
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -fields {slew cap fanout} -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators

# Worst path of each part, for the comparison with the hierarchical runs.
# Paths into a slice from scan_in and timeout_ticks are shown apart, since
# their nets reach the slices with slews far over the limit.
proc part {name} {
    if {![regexp {^(u_slice\d)/} $name -> slice]} {
        return top
    }
    return $slice
}
foreach side {max min} {
    set limit [expr {max([sta::time_sta_ui [sta::worst_slack_cmd $side]], 0.0) + 200.0}]
    set worst {}
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max $limit] {
        set from [get_full_name [get_property $path_end startpoint]]
        set to [get_full_name [get_property $path_end endpoint]]
        set start [part $from]
        set end [part $to]
        if {$start eq "top" && $end eq "top"} {
            set kind top
        } elseif {$start eq $end} {
            set kind slice
        } elseif {$start eq "top" && ([string match scan_in* $from] || [string match *timeout* $from])} {
            set kind "into slice, scan_in or timeout_ticks"
        } elseif {$start eq "top"} {
            set kind "into slice"
        } elseif {$end eq "top"} {
            set kind "out of slice"
        } else {
            set kind "slice to slice"
        }
        set slack [get_property $path_end slack]
        if {![dict exists $worst $kind] || $slack < [lindex [dict get $worst $kind] 0]} {
            dict set worst $kind [list $slack $from $to]
        }
    }
    foreach kind {top slice "into slice" "out of slice" "slice to slice" "into slice, scan_in or timeout_ticks"} {
        if {[dict exists $worst $kind]} {
            lassign [dict get $worst $kind] slack from to
            puts [format "flat_timing: worst %s %s %s, %s: %.1f ps, %s to %s" $side $mode $corner $kind $slack $from $to]
        } else {
            puts [format "flat_timing: worst %s %s %s, %s: none below %.1f ps" $side $mode $corner $kind $limit]
        }
    }
}
set verdict [expr {$setup >= 0.0 && $hold >= 0.0 ? "PASS" : "FAIL"}]
puts [format "flat_timing: %s %s %s setup %.1f ps hold %.1f ps" $verdict $mode $corner $setup $hold]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
