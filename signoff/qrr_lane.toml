# Yonne-QRR rewrite lane partition
include = "signoff/qrr_lane.limits.toml"
design = "designs/qrr_lane.json"

[files]
synth = "build/qrr_lane/synth.v"
def = "build/qrr_lane/final.def"
gds = "build/qrr_lane/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/qrr_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qrr_lane_shift.sdc"]

# Port budgets, derived from the top's in the budgets document
[[timing.port]]
name = ["ingress_*", "egress_*", "cfg_*", "idle", "sleep_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["seal_req_*", "seal_rsp_*"]
modes = ["func"]
input_ns = [0.0, 0.580]
output_ns = [0.0, 0.580]

[[timing.port]]
name = ["lane_req_*", "lane_rsp_*"]
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.660]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Register files, with the model of their abstract's pins
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# Macros elsewhere in the top's bench
[[macro]]
name = "qrr_pll"
lef = "views/qrr_pll.lef"
lib = { slow = "views/qrr_pll_ss.lib", typical = "views/qrr_pll_tt.lib", fast = "views/qrr_pll_ff.lib" }
model = ["tb/qrr_tb_pll_pkg.sv", "tb/qrr_tb_pll_model.sv"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after a first placement"

# Inputs that carry nothing the lane needs
[[allow]]
what = "unread_input"
names = ["ingress_tkeep[0]", "seal_rsp_tkeep[0]"]
reason = "tkeep is contiguous from bit 0 and every beat carries at least one byte, so the keep bit of byte 0 is always 1"
