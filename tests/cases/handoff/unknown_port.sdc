# Bad input of make handoff-check-bad: a constraint on a port that the slice does not have
set_input_delay 100 -clock [get_clocks core_clk] [get_ports dsp_valid_missing]
