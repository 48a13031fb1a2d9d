# Yonne-QRR top level
include = "signoff/qrr_top.limits.toml"
design = "design.json"

[files]
synth = "build/qrr_top/synth.v"
def = "build/qrr_top/final.def"
gds = "build/qrr_top/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/qrr_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qrr_top_shift.sdc"]

# Forwarded core clock and the reset timed against it
[[timing.clock]]
name = "core_clk_out"
modes = ["func"]
period_ns = 0.94118
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "core_rst_out_n"
modes = ["func"]
output_ns = [0.0, 0.470]

# Hard PLL
[[macro]]
name = "qrr_pll"
lef = "views/qrr_pll.lef"
lib = { slow = "views/qrr_pll_ss.lib", typical = "views/qrr_pll_tt.lib", fast = "views/qrr_pll_ff.lib" }
model = ["rtl/models/qrr_pll_model.sv"]

# Hardened partitions
[[macro]]
name = "qrr_lane"
lef = "build/qrr_lane/qrr_lane.lef"
gds = "build/qrr_lane/final.gds"
lib = { slow = "build/qrr_lane/qrr_lane_ss.lib", typical = "build/qrr_lane/qrr_lane_tt.lib", fast = "build/qrr_lane/qrr_lane_ff.lib" }

[[macro]]
name = "qrr_table"
lef = "build/qrr_table/qrr_table.lef"
gds = "build/qrr_table/final.gds"
lib = { slow = "build/qrr_table/qrr_table_ss.lib", typical = "build/qrr_table/qrr_table_tt.lib", fast = "build/qrr_table/qrr_table_ff.lib" }

# Memories inside the partitions
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after a first placement"

# Lock-up latches where a scan chain passes from one clock tree to the next
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each latch is clocked by the tree of the flop before it, transparent while that clock is low, so a chain that changes tree cannot race the skew between the trees in shift"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ref_n", "rst_reg_n"]
modes = ["func"]
reason = "each reset is asserted at once and released through a two-stage reset synchronizer in its own domain"

[[crossing]]
scheme = "reset"
from = ["u_pll_config.core_run*"]
to = ["u_reset.u_core_reset_sync*", "u_reset.g_port_reset*"]
modes = ["func"]
reason = "the reference domain holds the core in reset until the PLL has locked, through the core and port reset synchronizers"

# PLL lock and run permission
[[crossing]]
scheme = "synchroniser"
from = ["u_pll.lock"]
gated_by = ["u_reset.core_logic_rst_n", "u_reset.ref_logic_rst_n"]
reason = "lock is asynchronous and is read through a two-stage synchronizer in the core and reference domains, each cleared by its domain's registered reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_pll_config.core_run*"]
to = ["u_run_sync*"]
reason = "run permission for the status register, through a two-stage synchronizer"

# Register handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.core_req*", "u_reg_port.ref_req*"]
reason = "register requests to the core and reference domains, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.held_*"]
reason = "address, data and direction are held while the request is high and copied once the synchronized request is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_target.ack*", "u_ref_target.ack*"]
to = ["u_reg_port.u_core_ack_sync*", "u_reg_port.u_ref_ack_sync*"]
reason = "acknowledges back to the register port, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core_target.ack_rdata*", "u_ref_target.ack_rdata*"]
reason = "read data is held with the acknowledge and taken once the synchronized acknowledge is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset.u_core_reset_sync*", "u_reset.u_ref_reset_sync*"]
to = ["u_reg_port.u_core_reset_sync*", "u_reg_port.u_ref_reset_sync*"]
reason = "the register port sees each domain's reset through a two-stage synchronizer and completes its accesses with no effect"

# Scan inputs in functional mode
[[crossing]]
scheme = "static"
from = ["scan_in*"]
modes = ["func"]
reason = "scan_en is low in functional mode, so the scan multiplexers in the partitions ignore scan_in"

# Inputs that carry nothing the top needs
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "the register map is word aligned and the interface specification ignores address bits 1 and 0"

