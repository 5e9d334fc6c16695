# A level's final netlist with one corner's SPEF and every written SDC, as OpenSTA reads them

set design $::env(FRE_HANDOFF_DESIGN)
set folder $::env(FRE_HANDOFF_FOLDER)
set corner $::env(FRE_HANDOFF_CORNER)
set failed 0
proc fail {message} {
    puts "handoff_check: FAIL $::design $::corner: $message"
    set ::failed 1
}

# The kit's cells warn about timing groups on output pins.
suppress_msg 1212
foreach lib $::env(FRE_HANDOFF_LIBS_$corner) {
    if {[catch {read_liberty $lib} error]} {
        fail "OpenSTA can't read $lib: $error"
    }
}

set netlist $::env(FRE_HANDOFF_NETLIST)
if {[catch {read_verilog $netlist; link_design $design} error]} {
    fail "OpenSTA can't read or link $netlist: $error"
    puts "handoff_check: FAIL"
    exit 1
}
puts "handoff_check: $netlist: [llength [get_cells *]] instances, [llength [get_ports *]] ports"

# Drivers left without parasitics are allowed only where nothing loads the
# net: the tree's dummy loads and unused SRAM outputs.
set spef $::env(FRE_HANDOFF_SPEF_$corner)
if {[catch {read_spef $spef} error]} {
    fail "OpenSTA can't read $spef: $error"
} else {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    set loaded {}
    foreach line [lrange [split $annotation \n] 1 end] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        set pin [get_pins -quiet $name]
        if {$pin ne ""} {
            set net [$pin net]
        } else {
            set net [get_nets -quiet $name]
        }
        if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            lappend loaded $name
        }
    }
    if {[llength $loaded]} {
        fail "$spef leaves [llength $loaded] loaded drivers without parasitics, such as [lrange $loaded 0 2]"
    } else {
        puts "handoff_check: $spef: every loaded driver annotated"
    }
}

# Every mode's written SDC, each in its own mode of the timer
foreach mode $::env(FRE_HANDOFF_MODES) {
    set sdc $folder/${design}_$mode.sdc
    if {![file readable $sdc]} {
        fail "$sdc is missing"
        continue
    }
    if {[catch {read_sdc -mode $mode $sdc} error]} {
        fail "OpenSTA can't read $sdc: $error"
        continue
    }
    set_mode $mode
    set clocks [lmap clock [all_clocks] {format "%s %g" [get_name $clock] [get_property $clock period]}]
    if {![llength $clocks]} {
        fail "$sdc defines no clock"
    }
    puts "handoff_check: $sdc: [join $clocks {, }]"
}

# Warnings of the timer are judged from the log, after this line.
if {!$failed} {
    puts "handoff_check: timing views read $design $corner"
}
