# fre_top sign-off: budgets of the test inputs in the functional modes
#
# Read after constraints/fre_top.sdc in the modes func and slices_off. The
# test inputs are static in functional operation, and the flow times them
# with no outside delay. Sign-off wants some outside delay on every input, so
# they get 100 ps here; shift, their binding mode, gives them 3 ns in
# constraints/fre_top.sdc.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set test [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$core -max 100 $test
set_input_delay {*}$core -min 0 $test
