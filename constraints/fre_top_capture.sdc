# fre_top scan capture mode
set sdc_mode capture

# Capture selects the data inputs of the scan flops and the enables of the
# SRAM clock gates, so the functional paths are loaded.
set_case_analysis 0 [get_ports scan_en]

# Test mode bypasses the reset synchronizers and holds the clamps off, as in
# shift, so the slices' outputs reach the top's flops.
set_case_analysis 1 [get_ports test_mode]
