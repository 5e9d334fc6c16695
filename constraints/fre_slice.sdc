# fre_slice timing constraints (ps, fF)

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
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Test mode in the flow
# The flow holds test_mode off, as in functional operation. It only switches
# the reset synchronizer bypass, whose paths sign-off times in shift and
# capture at 10 ns.
if {$sdc_mode eq "flow"} {
    set_case_analysis 0 [get_ports test_mode]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# Drivers and loads
# The views for the top are written without input drivers, since
# write_timing_model would add the clock driver to every arc.
if {$sdc_mode ne "views"} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Port budgets against the mean clock arrival at the slice registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Every slice port is registered at both ends. Outside the slice the top
# spends its register's clock-to-output, the channel and up to 100 um of
# buffered wire from the dispatch registers under the slice, and on the
# outputs also the clamp gate and its register's setup. That takes a little
# over half the period, so the top gets 600 ps and the slice keeps 480 ps
# after uncertainty for its own pin-to-register wiring.
set slice_budget [expr {$scan_test ? 3000 : 600}]

# Dispatch bus
set dispatch [get_ports {dsp_valid dsp_slot* dsp_tunnel* dsp_frag_id* dsp_offset* dsp_length* dsp_last dsp_head*}]
set_input_delay {*}$core -max $slice_budget $dispatch
set_input_delay {*}$core -min 0 $dispatch
set_output_delay {*}$core -max $slice_budget [get_ports dsp_credit]
set_output_delay {*}$core -min 0 [get_ports dsp_credit]

# Completion bus
set completion [get_ports {cpl_valid cpl_punt cpl_reason* cpl_tunnel* cpl_frag_id* cpl_total* cpl_count* cpl_desc*}]
set_output_delay {*}$core -max $slice_budget $completion
set_output_delay {*}$core -min 0 $completion
set_input_delay {*}$core -max $slice_budget [get_ports cpl_credit]
set_input_delay {*}$core -min 0 [get_ports cpl_credit]

# Timer, pressure and power control
set control [get_ports {tick timeout_ticks* pressure pressure_step expire_all}]
set_input_delay {*}$core -max $slice_budget $control
set_input_delay {*}$core -min 0 $control
set status [get_ports {slice_ready slice_idle pressure_done}]
set_output_delay {*}$core -max $slice_budget $status
set_output_delay {*}$core -min 0 $status

# Test ports
set test [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$core -max $slice_budget $test
set_input_delay {*}$core -min 0 $test
set_output_delay {*}$core -max $slice_budget [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# Slice reset
# rst_n asserts the slice's reset synchronizer asynchronously. In shift and
# capture the tester drives it as a timed input through the synchronizer's
# bypass. The flow times it the same way, so that removal at the
# synchronizer's own reset pins gets repaired for shift.
if {$scan_test || $sdc_mode eq "flow"} {
    set_input_delay {*}$core -max $slice_budget [get_ports rst_n]
    set_input_delay {*}$core -min 0 [get_ports rst_n]
} else {
    # Asynchronous assertion: the wire to the synchronizer is bounded to one period.
    set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
    # Release is synchronized, so hold from the reset pin is not checked.
    set_false_path -hold -from [get_ports rst_n]
}
