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

# Port budgets, derived from the routed top in the budgets document (section Budgets from the routed top)
[[timing.port]]
name = "ingress_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.550]

[[timing.port]]
name = "egress_*"
modes = ["func"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.490]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.300]

[[timing.port]]
name = "idle"
modes = ["func"]
output_ns = [0.0, 0.560]

[[timing.port]]
name = "sleep_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.390]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.420]

[[timing.port]]
name = "seal_req_*"
modes = ["func"]
input_ns = [-0.010, 0.670]
output_ns = [-0.040, 0.690]

[[timing.port]]
name = "seal_rsp_*"
modes = ["func"]
input_ns = [0.0, 0.730]
output_ns = [-0.020, 0.580]

[[timing.port]]
name = "lane_req_*"
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.660]

[[timing.port]]
name = "lane_rsp_*"
modes = ["func"]
input_ns = [0.0, 0.600]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# In shift the hold side of the ports above keeps its functional minimum
[[timing.port]]
name = "seal_req_*"
modes = ["shift"]
input_ns = [-0.010, 4.0]
output_ns = [-0.040, 4.0]

[[timing.port]]
name = "seal_rsp_*"
modes = ["shift"]
output_ns = [-0.020, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Loads of the outputs that drive more than 10 fF in the routed top
[[timing.port]]
name = "seal_req_*"
load_ff = 25

[[timing.port]]
name = "egress_*"
load_ff = 20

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
