# fre_slice scan capture mode
set sdc_mode capture

# Capture selects the data inputs of the scan flops and the enables of the
# SRAM clock gates, so the functional paths are loaded.
set_case_analysis 0 [get_ports scan_en]

# Test mode holds the reset synchronizer's bypass on, as in shift.
set_case_analysis 1 [get_ports test_mode]
