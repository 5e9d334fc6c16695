# Static drop of one placed level at 1.25 times the workload, SRAMs at their
# stated power

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(IR_ODB)
read_sdc $::env(IR_SDC)
source $::env(LAYER_PARASITICS_FILE)

# M8 and M9 resistance from the extraction rules. Given without a
# capacitance, the analysis still reads zero and stops with PSM-0021, so
# both take M7's capacitance; no signal routes on M8 or M9.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01
estimate_parasitics -placement

set block [ord::get_db_block]
set level [$block getName]
set out $::env(IR_OUT)
file mkdir $out
set scale [expr {double($::env(IR_SCALE))}]
set supply [expr {double($::env(IR_SUPPLY))}]
set corner [lindex $::env(CORNERS) 0]

# Activity
# No simulation activity yet: every signal net toggles at the stated rate,
# and the clocks at their own.
set_power_activity -global -activity $::env(IR_ACTIVITY)
set_power_activity -input -activity $::env(IR_ACTIVITY)
report_power -scene $corner

# Power of every instance from Liberty
proc instance_total {inst corner} {
    set result [sta::instance_power $inst [sta::find_scene $corner]]
    return [lindex $result 3]
}

# Stated SRAM power at the workload, in mW
array set stated_mw {
    fakeram7_64x256  3.0
    fakeram7_256x256 6.0
    fakeram7_256x32  1.5
}

# Hardened blocks carry the power of their own run, which is already scaled.
array set block_mw {}
if {[info exists ::env(IR_BLOCK_POWER)] && $::env(IR_BLOCK_POWER) ne ""} {
    foreach entry $::env(IR_BLOCK_POWER) {
        lassign [split $entry =] master file
        set handle [open $file]
        set block_mw($master) [string trim [read $handle]]
        close $handle
    }
}

# The analysis adds a set instance power to the Liberty power of the
# instance, so each instance is given only what it lacks.
set liberty_w 0.0
set total_w 0.0
set sram_report [open $out/${level}_srams.csv w]
puts $sram_report "instance,master,liberty_mw,stated_mw,added_mw,analysed_mw"
foreach inst [get_cells -hierarchical *] {
    set db_inst [sta::sta_to_db_inst $inst]
    set master [[$db_inst getMaster] getName]
    set cell [get_property $inst liberty_cell]
    if {$cell eq ""} continue
    set power [instance_total $inst $corner]
    set liberty_w [expr {$liberty_w + $power}]
    if {[info exists block_mw($master)]} {
        set target [expr {$block_mw($master) * 1e-3}]
    } elseif {[info exists stated_mw($master)]} {
        set stated [expr {$stated_mw($master) * 1e-3}]
        set target [expr {$scale * max($stated, $power)}]
        puts $sram_report [format "%s,%s,%.3f,%.3f,%.3f,%.3f" [$db_inst getName] $master \
            [expr {$power * 1e3}] [expr {$stated * 1e3}] [expr {max(0.0, $stated - $power) * 1e3}] \
            [expr {$target * 1e3}]]
    } else {
        set target [expr {$scale * $power}]
    }
    set extra [expr {$target - $power}]
    if {$extra > 0.0} {
        set_pdnsim_inst_power -inst [$db_inst getName] -power $extra
    }
    set total_w [expr {$total_w + max($target, $power)}]
}
close $sram_report
puts [format "ir_static: %s Liberty power %.3f mW, analysed power %.3f mW (scale %.2f, activity %s, corner %s)" \
    $level [expr {$liberty_w * 1e3}] [expr {$total_w * 1e3}] $scale $::env(IR_ACTIVITY) $corner]
set handle [open $out/${level}_power_mw.txt w]
puts $handle [format "%.4f" [expr {$total_w * 1e3}]]
close $handle

# Drop on every supply net of the level, fed over its pins or at the bumps
set failures 0
set summary [open $out/${level}_drop.csv w]
puts $summary "net,sources,worst_mv,worst_pct,share_pct,result"
set share [expr {double($::env(IR_SHARE))}]
foreach net $::env(IR_NETS) {
    if {$net eq "VSS"} {
        set_pdnsim_net_voltage -net $net -voltage 0.0
    } else {
        set_pdnsim_net_voltage -net $net -voltage $supply
    }
}
foreach net $::env(IR_NETS) {
    set arguments [list -net $net -corner $corner -voltage_file $out/${level}_$net.voltage.csv]
    set sources pins
    if {[info exists ::env(IR_SOURCES)] && $::env(IR_SOURCES) ne ""} {
        set sources $::env(IR_SOURCES)/$net.vsrc
        lappend arguments -vsrc $sources
    }
    analyze_power_grid {*}$arguments

    # Worst node from the voltage file
    set handle [open $out/${level}_$net.voltage.csv]
    set worst 0.0
    set nodes 0
    gets $handle header
    while {[gets $handle line] >= 0} {
        set fields [split $line ,]
        set volts [lindex $fields end]
        if {![string is double -strict $volts]} continue
        set drop [expr {$net eq "VSS" ? $volts : $supply - $volts}]
        set worst [expr {max($worst, $drop)}]
        incr nodes
    }
    close $handle
    if {$nodes == 0} {
        puts "ir_static: FAIL $net: no node voltages written"
        incr failures
        continue
    }
    set percent [expr {100.0 * $worst / $supply}]
    set result [expr {$percent <= $share ? "pass" : "FAIL"}]
    if {$result ne "pass"} {
        incr failures
    }
    puts [format "ir_static: %s %s worst drop %.2f mV, %.3f%% of %.2f V against %.1f%% (%s, sources %s)" \
        $result $net [expr {$worst * 1e3}] $percent $supply $share $level [file tail $sources]]
    puts $summary [format "%s,%s,%.3f,%.4f,%.2f,%s" $net [file tail $sources] [expr {$worst * 1e3}] \
        $percent $share $result]
}
close $summary
if {$failures > 0} {
    utl::error FLW 970 "ir_static: $failures supply nets of $level over their share or not analysed"
}
