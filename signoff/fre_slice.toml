# fre_slice sign-off: the slice partition, hardened once for the four instances
include = ["signoff/fre_slice.limits.toml", "signoff/fre_slice_sram_power.toml"]
design = "designs/fre_slice.json"

[files]
synth = "build/fre_slice/results/1_2_yosys.v"
odb = "build/fre_slice/results/6_final.odb"
gds = "build/fre_slice/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fre_slice_func.sdc", "constraints/fre_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fre_slice_shift.sdc", "constraints/fre_slice.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/fre_slice_capture.sdc", "constraints/fre_slice.sdc"]

# Port budgets derived from the registered top-to-slice buses (see the SDC)
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[macro]]
name = "fakeram7_64x256"
model = ["tb/sram/fakeram7_64x256.v"]

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "slice reset from the power sequencer, asserted asynchronously into the slice's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "test mode bypasses the reset synchronizer, and the tester drives rst_n as a timed input"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after placement"
