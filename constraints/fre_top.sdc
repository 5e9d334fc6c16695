# fre_top timing constraints (ps, fF)

# The flow reads this file alone, with scan_en free, so that shift
# paths get hold repair. Each sign-off mode reads its own file first, which
# sets sdc_mode and the mode's case analysis.
if {![info exists sdc_mode]} {
    set sdc_mode flow
}

# Scan shift and capture run at the tester's period
set scan_test [expr {$sdc_mode in {shift capture}}]

# core_clk
set core_period [expr {$scan_test ? 10000 : 1111}]
create_clock -name core_clk -period $core_period [get_ports clk]

# reg_clk
set reg_period [expr {$scan_test ? 10000 : 4000}]
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Test mode in the flow
# The flow holds test_mode off, as in functional operation. It only switches
# the reset synchronizer bypasses and the clamp overrides, whose paths
# sign-off times in shift and capture at 10 ns; left free, the bypasses would
# put every synchronous reset behind rst_n at the core period. The
# placement's repair step frees it (scan_stitch_top.tcl), since repair skips
# a net held by case analysis: the first layout left test_mode unbuffered
# across the die, with slews of 0.84 ns at the port and up to 2.63 ns at the
# bypass gates.
if {$sdc_mode eq "flow"} {
    set_case_analysis 0 [get_ports test_mode]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The buffer macros have a typical view only, so they carry twice the derate.
set buffer_macros [get_lib_cells {*/fakeram7_256x256 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $buffer_macros
set_timing_derate -late 1.10 -cell_delay $buffer_macros

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports out_*]

# Port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set reg [at_mean_arrival reg_clk]

# Ingress stream, budgeted as a whole: in_ready gets the ingress delay too
set ingress_budget [expr {$scan_test ? 3000 : 500}]
set ingress [get_ports {in_valid in_first in_data* in_tunnel* in_frag_id* in_offset* in_length* in_last}]
set_input_delay {*}$core -max $ingress_budget $ingress
set_input_delay {*}$core -min 0 $ingress
set_output_delay {*}$core -max $ingress_budget [get_ports in_ready]
set_output_delay {*}$core -min 0 [get_ports in_ready]

# Egress stream, budgeted as a whole: out_ready gets the egress delay too
set egress_budget [expr {$scan_test ? 3000 : 560}]
set egress [get_ports {out_valid out_data* out_first out_end out_bytes* out_punt out_reason* out_tunnel*
                       out_frag_id* out_offset* out_length* out_last}]
set_output_delay {*}$core -max $egress_budget $egress
set_output_delay {*}$core -min 0 $egress
set_input_delay {*}$core -max $egress_budget [get_ports out_ready]
set_input_delay {*}$core -min 0 [get_ports out_ready]

# Register port
set register_budget [expr {$scan_test ? 3000 : 1600}]
set register [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$reg -max $register_budget $register
set_input_delay {*}$reg -min 0 $register
set_output_delay {*}$reg -max $register_budget [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$reg -min 0 [get_ports {reg_ack reg_rdata*}]

# Power handshake
# pwr_off_req is asynchronous and enters through a two-flop synchronizer, so
# only its wire to the first stage is bounded, to one core period.
set_max_delay 1111 -ignore_clock_latency -from [get_ports pwr_off_req]
# Hold is meaningless on an asynchronous input into a synchronizer.
set_false_path -hold -from [get_ports pwr_off_req]
set power_budget [expr {$scan_test ? 3000 : 500}]
set_output_delay {*}$core -max $power_budget [get_ports pwr_off_ack]
set_output_delay {*}$core -min 0 [get_ports pwr_off_ack]

# Test ports
# The test inputs carry no outside delay except in shift and capture, where
# they get 3 ns at 10 ns: in functional operation they are static. The
# slices' timing views keep their scan arcs, which the case analysis of
# scan_en can't switch off, so scan_in into a slice is timed in the
# functional modes too; with a 0.5 ns budget there it missed setup by 211 ps
# at SS, a path that never carries data in those modes.
set test_budget [expr {$scan_test ? 3000 : 0}]
set test [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$core -max $test_budget $test
set_input_delay {*}$core -min 0 $test
# Chain 4 ends on the register port's reg_clk flops, behind a lockup latch
# (the stitch puts the smaller clock domain at the end of the chain that the
# flow names in FRE_SCAN_RUN_CHAIN), so its
# output counts from reg_clk. Against core_clk, whose tree is about 0.5 ns
# later in shift, its hold missed by 61 ps at SS.
set scan_out_budget [expr {$scan_test ? 3000 : 500}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[5] scan_out[6]
                             scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12]
                             scan_out[13] scan_out[14] scan_out[15]}]
set_output_delay {*}$core -max $scan_out_budget $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_output_delay {*}$reg -max $scan_out_budget [get_ports {scan_out[4]}]
set_output_delay {*}$reg -min 0 [get_ports {scan_out[4]}]
if {$sdc_mode eq "flow"} {
    # The flow bounds the test inputs by the shift period alone, also into the
    # reg_clk flops, where the crossing bound below would otherwise apply.
    set_max_delay 10000 -from $test
}

# Resets
# rst_n and reg_rst_n assert their reset synchronizers asynchronously, and
# reg_rst_n also enters the core through a synchronizer. In shift and capture
# the tester drives them as timed inputs through the synchronizers' bypass.
# The flow times them the same way, so that removal at the synchronizers' own
# reset pins gets repaired for shift.
if {$scan_test || $sdc_mode eq "flow"} {
    set reset_budget [expr {$scan_test ? 3000 : 500}]
    set_input_delay {*}$core -max $reset_budget [get_ports rst_n]
    set_input_delay {*}$core -min 0 [get_ports rst_n]
    set_input_delay {*}$reg -max $reset_budget [get_ports reg_rst_n]
    set_input_delay {*}$reg -min 0 [get_ports reg_rst_n]
} else {
    # Asynchronous assertion: the wires to the synchronizers are bounded to one core period.
    set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
    # Release is synchronized, so hold from the reset pins is not checked.
    set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
}

# Register port crossing
# reg_clk and core_clk are asynchronous. Request and acknowledge cross as
# levels through two-flop synchronizers, and the address, write data and read
# data are held until the other side has taken them.

# In shift the tester pulses both clocks from one source, so the chain that
# passes from core_clk into the reg_clk flops through its lockup latch is
# timed as one clock there, setup and hold.
if {$sdc_mode eq "shift"} {
    # No chain passes from a reg_clk flop into a core_clk flop: the stitch
    # puts the 62 reg_clk flops at the end of chain 4, and the scan shift run
    # (make scan-shift) flushes every chain through the final netlist in that
    # order. With scan_en held at 1, every core_clk flop loads its scan input,
    # so the reg_clk to core_clk paths, which end on data inputs, carry nothing
    # in shift. Their hold (up to -478 ps at SS, as core_clk's tree is about
    # 0.5 ns later than reg_clk's) is not checked here.
    set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
} elseif {$sdc_mode eq "capture"} {
    # A capture cycle pulses core_clk or reg_clk, never both, because the
    # reg_clk tree is about 0.5 ns earlier than core_clk's. What a capture
    # pulse takes from the other domain was launched by the last shift edge,
    # one 10 ns period earlier, so both crossings are bounded to that period.
    set_max_delay 10000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
    # Into the reg_clk flops likewise, from the last core_clk shift edge.
    set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
    # Only one clock pulses in a capture cycle, so hold into core_clk is not checked.
    set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
    # Only one clock pulses in a capture cycle, so hold into reg_clk is not checked.
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
} else {
    # Request and held address and data settle in the core within one core period,
    # before the synchronized request qualifies them.
    set_max_delay 1111 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
    # Acknowledge and held read data settle at the port within one core period.
    set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
    # Every crossing into the core is synchronized or qualified, so hold is not checked.
    set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
    # Every crossing into the port is synchronized or qualified, so hold is not checked.
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
}
