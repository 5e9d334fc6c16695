# fre_slice: static drop at 1.25 times the workload on the final database
include = ["signoff/fre_slice.limits.toml", "signoff/fre_slice_sram_power.toml"]
design = "designs/fre_slice.json"
name = "fre_slice_ir125"

[vars]
database = "build"

[files]
synth = "$database/fre_slice/results/1_2_yosys.v"
odb = "$database/fre_slice/results/6_final.odb"
gds = "$database/fre_slice/results/6_final.gds"

# Sign-off turns each instance's power into current at the rail's voltage,
# so a rail at 0.7 V / 1.25 draws exactly 1.25 times the workload's current
# everywhere. The drop in mV is then the drop at 1.25 times the power on a
# 0.7 V rail. The percentages that the run prints are of 0.56 V, so they
# are not used.
[power]
volts.VDD_SW = 0.56

[[mode]]
name = "func"
sdc = ["constraints/fre_slice_func.sdc", "constraints/fre_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fre_slice_shift.sdc", "constraints/fre_slice.sdc"]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[macro]]
name = "fakeram7_64x256"
model = ["tb/sram/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after placement"
