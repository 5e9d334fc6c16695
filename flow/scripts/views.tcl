# Abstract and timing view of a level, one corner a session

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(FRE_VIEW_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb

# Our own constraints without input drivers, since write_timing_model would
# add the clock driver's delay to every arc. The top's SDC sets drivers in
# every mode, so set_driving_cell is a no-op while it is read.
set sdc_mode views
set ::clock_tree_built [expr {[string index $stage 0] >= 4}]
rename set_driving_cell fre_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(FRE_SDC_FILE)
rename set_driving_cell {}
rename fre_set_driving_cell set_driving_cell

# test_mode only bypasses the reset synchronizer, for shift, where the top
# holds rst_n still. Left free, the bypass put the whole reset tree behind
# rst_n and gave it a 595 ps setup arc at the slow corner.
set_case_analysis 0 [get_ports test_mode]
source $::env(LAYER_PARASITICS_FILE)

if {[file exists $::env(RESULTS_DIR)/6_final.spef] && [string index $stage 0] >= 6} {
    read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
    estimate_parasitics -placement
}
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

set corner [lindex $::env(CORNERS) 0]
set view $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -scene $corner $view

# Electrical limits of the ports
# write_timing_model gives the pins no limits, so the level above could
# drive an input with any slew (1.68 ns into the slices' scan_in pins in one
# layout). Each input gets the tightest max_transition of the cell pins that
# it reaches, and each output the max_capacitance of its driver less what the
# level itself hangs on that net.
proc liberty_attribute {files cell pin attribute} {
    foreach file $files {
        if {![info exists ::liberty_text($file)]} {
            set ::liberty_text($file) [exec zcat -f $file]
        }
        set text $::liberty_text($file)
        set start [string first "cell ($cell)" $text]
        if {$start < 0} {
            set start [string first "cell (\"$cell\")" $text]
        }
        if {$start < 0} continue
        set next [string first "\n  cell (" $text [expr {$start + 1}]]
        set body [string range $text $start [expr {$next < 0 ? "end" : $next}]]
        set found [string first "pin ($pin)" $body]
        if {$found < 0} {
            set found [string first "pin (\"$pin\")" $body]
        }
        if {$found < 0} {
            utl::error FLW 991 "views: $cell has no pin $pin in $file"
        }
        set pin_body [string range $body [expr {$found + 1}] end]
        set end [string first "pin (" $pin_body]
        if {$end > 0} {
            set pin_body [string range $pin_body 0 $end]
        }
        if {[regexp "$attribute : (\[0-9.eE+-\]+);" $pin_body -> value]} {
            return $value
        }
        if {[regexp "default_$attribute : (\[0-9.eE+-\]+);" $text -> value]} {
            return $value
        }
        utl::error FLW 992 "views: no $attribute for $cell/$pin in $file"
    }
    utl::error FLW 993 "views: no Liberty cell $cell"
}

# The constraints' output load stands for the level above, so it is left out.
set_load 0 [all_outputs]
set lib_files $::env([string toupper $corner]_LIB_FILES)
set block [ord::get_db_block]
set limits {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set name [$bterm getName]
    if {[$bterm getIoType] eq "INPUT"} {
        set limit ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set value [liberty_attribute $lib_files [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName] max_transition]
            if {$limit eq "" || $value < $limit} {
                set limit $value
            }
        }
        if {$limit ne ""} {
            dict set limits $name "max_transition : $limit;"
        }
    } else {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set value [liberty_attribute $lib_files [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName] max_capacitance]
            set timer_net [get_nets -quiet [$net getName]]
            if {[llength $timer_net] != 1} {
                utl::error FLW 994 "views: no timer net for port $name"
            }
            set load [sta::capacitance_sta_ui [sta::Net_capacitance $timer_net [sta::cmd_scene] max]]
            dict set limits $name [format "max_capacitance : %.2f;" [expr {$value - $load}]]
        }
    }
}

set lines {}
set pin ""
set in [open $view]
foreach line [split [read $in] "\n"] {
    lappend lines $line
    if {[regexp {^\s*pin\("(.*)"\) \{} $line -> pin]} continue
    if {[regexp {^\s*bus\(} $line]} {
        set pin ""
    }
    if {[regexp {^(\s*)direction : (input|output);} $line -> indent] && [dict exists $limits $pin]} {
        lappend lines "$indent[dict get $limits $pin]"
    }
}
close $in
set out [open $view w]
puts -nonewline $out [join $lines "\n"]
close $out
puts "views: limits on [dict size $limits] pins of $view"
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
puts "views: $::env(DESIGN_NAME)_$corner.lib and $::env(DESIGN_NAME).lef from $stage"
