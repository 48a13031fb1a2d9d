# Yonne-QRR connection table partition
include = "signoff/qrr_table.limits.toml"
design = "designs/qrr_table.json"

[files]
synth = "build/qrr_table/synth.v"
def = "build/qrr_table/final.def"
gds = "build/qrr_table/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/qrr_table_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qrr_table_shift.sdc"]

# Port budgets, derived from the routed top in the budgets document (section Budgets from the routed top)
[[timing.port]]
name = "lane_req_*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.360]

[[timing.port]]
name = "lane_rsp_*"
modes = ["func"]
output_ns = [0.0, 0.360]

[[timing.port]]
name = "ack_*"
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.390]
output_ns = [-0.030, 0.450]

[[timing.port]]
name = ["idle", "sleep_*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.310]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# In shift the hold side of the ports above keeps its functional minimum
[[timing.port]]
name = "cfg_*"
modes = ["shift"]
output_ns = [-0.030, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Loads of the outputs that drive more than 10 fF in the routed top
[[timing.port]]
name = ["lane_rsp_*", "idle"]
load_ff = 30

[[timing.port]]
name = "cfg_*"
load_ff = 25

[[timing.port]]
name = ["ack_*", "scan_out*"]
load_ff = 20

[[timing.port]]
name = ["lane_req_*", "sleep_*"]
load_ff = 15

# SRAMs
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

# Macros elsewhere in the top's bench
[[macro]]
name = "qrr_pll"
lef = "views/qrr_pll.lef"
lib = { slow = "views/qrr_pll_ss.lib", typical = "views/qrr_pll_tt.lib", fast = "views/qrr_pll_ff.lib" }
model = ["tb/qrr_tb_pll_pkg.sv", "tb/qrr_tb_pll_model.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after a first placement"

# Inputs that carry nothing the table needs
[[allow]]
what = "unread_input"
names = ["ack_tkeep[3]", "ack_tkeep[5]", "ack_tkeep[6]", "ack_tkeep[7]"]
reason = "the decoder reads only the frame type and the Largest Acknowledged varint, and because tkeep is contiguous the keep bit of the varint's last byte (frame byte 1, 2, 4 or 8) shows whether the frame is cut short; bytes 3, 5, 6 and 7 of the first beat decide nothing"
