# fre_top sign-off: the top level with the four slices as a hardened block
include = ["signoff/fre_top.limits.toml", "signoff/fre_top_power.toml", "signoff/fre_top_sram_power.toml"]
design = "designs/fre_top.json"

[files]
synth = "build/fre_top/results/1_2_yosys.v"
odb = "build/fre_top/results/6_final.odb"
gds = "build/fre_top/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fre_top_func.sdc", "constraints/fre_top.sdc", "signoff/fre_top_test_ports.sdc"]

[[mode]]
name = "slices_off"
sdc = ["constraints/fre_top_slices_off.sdc", "constraints/fre_top.sdc", "signoff/fre_top_test_ports.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fre_top_shift.sdc", "constraints/fre_top.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/fre_top_capture.sdc", "constraints/fre_top.sdc"]

# Budgets of the test ports and the power acknowledge, which the
# specification leaves to the implementation. The test inputs are static in
# functional operation, so they get a nominal 100 ps there
# (signoff/fre_top_test_ports.sdc); shift and capture give them 3 ns.
[[timing.port]]
name = ["scan_*", "test_mode", "pwr_off_ack"]
modes = ["func", "slices_off"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.5]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/sram/fakeram7_256x256.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/sram/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/sram/fakeram7_64x256.v"]

[[macro]]
name = "fre_slice"
lef = "build/fre_slice/results/fre_slice.lef"
gds = "build/fre_slice/results/6_final.gds"
lib = { slow = "build/fre_slice/results/fre_slice_slow.lib", typical = "build/fre_slice/results/fre_slice_typ.lib", fast = "build/fre_slice/results/fre_slice_fast.lib" }
report = "build/signoff/fre_slice/report.json"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func", "slices_off"]
reason = "core and register port resets, asserted asynchronously into their reset synchronizers; reg_rst_n also enters the core through a two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift", "capture"]
reason = "test mode bypasses the reset synchronizers, and the tester drives both resets as timed inputs"

[[crossing]]
scheme = "synchroniser"
from = ["pwr_off_req"]
reason = "power-down request from the chip power manager, asynchronous to the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport/req_level", "u_regport/ack_level"]
reason = "four-phase request and acknowledge levels between reg_clk and core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_regport/field_write", "u_regport/field_addr", "u_regport/field_wdata", "u_regport/rdata_hold"]
reason = "request fields and read data are held while the synchronized request or acknowledge level that qualifies them crosses"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "registers are word aligned, so the register port ignores address bits 1:0, and no register field lies above write data bit 18 (the interface's register map)"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from core_clk flops to the reg_clk flops, so that shift holds across the two clock trees"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after placement"