# Bumps as power sources: each core rail on its own 50 um grid, offset by half a pitch,
# and the PLL pair on bumps of their own (architecture, layers and supply).
# BEGIN bump feed points (written by scripts/bump_sources.py)
[power]
# VDD: 63 bumps, 621 feed points
sources.VDD = [
  ["M9", 29.880, 17.000],
  ["M9", 29.880, 21.000],
  ["M9", 29.880, 25.000],
  ["M9", 29.880, 29.000],
  ["M9", 29.880, 33.000],
  ["M8", 17.000, 29.880],
  ["M8", 21.000, 29.880],
  ["M8", 25.000, 29.880],
  ["M8", 29.000, 29.880],
  ["M8", 33.000, 29.880],
  ["M9", 73.080, 17.000],
  ["M9", 73.080, 21.000],
  ["M9", 73.080, 25.000],
  ["M9", 73.080, 29.000],
  ["M9", 73.080, 33.000],
  ["M8", 67.000, 29.880],
  ["M8", 71.000, 29.880],
  ["M8", 75.000, 29.880],
  ["M8", 79.000, 29.880],
  ["M8", 83.000, 29.880],
  ["M9", 116.280, 17.000],
  ["M9", 116.280, 21.000],
  ["M9", 116.280, 25.000],
  ["M9", 116.280, 29.000],
  ["M9", 116.280, 33.000],
  ["M8", 117.000, 29.880],
  ["M8", 121.000, 29.880],
  ["M8", 125.000, 29.880],
  ["M8", 129.000, 29.880],
  ["M8", 133.000, 29.880],
  ["M8", 233.000, 29.880],
  ["M9", 267.480, 17.000],
  ["M9", 267.480, 21.000],
  ["M9", 267.480, 25.000],
  ["M9", 267.480, 29.000],
  ["M9", 267.480, 33.000],
  ["M8", 267.000, 29.880],
  ["M8", 271.000, 29.880],
  ["M8", 275.000, 29.880],
  ["M8", 279.000, 29.880],
  ["M8", 283.000, 29.880],
  ["M9", 332.280, 17.000],
  ["M9", 332.280, 21.000],
  ["M9", 332.280, 25.000],
  ["M9", 332.280, 29.000],
  ["M9", 332.280, 33.000],
  ["M8", 317.000, 29.880],
  ["M8", 321.000, 29.880],
  ["M8", 325.000, 29.880],
  ["M8", 329.000, 29.880],
  ["M8", 333.000, 29.880],
  ["M9", 375.480, 17.000],
  ["M9", 375.480, 21.000],
  ["M9", 375.480, 25.000],
  ["M9", 375.480, 29.000],
  ["M9", 375.480, 33.000],
  ["M8", 367.000, 29.880],
  ["M8", 371.000, 29.880],
  ["M8", 375.000, 29.880],
  ["M8", 379.000, 29.880],
  ["M8", 383.000, 29.880],
  ["M9", 29.880, 67.000],
  ["M9", 29.880, 71.000],
  ["M9", 29.880, 75.000],
  ["M9", 29.880, 79.000],
  ["M9", 29.880, 83.000],
  ["M8", 17.000, 73.080],
  ["M8", 21.000, 73.080],
  ["M8", 25.000, 73.080],
  ["M8", 29.000, 73.080],
  ["M8", 33.000, 73.080],
  ["M9", 73.080, 67.000],
  ["M9", 73.080, 71.000],
  ["M9", 73.080, 75.000],
  ["M9", 73.080, 79.000],
  ["M9", 73.080, 83.000],
  ["M8", 67.000, 73.080],
  ["M8", 71.000, 73.080],
  ["M8", 75.000, 73.080],
  ["M8", 79.000, 73.080],
  ["M8", 83.000, 73.080],
  ["M9", 116.280, 67.000],
  ["M9", 116.280, 71.000],
  ["M9", 116.280, 75.000],
  ["M9", 116.280, 79.000],
  ["M9", 116.280, 83.000],
  ["M8", 117.000, 73.080],
  ["M8", 121.000, 73.080],
  ["M8", 125.000, 73.080],
  ["M8", 129.000, 73.080],
  ["M8", 133.000, 73.080],
  ["M9", 181.080, 67.000],
  ["M9", 181.080, 71.000],
  ["M9", 181.080, 75.000],
  ["M9", 181.080, 79.000],
  ["M9", 181.080, 83.000],
  ["M8", 167.000, 73.080],
  ["M8", 171.000, 73.080],
  ["M8", 175.000, 73.080],
  ["M8", 179.000, 73.080],
  ["M8", 183.000, 73.080],
  ["M9", 224.280, 67.000],
  ["M9", 224.280, 71.000],
  ["M9", 224.280, 75.000],
  ["M9", 224.280, 79.000],
  ["M9", 224.280, 83.000],
  ["M8", 217.000, 73.080],
  ["M8", 221.000, 73.080],
  ["M8", 225.000, 73.080],
  ["M8", 229.000, 73.080],
  ["M8", 233.000, 73.080],
  ["M9", 267.480, 67.000],
  ["M9", 267.480, 71.000],
  ["M9", 267.480, 75.000],
  ["M9", 267.480, 79.000],
  ["M9", 267.480, 83.000],
  ["M8", 267.000, 73.080],
  ["M8", 271.000, 73.080],
  ["M8", 275.000, 73.080],
  ["M8", 279.000, 73.080],
  ["M8", 283.000, 73.080],
  ["M9", 332.280, 67.000],
  ["M9", 332.280, 71.000],
  ["M9", 332.280, 75.000],
  ["M9", 332.280, 79.000],
  ["M9", 332.280, 83.000],
  ["M8", 317.000, 73.080],
  ["M8", 321.000, 73.080],
  ["M8", 325.000, 73.080],
  ["M8", 329.000, 73.080],
  ["M8", 333.000, 73.080],
  ["M9", 375.480, 67.000],
  ["M9", 375.480, 71.000],
  ["M9", 375.480, 75.000],
  ["M9", 375.480, 79.000],
  ["M9", 375.480, 83.000],
  ["M8", 367.000, 73.080],
  ["M8", 371.000, 73.080],
  ["M8", 375.000, 73.080],
  ["M8", 379.000, 73.080],
  ["M8", 383.000, 73.080],
  ["M9", 29.880, 117.000],
  ["M9", 29.880, 121.000],
  ["M9", 29.880, 125.000],
  ["M9", 29.880, 129.000],
  ["M9", 29.880, 133.000],
  ["M8", 17.000, 116.280],
  ["M8", 21.000, 116.280],
  ["M8", 25.000, 116.280],
  ["M8", 29.000, 116.280],
  ["M8", 33.000, 116.280],
  ["M9", 73.080, 117.000],
  ["M9", 73.080, 121.000],
  ["M9", 73.080, 125.000],
  ["M9", 73.080, 129.000],
  ["M9", 73.080, 133.000],
  ["M8", 67.000, 116.280],
  ["M8", 71.000, 116.280],
  ["M8", 75.000, 116.280],
  ["M8", 79.000, 116.280],
  ["M8", 83.000, 116.280],
  ["M9", 116.280, 117.000],
  ["M9", 116.280, 121.000],
  ["M9", 116.280, 125.000],
  ["M9", 116.280, 129.000],
  ["M9", 116.280, 133.000],
  ["M8", 117.000, 116.280],
  ["M8", 121.000, 116.280],
  ["M8", 125.000, 116.280],
  ["M8", 129.000, 116.280],
  ["M8", 133.000, 116.280],
  ["M9", 181.080, 117.000],
  ["M9", 181.080, 121.000],
  ["M9", 181.080, 125.000],
  ["M9", 181.080, 129.000],
  ["M9", 181.080, 133.000],
  ["M8", 167.000, 116.280],
  ["M8", 171.000, 116.280],
  ["M8", 175.000, 116.280],
  ["M8", 179.000, 116.280],
  ["M8", 183.000, 116.280],
  ["M9", 224.280, 117.000],
  ["M9", 224.280, 121.000],
  ["M9", 224.280, 125.000],
  ["M9", 224.280, 129.000],
  ["M9", 224.280, 133.000],
  ["M8", 217.000, 116.280],
  ["M8", 221.000, 116.280],
  ["M8", 225.000, 116.280],
  ["M8", 229.000, 116.280],
  ["M8", 233.000, 116.280],
  ["M9", 267.480, 117.000],
  ["M9", 267.480, 121.000],
  ["M9", 267.480, 125.000],
  ["M9", 267.480, 129.000],
  ["M9", 267.480, 133.000],
  ["M8", 267.000, 116.280],
  ["M8", 271.000, 116.280],
  ["M8", 275.000, 116.280],
  ["M8", 279.000, 116.280],
  ["M8", 283.000, 116.280],
  ["M9", 332.280, 117.000],
  ["M9", 332.280, 121.000],
  ["M9", 332.280, 125.000],
  ["M9", 332.280, 129.000],
  ["M9", 332.280, 133.000],
  ["M8", 317.000, 116.280],
  ["M8", 321.000, 116.280],
  ["M8", 325.000, 116.280],
  ["M8", 329.000, 116.280],
  ["M8", 333.000, 116.280],
  ["M9", 375.480, 117.000],
  ["M9", 375.480, 121.000],
  ["M9", 375.480, 125.000],
  ["M9", 375.480, 129.000],
  ["M9", 375.480, 133.000],
  ["M8", 367.000, 116.280],
  ["M8", 371.000, 116.280],
  ["M8", 375.000, 116.280],
  ["M8", 379.000, 116.280],
  ["M8", 383.000, 116.280],
  ["M9", 29.880, 167.000],
  ["M9", 29.880, 171.000],
  ["M9", 29.880, 175.000],
  ["M9", 29.880, 179.000],
  ["M9", 29.880, 183.000],
  ["M8", 17.000, 181.080],
  ["M8", 21.000, 181.080],
  ["M8", 25.000, 181.080],
  ["M8", 29.000, 181.080],
  ["M8", 33.000, 181.080],
  ["M9", 73.080, 167.000],
  ["M9", 73.080, 171.000],
  ["M9", 73.080, 175.000],
  ["M9", 73.080, 179.000],
  ["M9", 73.080, 183.000],
  ["M8", 67.000, 181.080],
  ["M8", 71.000, 181.080],
  ["M8", 75.000, 181.080],
  ["M8", 79.000, 181.080],
  ["M8", 83.000, 181.080],
  ["M9", 116.280, 167.000],
  ["M9", 116.280, 171.000],
  ["M9", 116.280, 175.000],
  ["M9", 116.280, 179.000],
  ["M9", 116.280, 183.000],
  ["M8", 117.000, 181.080],
  ["M8", 121.000, 181.080],
  ["M8", 125.000, 181.080],
  ["M8", 129.000, 181.080],
  ["M8", 133.000, 181.080],
  ["M9", 181.080, 167.000],
  ["M9", 181.080, 171.000],
  ["M9", 181.080, 175.000],
  ["M9", 181.080, 179.000],
  ["M9", 181.080, 183.000],
  ["M8", 167.000, 181.080],
  ["M8", 171.000, 181.080],
  ["M8", 175.000, 181.080],
  ["M8", 179.000, 181.080],
  ["M8", 183.000, 181.080],
  ["M9", 224.280, 167.000],
  ["M9", 224.280, 171.000],
  ["M9", 224.280, 175.000],
  ["M9", 224.280, 179.000],
  ["M9", 224.280, 183.000],
  ["M8", 217.000, 181.080],
  ["M8", 221.000, 181.080],
  ["M8", 225.000, 181.080],
  ["M8", 229.000, 181.080],
  ["M8", 233.000, 181.080],
  ["M9", 267.480, 167.000],
  ["M9", 267.480, 171.000],
  ["M9", 267.480, 175.000],
  ["M9", 267.480, 179.000],
  ["M9", 267.480, 183.000],
  ["M8", 267.000, 181.080],
  ["M8", 271.000, 181.080],
  ["M8", 275.000, 181.080],
  ["M8", 279.000, 181.080],
  ["M8", 283.000, 181.080],
  ["M9", 332.280, 167.000],
  ["M9", 332.280, 171.000],
  ["M9", 332.280, 175.000],
  ["M9", 332.280, 179.000],
  ["M9", 332.280, 183.000],
  ["M8", 317.000, 181.080],
  ["M8", 321.000, 181.080],
  ["M8", 325.000, 181.080],
  ["M8", 329.000, 181.080],
  ["M8", 333.000, 181.080],
  ["M9", 375.480, 167.000],
  ["M9", 375.480, 171.000],
  ["M9", 375.480, 175.000],
  ["M9", 375.480, 179.000],
  ["M9", 375.480, 183.000],
  ["M8", 367.000, 181.080],
  ["M8", 371.000, 181.080],
  ["M8", 375.000, 181.080],
  ["M8", 379.000, 181.080],
  ["M8", 383.000, 181.080],
  ["M9", 29.880, 217.000],
  ["M9", 29.880, 221.000],
  ["M9", 29.880, 225.000],
  ["M9", 29.880, 229.000],
  ["M9", 29.880, 233.000],
  ["M8", 17.000, 224.280],
  ["M8", 21.000, 224.280],
  ["M8", 25.000, 224.280],
  ["M8", 29.000, 224.280],
  ["M8", 33.000, 224.280],
  ["M9", 73.080, 217.000],
  ["M9", 73.080, 221.000],
  ["M9", 73.080, 225.000],
  ["M9", 73.080, 229.000],
  ["M9", 73.080, 233.000],
  ["M8", 67.000, 224.280],
  ["M8", 71.000, 224.280],
  ["M8", 75.000, 224.280],
  ["M8", 79.000, 224.280],
  ["M8", 83.000, 224.280],
  ["M9", 116.280, 217.000],
  ["M9", 116.280, 221.000],
  ["M9", 116.280, 225.000],
  ["M9", 116.280, 229.000],
  ["M9", 116.280, 233.000],
  ["M8", 117.000, 224.280],
  ["M8", 121.000, 224.280],
  ["M8", 125.000, 224.280],
  ["M8", 129.000, 224.280],
  ["M8", 133.000, 224.280],
  ["M9", 181.080, 217.000],
  ["M9", 181.080, 221.000],
  ["M9", 181.080, 225.000],
  ["M9", 181.080, 229.000],
  ["M9", 181.080, 233.000],
  ["M8", 167.000, 224.280],
  ["M8", 171.000, 224.280],
  ["M8", 175.000, 224.280],
  ["M8", 179.000, 224.280],
  ["M8", 183.000, 224.280],
  ["M9", 224.280, 217.000],
  ["M9", 224.280, 221.000],
  ["M9", 224.280, 225.000],
  ["M9", 224.280, 229.000],
  ["M9", 224.280, 233.000],
  ["M8", 217.000, 224.280],
  ["M8", 221.000, 224.280],
  ["M8", 225.000, 224.280],
  ["M8", 229.000, 224.280],
  ["M8", 233.000, 224.280],
  ["M9", 267.480, 217.000],
  ["M9", 267.480, 221.000],
  ["M9", 267.480, 225.000],
  ["M9", 267.480, 229.000],
  ["M9", 267.480, 233.000],
  ["M8", 267.000, 224.280],
  ["M8", 271.000, 224.280],
  ["M8", 275.000, 224.280],
  ["M8", 279.000, 224.280],
  ["M8", 283.000, 224.280],
  ["M9", 332.280, 217.000],
  ["M9", 332.280, 221.000],
  ["M9", 332.280, 225.000],
  ["M9", 332.280, 229.000],
  ["M9", 332.280, 233.000],
  ["M8", 317.000, 224.280],
  ["M8", 321.000, 224.280],
  ["M8", 325.000, 224.280],
  ["M8", 329.000, 224.280],
  ["M8", 333.000, 224.280],
  ["M9", 375.480, 217.000],
  ["M9", 375.480, 221.000],
  ["M9", 375.480, 225.000],
  ["M9", 375.480, 229.000],
  ["M9", 375.480, 233.000],
  ["M8", 367.000, 224.280],
  ["M8", 371.000, 224.280],
  ["M8", 375.000, 224.280],
  ["M8", 379.000, 224.280],
  ["M8", 383.000, 224.280],
  ["M9", 29.880, 267.000],
  ["M9", 29.880, 271.000],
  ["M9", 29.880, 275.000],
  ["M9", 29.880, 279.000],
  ["M9", 29.880, 283.000],
  ["M8", 17.000, 267.480],
  ["M8", 21.000, 267.480],
  ["M8", 25.000, 267.480],
  ["M8", 29.000, 267.480],
  ["M8", 33.000, 267.480],
  ["M9", 73.080, 267.000],
  ["M9", 73.080, 271.000],
  ["M9", 73.080, 275.000],
  ["M9", 73.080, 279.000],
  ["M9", 73.080, 283.000],
  ["M8", 67.000, 267.480],
  ["M8", 71.000, 267.480],
  ["M8", 75.000, 267.480],
  ["M8", 79.000, 267.480],
  ["M8", 83.000, 267.480],
  ["M9", 116.280, 267.000],
  ["M9", 116.280, 271.000],
  ["M9", 116.280, 275.000],
  ["M9", 116.280, 279.000],
  ["M9", 116.280, 283.000],
  ["M8", 117.000, 267.480],
  ["M8", 121.000, 267.480],
  ["M8", 125.000, 267.480],
  ["M8", 129.000, 267.480],
  ["M8", 133.000, 267.480],
  ["M9", 181.080, 267.000],
  ["M9", 181.080, 271.000],
  ["M9", 181.080, 275.000],
  ["M9", 181.080, 279.000],
  ["M9", 181.080, 283.000],
  ["M8", 167.000, 267.480],
  ["M8", 171.000, 267.480],
  ["M8", 175.000, 267.480],
  ["M8", 179.000, 267.480],
  ["M8", 183.000, 267.480],
  ["M9", 224.280, 267.000],
  ["M9", 224.280, 271.000],
  ["M9", 224.280, 275.000],
  ["M9", 224.280, 279.000],
  ["M9", 224.280, 283.000],
  ["M8", 217.000, 267.480],
  ["M8", 221.000, 267.480],
  ["M8", 225.000, 267.480],
  ["M8", 229.000, 267.480],
  ["M8", 233.000, 267.480],
  ["M9", 267.480, 267.000],
  ["M9", 267.480, 271.000],
  ["M9", 267.480, 275.000],
  ["M9", 267.480, 279.000],
  ["M9", 267.480, 283.000],
  ["M8", 267.000, 267.480],
  ["M8", 271.000, 267.480],
  ["M8", 275.000, 267.480],
  ["M8", 279.000, 267.480],
  ["M8", 283.000, 267.480],
  ["M9", 332.280, 267.000],
  ["M9", 332.280, 271.000],
  ["M9", 332.280, 275.000],
  ["M9", 332.280, 279.000],
  ["M9", 332.280, 283.000],
  ["M8", 317.000, 267.480],
  ["M8", 321.000, 267.480],
  ["M8", 325.000, 267.480],
  ["M8", 329.000, 267.480],
  ["M8", 333.000, 267.480],
  ["M9", 375.480, 267.000],
  ["M9", 375.480, 271.000],
  ["M9", 375.480, 275.000],
  ["M9", 375.480, 279.000],
  ["M9", 375.480, 283.000],
  ["M8", 367.000, 267.480],
  ["M8", 371.000, 267.480],
  ["M8", 375.000, 267.480],
  ["M8", 379.000, 267.480],
  ["M8", 383.000, 267.480],
  ["M9", 29.880, 317.000],
  ["M9", 29.880, 321.000],
  ["M9", 29.880, 325.000],
  ["M9", 29.880, 329.000],
  ["M9", 29.880, 333.000],
  ["M8", 17.000, 332.280],
  ["M8", 21.000, 332.280],
  ["M8", 25.000, 332.280],
  ["M8", 29.000, 332.280],
  ["M8", 33.000, 332.280],
  ["M9", 73.080, 317.000],
  ["M9", 73.080, 321.000],
  ["M9", 73.080, 325.000],
  ["M9", 73.080, 329.000],
  ["M9", 73.080, 333.000],
  ["M8", 67.000, 332.280],
  ["M8", 71.000, 332.280],
  ["M8", 75.000, 332.280],
  ["M8", 79.000, 332.280],
  ["M8", 83.000, 332.280],
  ["M9", 116.280, 317.000],
  ["M9", 116.280, 321.000],
  ["M9", 116.280, 325.000],
  ["M9", 116.280, 329.000],
  ["M9", 116.280, 333.000],
  ["M8", 117.000, 332.280],
  ["M8", 121.000, 332.280],
  ["M8", 125.000, 332.280],
  ["M8", 129.000, 332.280],
  ["M8", 133.000, 332.280],
  ["M9", 181.080, 317.000],
  ["M9", 181.080, 321.000],
  ["M9", 181.080, 325.000],
  ["M9", 181.080, 329.000],
  ["M9", 181.080, 333.000],
  ["M8", 167.000, 332.280],
  ["M8", 171.000, 332.280],
  ["M8", 175.000, 332.280],
  ["M8", 179.000, 332.280],
  ["M8", 183.000, 332.280],
  ["M9", 224.280, 317.000],
  ["M9", 224.280, 321.000],
  ["M9", 224.280, 325.000],
  ["M9", 224.280, 329.000],
  ["M9", 224.280, 333.000],
  ["M8", 217.000, 332.280],
  ["M8", 221.000, 332.280],
  ["M8", 225.000, 332.280],
  ["M8", 229.000, 332.280],
  ["M8", 233.000, 332.280],
  ["M9", 267.480, 317.000],
  ["M9", 267.480, 321.000],
  ["M9", 267.480, 325.000],
  ["M9", 267.480, 329.000],
  ["M9", 267.480, 333.000],
  ["M8", 267.000, 332.280],
  ["M8", 271.000, 332.280],
  ["M8", 275.000, 332.280],
  ["M8", 279.000, 332.280],
  ["M8", 283.000, 332.280],
  ["M9", 332.280, 317.000],
  ["M9", 332.280, 321.000],
  ["M9", 332.280, 325.000],
  ["M9", 332.280, 329.000],
  ["M9", 332.280, 333.000],
  ["M8", 317.000, 332.280],
  ["M8", 321.000, 332.280],
  ["M8", 325.000, 332.280],
  ["M8", 329.000, 332.280],
  ["M8", 333.000, 332.280],
  ["M9", 375.480, 317.000],
  ["M9", 375.480, 321.000],
  ["M9", 375.480, 325.000],
  ["M9", 375.480, 329.000],
  ["M9", 375.480, 333.000],
  ["M8", 367.000, 332.280],
  ["M8", 371.000, 332.280],
  ["M8", 375.000, 332.280],
  ["M8", 379.000, 332.280],
  ["M8", 383.000, 332.280],
  ["M9", 29.880, 367.000],
  ["M9", 29.880, 371.000],
  ["M9", 29.880, 375.000],
  ["M9", 29.880, 379.000],
  ["M9", 29.880, 383.000],
  ["M8", 17.000, 375.480],
  ["M8", 21.000, 375.480],
  ["M8", 25.000, 375.480],
  ["M8", 29.000, 375.480],
  ["M8", 33.000, 375.480],
  ["M9", 73.080, 367.000],
  ["M9", 73.080, 371.000],
  ["M9", 73.080, 375.000],
  ["M9", 73.080, 379.000],
  ["M9", 73.080, 383.000],
  ["M8", 67.000, 375.480],
  ["M8", 71.000, 375.480],
  ["M8", 75.000, 375.480],
  ["M8", 79.000, 375.480],
  ["M8", 83.000, 375.480],
  ["M9", 116.280, 367.000],
  ["M9", 116.280, 371.000],
  ["M9", 116.280, 375.000],
  ["M9", 116.280, 379.000],
  ["M9", 116.280, 383.000],
  ["M8", 117.000, 375.480],
  ["M8", 121.000, 375.480],
  ["M8", 125.000, 375.480],
  ["M8", 129.000, 375.480],
  ["M8", 133.000, 375.480],
  ["M9", 181.080, 367.000],
  ["M9", 181.080, 371.000],
  ["M9", 181.080, 375.000],
  ["M9", 181.080, 379.000],
  ["M9", 181.080, 383.000],
  ["M8", 167.000, 375.480],
  ["M8", 171.000, 375.480],
  ["M8", 175.000, 375.480],
  ["M8", 179.000, 375.480],
  ["M8", 183.000, 375.480],
  ["M9", 224.280, 367.000],
  ["M9", 224.280, 371.000],
  ["M9", 224.280, 375.000],
  ["M9", 224.280, 379.000],
  ["M9", 224.280, 383.000],
  ["M8", 217.000, 375.480],
  ["M8", 221.000, 375.480],
  ["M8", 225.000, 375.480],
  ["M8", 229.000, 375.480],
  ["M8", 233.000, 375.480],
  ["M9", 267.480, 367.000],
  ["M9", 267.480, 371.000],
  ["M9", 267.480, 375.000],
  ["M9", 267.480, 379.000],
  ["M9", 267.480, 383.000],
  ["M8", 267.000, 375.480],
  ["M8", 271.000, 375.480],
  ["M8", 275.000, 375.480],
  ["M8", 279.000, 375.480],
  ["M8", 283.000, 375.480],
  ["M9", 332.280, 367.000],
  ["M9", 332.280, 371.000],
  ["M9", 332.280, 375.000],
  ["M9", 332.280, 379.000],
  ["M9", 332.280, 383.000],
  ["M8", 317.000, 375.480],
  ["M8", 321.000, 375.480],
  ["M8", 325.000, 375.480],
  ["M8", 329.000, 375.480],
  ["M8", 333.000, 375.480],
  ["M9", 375.480, 367.000],
  ["M9", 375.480, 371.000],
  ["M9", 375.480, 375.000],
  ["M9", 375.480, 379.000],
  ["M9", 375.480, 383.000],
  ["M8", 367.000, 375.480],
  ["M8", 371.000, 375.480],
  ["M8", 375.000, 375.480],
  ["M8", 379.000, 375.480],
  ["M8", 383.000, 375.480],
]
# VSS: 49 bumps, 490 feed points
sources.VSS = [
  ["M9", 48.280, 42.000],
  ["M9", 48.280, 46.000],
  ["M9", 48.280, 50.000],
  ["M9", 48.280, 54.000],
  ["M9", 48.280, 58.000],
  ["M8", 42.000, 48.280],
  ["M8", 46.000, 48.280],
  ["M8", 50.000, 48.280],
  ["M8", 54.000, 48.280],
  ["M8", 58.000, 48.280],
  ["M9", 91.480, 42.000],
  ["M9", 91.480, 46.000],
  ["M9", 91.480, 50.000],
  ["M9", 91.480, 54.000],
  ["M9", 91.480, 58.000],
  ["M8", 92.000, 48.280],
  ["M8", 96.000, 48.280],
  ["M8", 100.000, 48.280],
  ["M8", 104.000, 48.280],
  ["M8", 108.000, 48.280],
  ["M9", 156.280, 42.000],
  ["M9", 156.280, 46.000],
  ["M9", 156.280, 50.000],
  ["M9", 156.280, 54.000],
  ["M9", 156.280, 58.000],
  ["M8", 142.000, 48.280],
  ["M8", 146.000, 48.280],
  ["M8", 150.000, 48.280],
  ["M8", 154.000, 48.280],
  ["M8", 158.000, 48.280],
  ["M9", 199.480, 42.000],
  ["M9", 199.480, 46.000],
  ["M9", 199.480, 50.000],
  ["M9", 199.480, 54.000],
  ["M9", 199.480, 58.000],
  ["M8", 192.000, 48.280],
  ["M8", 196.000, 48.280],
  ["M8", 200.000, 48.280],
  ["M8", 204.000, 48.280],
  ["M8", 208.000, 48.280],
  ["M9", 242.680, 42.000],
  ["M9", 242.680, 46.000],
  ["M9", 242.680, 50.000],
  ["M9", 242.680, 54.000],
  ["M9", 242.680, 58.000],
  ["M8", 242.000, 48.280],
  ["M8", 246.000, 48.280],
  ["M8", 250.000, 48.280],
  ["M8", 254.000, 48.280],
  ["M8", 258.000, 48.280],
  ["M9", 307.480, 42.000],
  ["M9", 307.480, 46.000],
  ["M9", 307.480, 50.000],
  ["M9", 307.480, 54.000],
  ["M9", 307.480, 58.000],
  ["M8", 292.000, 48.280],
  ["M8", 296.000, 48.280],
  ["M8", 300.000, 48.280],
  ["M8", 304.000, 48.280],
  ["M8", 308.000, 48.280],
  ["M9", 350.680, 42.000],
  ["M9", 350.680, 46.000],
  ["M9", 350.680, 50.000],
  ["M9", 350.680, 54.000],
  ["M9", 350.680, 58.000],
  ["M8", 342.000, 48.280],
  ["M8", 346.000, 48.280],
  ["M8", 350.000, 48.280],
  ["M8", 354.000, 48.280],
  ["M8", 358.000, 48.280],
  ["M9", 48.280, 92.000],
  ["M9", 48.280, 96.000],
  ["M9", 48.280, 100.000],
  ["M9", 48.280, 104.000],
  ["M9", 48.280, 108.000],
  ["M8", 42.000, 91.480],
  ["M8", 46.000, 91.480],
  ["M8", 50.000, 91.480],
  ["M8", 54.000, 91.480],
  ["M8", 58.000, 91.480],
  ["M9", 91.480, 92.000],
  ["M9", 91.480, 96.000],
  ["M9", 91.480, 100.000],
  ["M9", 91.480, 104.000],
  ["M9", 91.480, 108.000],
  ["M8", 92.000, 91.480],
  ["M8", 96.000, 91.480],
  ["M8", 100.000, 91.480],
  ["M8", 104.000, 91.480],
  ["M8", 108.000, 91.480],
  ["M9", 156.280, 92.000],
  ["M9", 156.280, 96.000],
  ["M9", 156.280, 100.000],
  ["M9", 156.280, 104.000],
  ["M9", 156.280, 108.000],
  ["M8", 142.000, 91.480],
  ["M8", 146.000, 91.480],
  ["M8", 150.000, 91.480],
  ["M8", 154.000, 91.480],
  ["M8", 158.000, 91.480],
  ["M9", 199.480, 92.000],
  ["M9", 199.480, 96.000],
  ["M9", 199.480, 100.000],
  ["M9", 199.480, 104.000],
  ["M9", 199.480, 108.000],
  ["M8", 192.000, 91.480],
  ["M8", 196.000, 91.480],
  ["M8", 200.000, 91.480],
  ["M8", 204.000, 91.480],
  ["M8", 208.000, 91.480],
  ["M9", 242.680, 92.000],
  ["M9", 242.680, 96.000],
  ["M9", 242.680, 100.000],
  ["M9", 242.680, 104.000],
  ["M9", 242.680, 108.000],
  ["M8", 242.000, 91.480],
  ["M8", 246.000, 91.480],
  ["M8", 250.000, 91.480],
  ["M8", 254.000, 91.480],
  ["M8", 258.000, 91.480],
  ["M9", 307.480, 92.000],
  ["M9", 307.480, 96.000],
  ["M9", 307.480, 100.000],
  ["M9", 307.480, 104.000],
  ["M9", 307.480, 108.000],
  ["M8", 292.000, 91.480],
  ["M8", 296.000, 91.480],
  ["M8", 300.000, 91.480],
  ["M8", 304.000, 91.480],
  ["M8", 308.000, 91.480],
  ["M9", 350.680, 92.000],
  ["M9", 350.680, 96.000],
  ["M9", 350.680, 100.000],
  ["M9", 350.680, 104.000],
  ["M9", 350.680, 108.000],
  ["M8", 342.000, 91.480],
  ["M8", 346.000, 91.480],
  ["M8", 350.000, 91.480],
  ["M8", 354.000, 91.480],
  ["M8", 358.000, 91.480],
  ["M9", 48.280, 142.000],
  ["M9", 48.280, 146.000],
  ["M9", 48.280, 150.000],
  ["M9", 48.280, 154.000],
  ["M9", 48.280, 158.000],
  ["M8", 42.000, 156.280],
  ["M8", 46.000, 156.280],
  ["M8", 50.000, 156.280],
  ["M8", 54.000, 156.280],
  ["M8", 58.000, 156.280],
  ["M9", 91.480, 142.000],
  ["M9", 91.480, 146.000],
  ["M9", 91.480, 150.000],
  ["M9", 91.480, 154.000],
  ["M9", 91.480, 158.000],
  ["M8", 92.000, 156.280],
  ["M8", 96.000, 156.280],
  ["M8", 100.000, 156.280],
  ["M8", 104.000, 156.280],
  ["M8", 108.000, 156.280],
  ["M9", 156.280, 142.000],
  ["M9", 156.280, 146.000],
  ["M9", 156.280, 150.000],
  ["M9", 156.280, 154.000],
  ["M9", 156.280, 158.000],
  ["M8", 142.000, 156.280],
  ["M8", 146.000, 156.280],
  ["M8", 150.000, 156.280],
  ["M8", 154.000, 156.280],
  ["M8", 158.000, 156.280],
  ["M9", 199.480, 142.000],
  ["M9", 199.480, 146.000],
  ["M9", 199.480, 150.000],
  ["M9", 199.480, 154.000],
  ["M9", 199.480, 158.000],
  ["M8", 192.000, 156.280],
  ["M8", 196.000, 156.280],
  ["M8", 200.000, 156.280],
  ["M8", 204.000, 156.280],
  ["M8", 208.000, 156.280],
  ["M9", 242.680, 142.000],
  ["M9", 242.680, 146.000],
  ["M9", 242.680, 150.000],
  ["M9", 242.680, 154.000],
  ["M9", 242.680, 158.000],
  ["M8", 242.000, 156.280],
  ["M8", 246.000, 156.280],
  ["M8", 250.000, 156.280],
  ["M8", 254.000, 156.280],
  ["M8", 258.000, 156.280],
  ["M9", 307.480, 142.000],
  ["M9", 307.480, 146.000],
  ["M9", 307.480, 150.000],
  ["M9", 307.480, 154.000],
  ["M9", 307.480, 158.000],
  ["M8", 292.000, 156.280],
  ["M8", 296.000, 156.280],
  ["M8", 300.000, 156.280],
  ["M8", 304.000, 156.280],
  ["M8", 308.000, 156.280],
  ["M9", 350.680, 142.000],
  ["M9", 350.680, 146.000],
  ["M9", 350.680, 150.000],
  ["M9", 350.680, 154.000],
  ["M9", 350.680, 158.000],
  ["M8", 342.000, 156.280],
  ["M8", 346.000, 156.280],
  ["M8", 350.000, 156.280],
  ["M8", 354.000, 156.280],
  ["M8", 358.000, 156.280],
  ["M9", 48.280, 192.000],
  ["M9", 48.280, 196.000],
  ["M9", 48.280, 200.000],
  ["M9", 48.280, 204.000],
  ["M9", 48.280, 208.000],
  ["M8", 42.000, 199.480],
  ["M8", 46.000, 199.480],
  ["M8", 50.000, 199.480],
  ["M8", 54.000, 199.480],
  ["M8", 58.000, 199.480],
  ["M9", 91.480, 192.000],
  ["M9", 91.480, 196.000],
  ["M9", 91.480, 200.000],
  ["M9", 91.480, 204.000],
  ["M9", 91.480, 208.000],
  ["M8", 92.000, 199.480],
  ["M8", 96.000, 199.480],
  ["M8", 100.000, 199.480],
  ["M8", 104.000, 199.480],
  ["M8", 108.000, 199.480],
  ["M9", 156.280, 192.000],
  ["M9", 156.280, 196.000],
  ["M9", 156.280, 200.000],
  ["M9", 156.280, 204.000],
  ["M9", 156.280, 208.000],
  ["M8", 142.000, 199.480],
  ["M8", 146.000, 199.480],
  ["M8", 150.000, 199.480],
  ["M8", 154.000, 199.480],
  ["M8", 158.000, 199.480],
  ["M9", 199.480, 192.000],
  ["M9", 199.480, 196.000],
  ["M9", 199.480, 200.000],
  ["M9", 199.480, 204.000],
  ["M9", 199.480, 208.000],
  ["M8", 192.000, 199.480],
  ["M8", 196.000, 199.480],
  ["M8", 200.000, 199.480],
  ["M8", 204.000, 199.480],
  ["M8", 208.000, 199.480],
  ["M9", 242.680, 192.000],
  ["M9", 242.680, 196.000],
  ["M9", 242.680, 200.000],
  ["M9", 242.680, 204.000],
  ["M9", 242.680, 208.000],
  ["M8", 242.000, 199.480],
  ["M8", 246.000, 199.480],
  ["M8", 250.000, 199.480],
  ["M8", 254.000, 199.480],
  ["M8", 258.000, 199.480],
  ["M9", 307.480, 192.000],
  ["M9", 307.480, 196.000],
  ["M9", 307.480, 200.000],
  ["M9", 307.480, 204.000],
  ["M9", 307.480, 208.000],
  ["M8", 292.000, 199.480],
  ["M8", 296.000, 199.480],
  ["M8", 300.000, 199.480],
  ["M8", 304.000, 199.480],
  ["M8", 308.000, 199.480],
  ["M9", 350.680, 192.000],
  ["M9", 350.680, 196.000],
  ["M9", 350.680, 200.000],
  ["M9", 350.680, 204.000],
  ["M9", 350.680, 208.000],
  ["M8", 342.000, 199.480],
  ["M8", 346.000, 199.480],
  ["M8", 350.000, 199.480],
  ["M8", 354.000, 199.480],
  ["M8", 358.000, 199.480],
  ["M9", 48.280, 242.000],
  ["M9", 48.280, 246.000],
  ["M9", 48.280, 250.000],
  ["M9", 48.280, 254.000],
  ["M9", 48.280, 258.000],
  ["M8", 42.000, 242.680],
  ["M8", 46.000, 242.680],
  ["M8", 50.000, 242.680],
  ["M8", 54.000, 242.680],
  ["M8", 58.000, 242.680],
  ["M9", 91.480, 242.000],
  ["M9", 91.480, 246.000],
  ["M9", 91.480, 250.000],
  ["M9", 91.480, 254.000],
  ["M9", 91.480, 258.000],
  ["M8", 92.000, 242.680],
  ["M8", 96.000, 242.680],
  ["M8", 100.000, 242.680],
  ["M8", 104.000, 242.680],
  ["M8", 108.000, 242.680],
  ["M9", 156.280, 242.000],
  ["M9", 156.280, 246.000],
  ["M9", 156.280, 250.000],
  ["M9", 156.280, 254.000],
  ["M9", 156.280, 258.000],
  ["M8", 142.000, 242.680],
  ["M8", 146.000, 242.680],
  ["M8", 150.000, 242.680],
  ["M8", 154.000, 242.680],
  ["M8", 158.000, 242.680],
  ["M9", 199.480, 242.000],
  ["M9", 199.480, 246.000],
  ["M9", 199.480, 250.000],
  ["M9", 199.480, 254.000],
  ["M9", 199.480, 258.000],
  ["M8", 192.000, 242.680],
  ["M8", 196.000, 242.680],
  ["M8", 200.000, 242.680],
  ["M8", 204.000, 242.680],
  ["M8", 208.000, 242.680],
  ["M9", 242.680, 242.000],
  ["M9", 242.680, 246.000],
  ["M9", 242.680, 250.000],
  ["M9", 242.680, 254.000],
  ["M9", 242.680, 258.000],
  ["M8", 242.000, 242.680],
  ["M8", 246.000, 242.680],
  ["M8", 250.000, 242.680],
  ["M8", 254.000, 242.680],
  ["M8", 258.000, 242.680],
  ["M9", 307.480, 242.000],
  ["M9", 307.480, 246.000],
  ["M9", 307.480, 250.000],
  ["M9", 307.480, 254.000],
  ["M9", 307.480, 258.000],
  ["M8", 292.000, 242.680],
  ["M8", 296.000, 242.680],
  ["M8", 300.000, 242.680],
  ["M8", 304.000, 242.680],
  ["M8", 308.000, 242.680],
  ["M9", 350.680, 242.000],
  ["M9", 350.680, 246.000],
  ["M9", 350.680, 250.000],
  ["M9", 350.680, 254.000],
  ["M9", 350.680, 258.000],
  ["M8", 342.000, 242.680],
  ["M8", 346.000, 242.680],
  ["M8", 350.000, 242.680],
  ["M8", 354.000, 242.680],
  ["M8", 358.000, 242.680],
  ["M9", 48.280, 292.000],
  ["M9", 48.280, 296.000],
  ["M9", 48.280, 300.000],
  ["M9", 48.280, 304.000],
  ["M9", 48.280, 308.000],
  ["M8", 42.000, 307.480],
  ["M8", 46.000, 307.480],
  ["M8", 50.000, 307.480],
  ["M8", 54.000, 307.480],
  ["M8", 58.000, 307.480],
  ["M9", 91.480, 292.000],
  ["M9", 91.480, 296.000],
  ["M9", 91.480, 300.000],
  ["M9", 91.480, 304.000],
  ["M9", 91.480, 308.000],
  ["M8", 92.000, 307.480],
  ["M8", 96.000, 307.480],
  ["M8", 100.000, 307.480],
  ["M8", 104.000, 307.480],
  ["M8", 108.000, 307.480],
  ["M9", 156.280, 292.000],
  ["M9", 156.280, 296.000],
  ["M9", 156.280, 300.000],
  ["M9", 156.280, 304.000],
  ["M9", 156.280, 308.000],
  ["M8", 142.000, 307.480],
  ["M8", 146.000, 307.480],
  ["M8", 150.000, 307.480],
  ["M8", 154.000, 307.480],
  ["M8", 158.000, 307.480],
  ["M9", 199.480, 292.000],
  ["M9", 199.480, 296.000],
  ["M9", 199.480, 300.000],
  ["M9", 199.480, 304.000],
  ["M9", 199.480, 308.000],
  ["M8", 192.000, 307.480],
  ["M8", 196.000, 307.480],
  ["M8", 200.000, 307.480],
  ["M8", 204.000, 307.480],
  ["M8", 208.000, 307.480],
  ["M9", 242.680, 292.000],
  ["M9", 242.680, 296.000],
  ["M9", 242.680, 300.000],
  ["M9", 242.680, 304.000],
  ["M9", 242.680, 308.000],
  ["M8", 242.000, 307.480],
  ["M8", 246.000, 307.480],
  ["M8", 250.000, 307.480],
  ["M8", 254.000, 307.480],
  ["M8", 258.000, 307.480],
  ["M9", 307.480, 292.000],
  ["M9", 307.480, 296.000],
  ["M9", 307.480, 300.000],
  ["M9", 307.480, 304.000],
  ["M9", 307.480, 308.000],
  ["M8", 292.000, 307.480],
  ["M8", 296.000, 307.480],
  ["M8", 300.000, 307.480],
  ["M8", 304.000, 307.480],
  ["M8", 308.000, 307.480],
  ["M9", 350.680, 292.000],
  ["M9", 350.680, 296.000],
  ["M9", 350.680, 300.000],
  ["M9", 350.680, 304.000],
  ["M9", 350.680, 308.000],
  ["M8", 342.000, 307.480],
  ["M8", 346.000, 307.480],
  ["M8", 350.000, 307.480],
  ["M8", 354.000, 307.480],
  ["M8", 358.000, 307.480],
  ["M9", 48.280, 342.000],
  ["M9", 48.280, 346.000],
  ["M9", 48.280, 350.000],
  ["M9", 48.280, 354.000],
  ["M9", 48.280, 358.000],
  ["M8", 42.000, 350.680],
  ["M8", 46.000, 350.680],
  ["M8", 50.000, 350.680],
  ["M8", 54.000, 350.680],
  ["M8", 58.000, 350.680],
  ["M9", 91.480, 342.000],
  ["M9", 91.480, 346.000],
  ["M9", 91.480, 350.000],
  ["M9", 91.480, 354.000],
  ["M9", 91.480, 358.000],
  ["M8", 92.000, 350.680],
  ["M8", 96.000, 350.680],
  ["M8", 100.000, 350.680],
  ["M8", 104.000, 350.680],
  ["M8", 108.000, 350.680],
  ["M9", 156.280, 342.000],
  ["M9", 156.280, 346.000],
  ["M9", 156.280, 350.000],
  ["M9", 156.280, 354.000],
  ["M9", 156.280, 358.000],
  ["M8", 142.000, 350.680],
  ["M8", 146.000, 350.680],
  ["M8", 150.000, 350.680],
  ["M8", 154.000, 350.680],
  ["M8", 158.000, 350.680],
  ["M9", 199.480, 342.000],
  ["M9", 199.480, 346.000],
  ["M9", 199.480, 350.000],
  ["M9", 199.480, 354.000],
  ["M9", 199.480, 358.000],
  ["M8", 192.000, 350.680],
  ["M8", 196.000, 350.680],
  ["M8", 200.000, 350.680],
  ["M8", 204.000, 350.680],
  ["M8", 208.000, 350.680],
  ["M9", 242.680, 342.000],
  ["M9", 242.680, 346.000],
  ["M9", 242.680, 350.000],
  ["M9", 242.680, 354.000],
  ["M9", 242.680, 358.000],
  ["M8", 242.000, 350.680],
  ["M8", 246.000, 350.680],
  ["M8", 250.000, 350.680],
  ["M8", 254.000, 350.680],
  ["M8", 258.000, 350.680],
  ["M9", 307.480, 342.000],
  ["M9", 307.480, 346.000],
  ["M9", 307.480, 350.000],
  ["M9", 307.480, 354.000],
  ["M9", 307.480, 358.000],
  ["M8", 292.000, 350.680],
  ["M8", 296.000, 350.680],
  ["M8", 300.000, 350.680],
  ["M8", 304.000, 350.680],
  ["M8", 308.000, 350.680],
  ["M9", 350.680, 342.000],
  ["M9", 350.680, 346.000],
  ["M9", 350.680, 350.000],
  ["M9", 350.680, 354.000],
  ["M9", 350.680, 358.000],
  ["M8", 342.000, 350.680],
  ["M8", 346.000, 350.680],
  ["M8", 350.000, 350.680],
  ["M8", 354.000, 350.680],
  ["M8", 358.000, 350.680],
]
# VDD_PLL: its own bump at the north end of its strap
sources.VDD_PLL = [["M7", 183.388, 36.580]]
# VSS_PLL: its own bump at the north end of its strap
sources.VSS_PLL = [["M7", 211.388, 36.580]]
# END bump feed points
