# The top's chains: stitched as at both levels, then each scan_out port gated
# by scan_en ahead of its port buffer, so that it stays low outside shift.
# Chain 4 ends on the register port's flops (u_regport/field_wdata), which
# cross into the core qualified by a synchronized request; ungated, one of them drove its scan_out
# in functional operation, where sign-off's crossing check counts the port as
# an unqualified destination. The gate also keeps the chains' last flops from
# toggling the outputs in functional operation.
source [file join [file dirname [info script]] scan_stitch.tcl]

set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set enable [[$block findBTerm scan_en] getNet]
if {$enable eq "NULL"} {
    utl::error FLW 948 "scan_stitch_top: scan_en has no net"
}
set gated 0
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> index]} continue
    set buffer [$block findInst "scan_out_buffer_$index"]
    if {$buffer eq "NULL"} {
        utl::error FLW 947 "scan_stitch_top: scan_out\[$index\] has no buffer from the stitch"
    }
    set input [[$buffer findITerm A] getNet]
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
    $gate setOrient [$buffer getOrient]
    $gate setLocation {*}[$buffer getLocation]
    $gate setPlacementStatus PLACED
    set gated_net [odb::dbNet_create $block "scan_out_gate_${index}_y"]
    [$gate findITerm A] connect $input
    [$gate findITerm B] connect $enable
    [$gate findITerm Y] connect $gated_net
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $gated_net

    # The port buffer stays, and moves to the pin.
    place_at_port $buffer [$block findBTerm "scan_out\[$index\]"]
    incr gated
}
puts "scan_stitch_top: $gated scan_out ports gated by scan_en"

# The gates read scan_en at its port, behind a buffer of their own.
buffer_ports_left $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

# The flow's constraints hold test_mode at 0, and repair skips a net under
# case analysis, which left test_mode unbuffered across the die in the first
# layout (0.84 ns at the port, up to 2.63 ns at the reset bypass gates). The
# repair that follows this step fixes only slew, capacitance and wire length,
# so test_mode is freed for it. The clock tree step reads the constraints again.
unset_case_analysis [get_ports test_mode]
puts "scan_stitch_top: test_mode free for the repair of its net"
