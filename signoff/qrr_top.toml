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
  ["M9", 30.080, 17.000],
  ["M9", 30.080, 21.000],
  ["M9", 30.080, 25.000],
  ["M9", 30.080, 29.000],
  ["M9", 30.080, 33.000],
  ["M8", 17.000, 30.080],
  ["M8", 21.000, 30.080],
  ["M8", 25.000, 30.080],
  ["M8", 29.000, 30.080],
  ["M8", 33.000, 30.080],
  ["M9", 73.280, 17.000],
  ["M9", 73.280, 21.000],
  ["M9", 73.280, 25.000],
  ["M9", 73.280, 29.000],
  ["M9", 73.280, 33.000],
  ["M8", 67.000, 30.080],
  ["M8", 71.000, 30.080],
  ["M8", 75.000, 30.080],
  ["M8", 79.000, 30.080],
  ["M8", 83.000, 30.080],
  ["M9", 127.280, 17.000],
  ["M9", 127.280, 21.000],
  ["M9", 127.280, 25.000],
  ["M9", 127.280, 29.000],
  ["M9", 127.280, 33.000],
  ["M8", 117.000, 30.080],
  ["M8", 121.000, 30.080],
  ["M8", 125.000, 30.080],
  ["M8", 129.000, 30.080],
  ["M8", 133.000, 30.080],
  ["M8", 233.000, 30.080],
  ["M9", 278.480, 17.000],
  ["M9", 278.480, 21.000],
  ["M9", 278.480, 25.000],
  ["M9", 278.480, 29.000],
  ["M9", 278.480, 33.000],
  ["M8", 267.000, 30.080],
  ["M8", 271.000, 30.080],
  ["M8", 275.000, 30.080],
  ["M8", 279.000, 30.080],
  ["M8", 283.000, 30.080],
  ["M9", 321.680, 17.000],
  ["M9", 321.680, 21.000],
  ["M9", 321.680, 25.000],
  ["M9", 321.680, 29.000],
  ["M9", 321.680, 33.000],
  ["M8", 317.000, 30.080],
  ["M8", 321.000, 30.080],
  ["M8", 325.000, 30.080],
  ["M8", 329.000, 30.080],
  ["M8", 333.000, 30.080],
  ["M9", 375.680, 17.000],
  ["M9", 375.680, 21.000],
  ["M9", 375.680, 25.000],
  ["M9", 375.680, 29.000],
  ["M9", 375.680, 33.000],
  ["M8", 367.000, 30.080],
  ["M8", 371.000, 30.080],
  ["M8", 375.000, 30.080],
  ["M8", 379.000, 30.080],
  ["M8", 383.000, 30.080],
  ["M9", 30.080, 67.000],
  ["M9", 30.080, 71.000],
  ["M9", 30.080, 75.000],
  ["M9", 30.080, 79.000],
  ["M9", 30.080, 83.000],
  ["M8", 17.000, 73.280],
  ["M8", 21.000, 73.280],
  ["M8", 25.000, 73.280],
  ["M8", 29.000, 73.280],
  ["M8", 33.000, 73.280],
  ["M9", 73.280, 67.000],
  ["M9", 73.280, 71.000],
  ["M9", 73.280, 75.000],
  ["M9", 73.280, 79.000],
  ["M9", 73.280, 83.000],
  ["M8", 67.000, 73.280],
  ["M8", 71.000, 73.280],
  ["M8", 75.000, 73.280],
  ["M8", 79.000, 73.280],
  ["M8", 83.000, 73.280],
  ["M9", 127.280, 67.000],
  ["M9", 127.280, 71.000],
  ["M9", 127.280, 75.000],
  ["M9", 127.280, 79.000],
  ["M9", 127.280, 83.000],
  ["M8", 117.000, 73.280],
  ["M8", 121.000, 73.280],
  ["M8", 125.000, 73.280],
  ["M8", 129.000, 73.280],
  ["M8", 133.000, 73.280],
  ["M9", 170.480, 67.000],
  ["M9", 170.480, 71.000],
  ["M9", 170.480, 75.000],
  ["M9", 170.480, 79.000],
  ["M9", 170.480, 83.000],
  ["M8", 167.000, 73.280],
  ["M8", 171.000, 73.280],
  ["M8", 175.000, 73.280],
  ["M8", 179.000, 73.280],
  ["M8", 183.000, 73.280],
  ["M9", 224.480, 67.000],
  ["M9", 224.480, 71.000],
  ["M9", 224.480, 75.000],
  ["M9", 224.480, 79.000],
  ["M9", 224.480, 83.000],
  ["M8", 217.000, 73.280],
  ["M8", 221.000, 73.280],
  ["M8", 225.000, 73.280],
  ["M8", 229.000, 73.280],
  ["M8", 233.000, 73.280],
  ["M9", 278.480, 67.000],
  ["M9", 278.480, 71.000],
  ["M9", 278.480, 75.000],
  ["M9", 278.480, 79.000],
  ["M9", 278.480, 83.000],
  ["M8", 267.000, 73.280],
  ["M8", 271.000, 73.280],
  ["M8", 275.000, 73.280],
  ["M8", 279.000, 73.280],
  ["M8", 283.000, 73.280],
  ["M9", 321.680, 67.000],
  ["M9", 321.680, 71.000],
  ["M9", 321.680, 75.000],
  ["M9", 321.680, 79.000],
  ["M9", 321.680, 83.000],
  ["M8", 317.000, 73.280],
  ["M8", 321.000, 73.280],
  ["M8", 325.000, 73.280],
  ["M8", 329.000, 73.280],
  ["M8", 333.000, 73.280],
  ["M9", 375.680, 67.000],
  ["M9", 375.680, 71.000],
  ["M9", 375.680, 75.000],
  ["M9", 375.680, 79.000],
  ["M9", 375.680, 83.000],
  ["M8", 367.000, 73.280],
  ["M8", 371.000, 73.280],
  ["M8", 375.000, 73.280],
  ["M8", 379.000, 73.280],
  ["M8", 383.000, 73.280],
  ["M9", 30.080, 117.000],
  ["M9", 30.080, 121.000],
  ["M9", 30.080, 125.000],
  ["M9", 30.080, 129.000],
  ["M9", 30.080, 133.000],
  ["M8", 17.000, 127.280],
  ["M8", 21.000, 127.280],
  ["M8", 25.000, 127.280],
  ["M8", 29.000, 127.280],
  ["M8", 33.000, 127.280],
  ["M9", 73.280, 117.000],
  ["M9", 73.280, 121.000],
  ["M9", 73.280, 125.000],
  ["M9", 73.280, 129.000],
  ["M9", 73.280, 133.000],
  ["M8", 67.000, 127.280],
  ["M8", 71.000, 127.280],
  ["M8", 75.000, 127.280],
  ["M8", 79.000, 127.280],
  ["M8", 83.000, 127.280],
  ["M9", 127.280, 117.000],
  ["M9", 127.280, 121.000],
  ["M9", 127.280, 125.000],
  ["M9", 127.280, 129.000],
  ["M9", 127.280, 133.000],
  ["M8", 117.000, 127.280],
  ["M8", 121.000, 127.280],
  ["M8", 125.000, 127.280],
  ["M8", 129.000, 127.280],
  ["M8", 133.000, 127.280],
  ["M9", 170.480, 117.000],
  ["M9", 170.480, 121.000],
  ["M9", 170.480, 125.000],
  ["M9", 170.480, 129.000],
  ["M9", 170.480, 133.000],
  ["M8", 167.000, 127.280],
  ["M8", 171.000, 127.280],
  ["M8", 175.000, 127.280],
  ["M8", 179.000, 127.280],
  ["M8", 183.000, 127.280],
  ["M9", 224.480, 117.000],
  ["M9", 224.480, 121.000],
  ["M9", 224.480, 125.000],
  ["M9", 224.480, 129.000],
  ["M9", 224.480, 133.000],
  ["M8", 217.000, 127.280],
  ["M8", 221.000, 127.280],
  ["M8", 225.000, 127.280],
  ["M8", 229.000, 127.280],
  ["M8", 233.000, 127.280],
  ["M9", 278.480, 117.000],
  ["M9", 278.480, 121.000],
  ["M9", 278.480, 125.000],
  ["M9", 278.480, 129.000],
  ["M9", 278.480, 133.000],
  ["M8", 267.000, 127.280],
  ["M8", 271.000, 127.280],
  ["M8", 275.000, 127.280],
  ["M8", 279.000, 127.280],
  ["M8", 283.000, 127.280],
  ["M9", 321.680, 117.000],
  ["M9", 321.680, 121.000],
  ["M9", 321.680, 125.000],
  ["M9", 321.680, 129.000],
  ["M9", 321.680, 133.000],
  ["M8", 317.000, 127.280],
  ["M8", 321.000, 127.280],
  ["M8", 325.000, 127.280],
  ["M8", 329.000, 127.280],
  ["M8", 333.000, 127.280],
  ["M9", 375.680, 117.000],
  ["M9", 375.680, 121.000],
  ["M9", 375.680, 125.000],
  ["M9", 375.680, 129.000],
  ["M9", 375.680, 133.000],
  ["M8", 367.000, 127.280],
  ["M8", 371.000, 127.280],
  ["M8", 375.000, 127.280],
  ["M8", 379.000, 127.280],
  ["M8", 383.000, 127.280],
  ["M9", 30.080, 167.000],
  ["M9", 30.080, 171.000],
  ["M9", 30.080, 175.000],
  ["M9", 30.080, 179.000],
  ["M9", 30.080, 183.000],
  ["M8", 17.000, 170.480],
  ["M8", 21.000, 170.480],
  ["M8", 25.000, 170.480],
  ["M8", 29.000, 170.480],
  ["M8", 33.000, 170.480],
  ["M9", 73.280, 167.000],
  ["M9", 73.280, 171.000],
  ["M9", 73.280, 175.000],
  ["M9", 73.280, 179.000],
  ["M9", 73.280, 183.000],
  ["M8", 67.000, 170.480],
  ["M8", 71.000, 170.480],
  ["M8", 75.000, 170.480],
  ["M8", 79.000, 170.480],
  ["M8", 83.000, 170.480],
  ["M9", 127.280, 167.000],
  ["M9", 127.280, 171.000],
  ["M9", 127.280, 175.000],
  ["M9", 127.280, 179.000],
  ["M9", 127.280, 183.000],
  ["M8", 117.000, 170.480],
  ["M8", 121.000, 170.480],
  ["M8", 125.000, 170.480],
  ["M8", 129.000, 170.480],
  ["M8", 133.000, 170.480],
  ["M9", 170.480, 167.000],
  ["M9", 170.480, 171.000],
  ["M9", 170.480, 175.000],
  ["M9", 170.480, 179.000],
  ["M9", 170.480, 183.000],
  ["M8", 167.000, 170.480],
  ["M8", 171.000, 170.480],
  ["M8", 175.000, 170.480],
  ["M8", 179.000, 170.480],
  ["M8", 183.000, 170.480],
  ["M9", 224.480, 167.000],
  ["M9", 224.480, 171.000],
  ["M9", 224.480, 175.000],
  ["M9", 224.480, 179.000],
  ["M9", 224.480, 183.000],
  ["M8", 217.000, 170.480],
  ["M8", 221.000, 170.480],
  ["M8", 225.000, 170.480],
  ["M8", 229.000, 170.480],
  ["M8", 233.000, 170.480],
  ["M9", 278.480, 167.000],
  ["M9", 278.480, 171.000],
  ["M9", 278.480, 175.000],
  ["M9", 278.480, 179.000],
  ["M9", 278.480, 183.000],
  ["M8", 267.000, 170.480],
  ["M8", 271.000, 170.480],
  ["M8", 275.000, 170.480],
  ["M8", 279.000, 170.480],
  ["M8", 283.000, 170.480],
  ["M9", 321.680, 167.000],
  ["M9", 321.680, 171.000],
  ["M9", 321.680, 175.000],
  ["M9", 321.680, 179.000],
  ["M9", 321.680, 183.000],
  ["M8", 317.000, 170.480],
  ["M8", 321.000, 170.480],
  ["M8", 325.000, 170.480],
  ["M8", 329.000, 170.480],
  ["M8", 333.000, 170.480],
  ["M9", 375.680, 167.000],
  ["M9", 375.680, 171.000],
  ["M9", 375.680, 175.000],
  ["M9", 375.680, 179.000],
  ["M9", 375.680, 183.000],
  ["M8", 367.000, 170.480],
  ["M8", 371.000, 170.480],
  ["M8", 375.000, 170.480],
  ["M8", 379.000, 170.480],
  ["M8", 383.000, 170.480],
  ["M9", 30.080, 217.000],
  ["M9", 30.080, 221.000],
  ["M9", 30.080, 225.000],
  ["M9", 30.080, 229.000],
  ["M9", 30.080, 233.000],
  ["M8", 17.000, 224.480],
  ["M8", 21.000, 224.480],
  ["M8", 25.000, 224.480],
  ["M8", 29.000, 224.480],
  ["M8", 33.000, 224.480],
  ["M9", 73.280, 217.000],
  ["M9", 73.280, 221.000],
  ["M9", 73.280, 225.000],
  ["M9", 73.280, 229.000],
  ["M9", 73.280, 233.000],
  ["M8", 67.000, 224.480],
  ["M8", 71.000, 224.480],
  ["M8", 75.000, 224.480],
  ["M8", 79.000, 224.480],
  ["M8", 83.000, 224.480],
  ["M9", 127.280, 217.000],
  ["M9", 127.280, 221.000],
  ["M9", 127.280, 225.000],
  ["M9", 127.280, 229.000],
  ["M9", 127.280, 233.000],
  ["M8", 117.000, 224.480],
  ["M8", 121.000, 224.480],
  ["M8", 125.000, 224.480],
  ["M8", 129.000, 224.480],
  ["M8", 133.000, 224.480],
  ["M9", 170.480, 217.000],
  ["M9", 170.480, 221.000],
  ["M9", 170.480, 225.000],
  ["M9", 170.480, 229.000],
  ["M9", 170.480, 233.000],
  ["M8", 167.000, 224.480],
  ["M8", 171.000, 224.480],
  ["M8", 175.000, 224.480],
  ["M8", 179.000, 224.480],
  ["M8", 183.000, 224.480],
  ["M9", 224.480, 217.000],
  ["M9", 224.480, 221.000],
  ["M9", 224.480, 225.000],
  ["M9", 224.480, 229.000],
  ["M9", 224.480, 233.000],
  ["M8", 217.000, 224.480],
  ["M8", 221.000, 224.480],
  ["M8", 225.000, 224.480],
  ["M8", 229.000, 224.480],
  ["M8", 233.000, 224.480],
  ["M9", 278.480, 217.000],
  ["M9", 278.480, 221.000],
  ["M9", 278.480, 225.000],
  ["M9", 278.480, 229.000],
  ["M9", 278.480, 233.000],
  ["M8", 267.000, 224.480],
  ["M8", 271.000, 224.480],
  ["M8", 275.000, 224.480],
  ["M8", 279.000, 224.480],
  ["M8", 283.000, 224.480],
  ["M9", 321.680, 217.000],
  ["M9", 321.680, 221.000],
  ["M9", 321.680, 225.000],
  ["M9", 321.680, 229.000],
  ["M9", 321.680, 233.000],
  ["M8", 317.000, 224.480],
  ["M8", 321.000, 224.480],
  ["M8", 325.000, 224.480],
  ["M8", 329.000, 224.480],
  ["M8", 333.000, 224.480],
  ["M9", 375.680, 217.000],
  ["M9", 375.680, 221.000],
  ["M9", 375.680, 225.000],
  ["M9", 375.680, 229.000],
  ["M9", 375.680, 233.000],
  ["M8", 367.000, 224.480],
  ["M8", 371.000, 224.480],
  ["M8", 375.000, 224.480],
  ["M8", 379.000, 224.480],
  ["M8", 383.000, 224.480],
  ["M9", 30.080, 267.000],
  ["M9", 30.080, 271.000],
  ["M9", 30.080, 275.000],
  ["M9", 30.080, 279.000],
  ["M9", 30.080, 283.000],
  ["M8", 17.000, 278.480],
  ["M8", 21.000, 278.480],
  ["M8", 25.000, 278.480],
  ["M8", 29.000, 278.480],
  ["M8", 33.000, 278.480],
  ["M9", 73.280, 267.000],
  ["M9", 73.280, 271.000],
  ["M9", 73.280, 275.000],
  ["M9", 73.280, 279.000],
  ["M9", 73.280, 283.000],
  ["M8", 67.000, 278.480],
  ["M8", 71.000, 278.480],
  ["M8", 75.000, 278.480],
  ["M8", 79.000, 278.480],
  ["M8", 83.000, 278.480],
  ["M9", 127.280, 267.000],
  ["M9", 127.280, 271.000],
  ["M9", 127.280, 275.000],
  ["M9", 127.280, 279.000],
  ["M9", 127.280, 283.000],
  ["M8", 117.000, 278.480],
  ["M8", 121.000, 278.480],
  ["M8", 125.000, 278.480],
  ["M8", 129.000, 278.480],
  ["M8", 133.000, 278.480],
  ["M9", 170.480, 267.000],
  ["M9", 170.480, 271.000],
  ["M9", 170.480, 275.000],
  ["M9", 170.480, 279.000],
  ["M9", 170.480, 283.000],
  ["M8", 167.000, 278.480],
  ["M8", 171.000, 278.480],
  ["M8", 175.000, 278.480],
  ["M8", 179.000, 278.480],
  ["M8", 183.000, 278.480],
  ["M9", 224.480, 267.000],
  ["M9", 224.480, 271.000],
  ["M9", 224.480, 275.000],
  ["M9", 224.480, 279.000],
  ["M9", 224.480, 283.000],
  ["M8", 217.000, 278.480],
  ["M8", 221.000, 278.480],
  ["M8", 225.000, 278.480],
  ["M8", 229.000, 278.480],
  ["M8", 233.000, 278.480],
  ["M9", 278.480, 267.000],
  ["M9", 278.480, 271.000],
  ["M9", 278.480, 275.000],
  ["M9", 278.480, 279.000],
  ["M9", 278.480, 283.000],
  ["M8", 267.000, 278.480],
  ["M8", 271.000, 278.480],
  ["M8", 275.000, 278.480],
  ["M8", 279.000, 278.480],
  ["M8", 283.000, 278.480],
  ["M9", 321.680, 267.000],
  ["M9", 321.680, 271.000],
  ["M9", 321.680, 275.000],
  ["M9", 321.680, 279.000],
  ["M9", 321.680, 283.000],
  ["M8", 317.000, 278.480],
  ["M8", 321.000, 278.480],
  ["M8", 325.000, 278.480],
  ["M8", 329.000, 278.480],
  ["M8", 333.000, 278.480],
  ["M9", 375.680, 267.000],
  ["M9", 375.680, 271.000],
  ["M9", 375.680, 275.000],
  ["M9", 375.680, 279.000],
  ["M9", 375.680, 283.000],
  ["M8", 367.000, 278.480],
  ["M8", 371.000, 278.480],
  ["M8", 375.000, 278.480],
  ["M8", 379.000, 278.480],
  ["M8", 383.000, 278.480],
  ["M9", 30.080, 317.000],
  ["M9", 30.080, 321.000],
  ["M9", 30.080, 325.000],
  ["M9", 30.080, 329.000],
  ["M9", 30.080, 333.000],
  ["M8", 17.000, 321.680],
  ["M8", 21.000, 321.680],
  ["M8", 25.000, 321.680],
  ["M8", 29.000, 321.680],
  ["M8", 33.000, 321.680],
  ["M9", 73.280, 317.000],
  ["M9", 73.280, 321.000],
  ["M9", 73.280, 325.000],
  ["M9", 73.280, 329.000],
  ["M9", 73.280, 333.000],
  ["M8", 67.000, 321.680],
  ["M8", 71.000, 321.680],
  ["M8", 75.000, 321.680],
  ["M8", 79.000, 321.680],
  ["M8", 83.000, 321.680],
  ["M9", 127.280, 317.000],
  ["M9", 127.280, 321.000],
  ["M9", 127.280, 325.000],
  ["M9", 127.280, 329.000],
  ["M9", 127.280, 333.000],
  ["M8", 117.000, 321.680],
  ["M8", 121.000, 321.680],
  ["M8", 125.000, 321.680],
  ["M8", 129.000, 321.680],
  ["M8", 133.000, 321.680],
  ["M9", 170.480, 317.000],
  ["M9", 170.480, 321.000],
  ["M9", 170.480, 325.000],
  ["M9", 170.480, 329.000],
  ["M9", 170.480, 333.000],
  ["M8", 167.000, 321.680],
  ["M8", 171.000, 321.680],
  ["M8", 175.000, 321.680],
  ["M8", 179.000, 321.680],
  ["M8", 183.000, 321.680],
  ["M9", 224.480, 317.000],
  ["M9", 224.480, 321.000],
  ["M9", 224.480, 325.000],
  ["M9", 224.480, 329.000],
  ["M9", 224.480, 333.000],
  ["M8", 217.000, 321.680],
  ["M8", 221.000, 321.680],
  ["M8", 225.000, 321.680],
  ["M8", 229.000, 321.680],
  ["M8", 233.000, 321.680],
  ["M9", 278.480, 317.000],
  ["M9", 278.480, 321.000],
  ["M9", 278.480, 325.000],
  ["M9", 278.480, 329.000],
  ["M9", 278.480, 333.000],
  ["M8", 267.000, 321.680],
  ["M8", 271.000, 321.680],
  ["M8", 275.000, 321.680],
  ["M8", 279.000, 321.680],
  ["M8", 283.000, 321.680],
  ["M9", 321.680, 317.000],
  ["M9", 321.680, 321.000],
  ["M9", 321.680, 325.000],
  ["M9", 321.680, 329.000],
  ["M9", 321.680, 333.000],
  ["M8", 317.000, 321.680],
  ["M8", 321.000, 321.680],
  ["M8", 325.000, 321.680],
  ["M8", 329.000, 321.680],
  ["M8", 333.000, 321.680],
  ["M9", 375.680, 317.000],
  ["M9", 375.680, 321.000],
  ["M9", 375.680, 325.000],
  ["M9", 375.680, 329.000],
  ["M9", 375.680, 333.000],
  ["M8", 367.000, 321.680],
  ["M8", 371.000, 321.680],
  ["M8", 375.000, 321.680],
  ["M8", 379.000, 321.680],
  ["M8", 383.000, 321.680],
  ["M9", 30.080, 367.000],
  ["M9", 30.080, 371.000],
  ["M9", 30.080, 375.000],
  ["M9", 30.080, 379.000],
  ["M9", 30.080, 383.000],
  ["M8", 17.000, 375.680],
  ["M8", 21.000, 375.680],
  ["M8", 25.000, 375.680],
  ["M8", 29.000, 375.680],
  ["M8", 33.000, 375.680],
  ["M9", 73.280, 367.000],
  ["M9", 73.280, 371.000],
  ["M9", 73.280, 375.000],
  ["M9", 73.280, 379.000],
  ["M9", 73.280, 383.000],
  ["M8", 67.000, 375.680],
  ["M8", 71.000, 375.680],
  ["M8", 75.000, 375.680],
  ["M8", 79.000, 375.680],
  ["M8", 83.000, 375.680],
  ["M9", 127.280, 367.000],
  ["M9", 127.280, 371.000],
  ["M9", 127.280, 375.000],
  ["M9", 127.280, 379.000],
  ["M9", 127.280, 383.000],
  ["M8", 117.000, 375.680],
  ["M8", 121.000, 375.680],
  ["M8", 125.000, 375.680],
  ["M8", 129.000, 375.680],
  ["M8", 133.000, 375.680],
  ["M9", 170.480, 367.000],
  ["M9", 170.480, 371.000],
  ["M9", 170.480, 375.000],
  ["M9", 170.480, 379.000],
  ["M9", 170.480, 383.000],
  ["M8", 167.000, 375.680],
  ["M8", 171.000, 375.680],
  ["M8", 175.000, 375.680],
  ["M8", 179.000, 375.680],
  ["M8", 183.000, 375.680],
  ["M9", 224.480, 367.000],
  ["M9", 224.480, 371.000],
  ["M9", 224.480, 375.000],
  ["M9", 224.480, 379.000],
  ["M9", 224.480, 383.000],
  ["M8", 217.000, 375.680],
  ["M8", 221.000, 375.680],
  ["M8", 225.000, 375.680],
  ["M8", 229.000, 375.680],
  ["M8", 233.000, 375.680],
  ["M9", 278.480, 367.000],
  ["M9", 278.480, 371.000],
  ["M9", 278.480, 375.000],
  ["M9", 278.480, 379.000],
  ["M9", 278.480, 383.000],
  ["M8", 267.000, 375.680],
  ["M8", 271.000, 375.680],
  ["M8", 275.000, 375.680],
  ["M8", 279.000, 375.680],
  ["M8", 283.000, 375.680],
  ["M9", 321.680, 367.000],
  ["M9", 321.680, 371.000],
  ["M9", 321.680, 375.000],
  ["M9", 321.680, 379.000],
  ["M9", 321.680, 383.000],
  ["M8", 317.000, 375.680],
  ["M8", 321.000, 375.680],
  ["M8", 325.000, 375.680],
  ["M8", 329.000, 375.680],
  ["M8", 333.000, 375.680],
  ["M9", 375.680, 367.000],
  ["M9", 375.680, 371.000],
  ["M9", 375.680, 375.000],
  ["M9", 375.680, 379.000],
  ["M9", 375.680, 383.000],
  ["M8", 367.000, 375.680],
  ["M8", 371.000, 375.680],
  ["M8", 375.000, 375.680],
  ["M8", 379.000, 375.680],
  ["M8", 383.000, 375.680],
]
# VSS: 49 bumps, 490 feed points
sources.VSS = [
  ["M9", 46.280, 42.000],
  ["M9", 46.280, 46.000],
  ["M9", 46.280, 50.000],
  ["M9", 46.280, 54.000],
  ["M9", 46.280, 58.000],
  ["M8", 42.000, 46.280],
  ["M8", 46.000, 46.280],
  ["M8", 50.000, 46.280],
  ["M8", 54.000, 46.280],
  ["M8", 58.000, 46.280],
  ["M9", 100.280, 42.000],
  ["M9", 100.280, 46.000],
  ["M9", 100.280, 50.000],
  ["M9", 100.280, 54.000],
  ["M9", 100.280, 58.000],
  ["M8", 92.000, 46.280],
  ["M8", 96.000, 46.280],
  ["M8", 100.000, 46.280],
  ["M8", 104.000, 46.280],
  ["M8", 108.000, 46.280],
  ["M9", 154.280, 42.000],
  ["M9", 154.280, 46.000],
  ["M9", 154.280, 50.000],
  ["M9", 154.280, 54.000],
  ["M9", 154.280, 58.000],
  ["M8", 142.000, 46.280],
  ["M8", 146.000, 46.280],
  ["M8", 150.000, 46.280],
  ["M8", 154.000, 46.280],
  ["M8", 158.000, 46.280],
  ["M9", 197.480, 42.000],
  ["M9", 197.480, 46.000],
  ["M9", 197.480, 50.000],
  ["M9", 197.480, 54.000],
  ["M9", 197.480, 58.000],
  ["M8", 192.000, 46.280],
  ["M8", 196.000, 46.280],
  ["M8", 200.000, 46.280],
  ["M8", 204.000, 46.280],
  ["M8", 208.000, 46.280],
  ["M9", 251.480, 42.000],
  ["M9", 251.480, 46.000],
  ["M9", 251.480, 50.000],
  ["M9", 251.480, 54.000],
  ["M9", 251.480, 58.000],
  ["M8", 242.000, 46.280],
  ["M8", 246.000, 46.280],
  ["M8", 250.000, 46.280],
  ["M8", 254.000, 46.280],
  ["M8", 258.000, 46.280],
  ["M9", 294.680, 42.000],
  ["M9", 294.680, 46.000],
  ["M9", 294.680, 50.000],
  ["M9", 294.680, 54.000],
  ["M9", 294.680, 58.000],
  ["M8", 292.000, 46.280],
  ["M8", 296.000, 46.280],
  ["M8", 300.000, 46.280],
  ["M8", 304.000, 46.280],
  ["M8", 308.000, 46.280],
  ["M9", 348.680, 42.000],
  ["M9", 348.680, 46.000],
  ["M9", 348.680, 50.000],
  ["M9", 348.680, 54.000],
  ["M9", 348.680, 58.000],
  ["M8", 342.000, 46.280],
  ["M8", 346.000, 46.280],
  ["M8", 350.000, 46.280],
  ["M8", 354.000, 46.280],
  ["M8", 358.000, 46.280],
  ["M9", 46.280, 92.000],
  ["M9", 46.280, 96.000],
  ["M9", 46.280, 100.000],
  ["M9", 46.280, 104.000],
  ["M9", 46.280, 108.000],
  ["M8", 42.000, 100.280],
  ["M8", 46.000, 100.280],
  ["M8", 50.000, 100.280],
  ["M8", 54.000, 100.280],
  ["M8", 58.000, 100.280],
  ["M9", 100.280, 92.000],
  ["M9", 100.280, 96.000],
  ["M9", 100.280, 100.000],
  ["M9", 100.280, 104.000],
  ["M9", 100.280, 108.000],
  ["M8", 92.000, 100.280],
  ["M8", 96.000, 100.280],
  ["M8", 100.000, 100.280],
  ["M8", 104.000, 100.280],
  ["M8", 108.000, 100.280],
  ["M9", 154.280, 92.000],
  ["M9", 154.280, 96.000],
  ["M9", 154.280, 100.000],
  ["M9", 154.280, 104.000],
  ["M9", 154.280, 108.000],
  ["M8", 142.000, 100.280],
  ["M8", 146.000, 100.280],
  ["M8", 150.000, 100.280],
  ["M8", 154.000, 100.280],
  ["M8", 158.000, 100.280],
  ["M9", 197.480, 92.000],
  ["M9", 197.480, 96.000],
  ["M9", 197.480, 100.000],
  ["M9", 197.480, 104.000],
  ["M9", 197.480, 108.000],
  ["M8", 192.000, 100.280],
  ["M8", 196.000, 100.280],
  ["M8", 200.000, 100.280],
  ["M8", 204.000, 100.280],
  ["M8", 208.000, 100.280],
  ["M9", 251.480, 92.000],
  ["M9", 251.480, 96.000],
  ["M9", 251.480, 100.000],
  ["M9", 251.480, 104.000],
  ["M9", 251.480, 108.000],
  ["M8", 242.000, 100.280],
  ["M8", 246.000, 100.280],
  ["M8", 250.000, 100.280],
  ["M8", 254.000, 100.280],
  ["M8", 258.000, 100.280],
  ["M9", 294.680, 92.000],
  ["M9", 294.680, 96.000],
  ["M9", 294.680, 100.000],
  ["M9", 294.680, 104.000],
  ["M9", 294.680, 108.000],
  ["M8", 292.000, 100.280],
  ["M8", 296.000, 100.280],
  ["M8", 300.000, 100.280],
  ["M8", 304.000, 100.280],
  ["M8", 308.000, 100.280],
  ["M9", 348.680, 92.000],
  ["M9", 348.680, 96.000],
  ["M9", 348.680, 100.000],
  ["M9", 348.680, 104.000],
  ["M9", 348.680, 108.000],
  ["M8", 342.000, 100.280],
  ["M8", 346.000, 100.280],
  ["M8", 350.000, 100.280],
  ["M8", 354.000, 100.280],
  ["M8", 358.000, 100.280],
  ["M9", 46.280, 142.000],
  ["M9", 46.280, 146.000],
  ["M9", 46.280, 150.000],
  ["M9", 46.280, 154.000],
  ["M9", 46.280, 158.000],
  ["M8", 42.000, 154.280],
  ["M8", 46.000, 154.280],
  ["M8", 50.000, 154.280],
  ["M8", 54.000, 154.280],
  ["M8", 58.000, 154.280],
  ["M9", 100.280, 142.000],
  ["M9", 100.280, 146.000],
  ["M9", 100.280, 150.000],
  ["M9", 100.280, 154.000],
  ["M9", 100.280, 158.000],
  ["M8", 92.000, 154.280],
  ["M8", 96.000, 154.280],
  ["M8", 100.000, 154.280],
  ["M8", 104.000, 154.280],
  ["M8", 108.000, 154.280],
  ["M9", 154.280, 142.000],
  ["M9", 154.280, 146.000],
  ["M9", 154.280, 150.000],
  ["M9", 154.280, 154.000],
  ["M9", 154.280, 158.000],
  ["M8", 142.000, 154.280],
  ["M8", 146.000, 154.280],
  ["M8", 150.000, 154.280],
  ["M8", 154.000, 154.280],
  ["M8", 158.000, 154.280],
  ["M9", 197.480, 142.000],
  ["M9", 197.480, 146.000],
  ["M9", 197.480, 150.000],
  ["M9", 197.480, 154.000],
  ["M9", 197.480, 158.000],
  ["M8", 192.000, 154.280],
  ["M8", 196.000, 154.280],
  ["M8", 200.000, 154.280],
  ["M8", 204.000, 154.280],
  ["M8", 208.000, 154.280],
  ["M9", 251.480, 142.000],
  ["M9", 251.480, 146.000],
  ["M9", 251.480, 150.000],
  ["M9", 251.480, 154.000],
  ["M9", 251.480, 158.000],
  ["M8", 242.000, 154.280],
  ["M8", 246.000, 154.280],
  ["M8", 250.000, 154.280],
  ["M8", 254.000, 154.280],
  ["M8", 258.000, 154.280],
  ["M9", 294.680, 142.000],
  ["M9", 294.680, 146.000],
  ["M9", 294.680, 150.000],
  ["M9", 294.680, 154.000],
  ["M9", 294.680, 158.000],
  ["M8", 292.000, 154.280],
  ["M8", 296.000, 154.280],
  ["M8", 300.000, 154.280],
  ["M8", 304.000, 154.280],
  ["M8", 308.000, 154.280],
  ["M9", 348.680, 142.000],
  ["M9", 348.680, 146.000],
  ["M9", 348.680, 150.000],
  ["M9", 348.680, 154.000],
  ["M9", 348.680, 158.000],
  ["M8", 342.000, 154.280],
  ["M8", 346.000, 154.280],
  ["M8", 350.000, 154.280],
  ["M8", 354.000, 154.280],
  ["M8", 358.000, 154.280],
  ["M9", 46.280, 192.000],
  ["M9", 46.280, 196.000],
  ["M9", 46.280, 200.000],
  ["M9", 46.280, 204.000],
  ["M9", 46.280, 208.000],
  ["M8", 42.000, 197.480],
  ["M8", 46.000, 197.480],
  ["M8", 50.000, 197.480],
  ["M8", 54.000, 197.480],
  ["M8", 58.000, 197.480],
  ["M9", 100.280, 192.000],
  ["M9", 100.280, 196.000],
  ["M9", 100.280, 200.000],
  ["M9", 100.280, 204.000],
  ["M9", 100.280, 208.000],
  ["M8", 92.000, 197.480],
  ["M8", 96.000, 197.480],
  ["M8", 100.000, 197.480],
  ["M8", 104.000, 197.480],
  ["M8", 108.000, 197.480],
  ["M9", 154.280, 192.000],
  ["M9", 154.280, 196.000],
  ["M9", 154.280, 200.000],
  ["M9", 154.280, 204.000],
  ["M9", 154.280, 208.000],
  ["M8", 142.000, 197.480],
  ["M8", 146.000, 197.480],
  ["M8", 150.000, 197.480],
  ["M8", 154.000, 197.480],
  ["M8", 158.000, 197.480],
  ["M9", 197.480, 192.000],
  ["M9", 197.480, 196.000],
  ["M9", 197.480, 200.000],
  ["M9", 197.480, 204.000],
  ["M9", 197.480, 208.000],
  ["M8", 192.000, 197.480],
  ["M8", 196.000, 197.480],
  ["M8", 200.000, 197.480],
  ["M8", 204.000, 197.480],
  ["M8", 208.000, 197.480],
  ["M9", 251.480, 192.000],
  ["M9", 251.480, 196.000],
  ["M9", 251.480, 200.000],
  ["M9", 251.480, 204.000],
  ["M9", 251.480, 208.000],
  ["M8", 242.000, 197.480],
  ["M8", 246.000, 197.480],
  ["M8", 250.000, 197.480],
  ["M8", 254.000, 197.480],
  ["M8", 258.000, 197.480],
  ["M9", 294.680, 192.000],
  ["M9", 294.680, 196.000],
  ["M9", 294.680, 200.000],
  ["M9", 294.680, 204.000],
  ["M9", 294.680, 208.000],
  ["M8", 292.000, 197.480],
  ["M8", 296.000, 197.480],
  ["M8", 300.000, 197.480],
  ["M8", 304.000, 197.480],
  ["M8", 308.000, 197.480],
  ["M9", 348.680, 192.000],
  ["M9", 348.680, 196.000],
  ["M9", 348.680, 200.000],
  ["M9", 348.680, 204.000],
  ["M9", 348.680, 208.000],
  ["M8", 342.000, 197.480],
  ["M8", 346.000, 197.480],
  ["M8", 350.000, 197.480],
  ["M8", 354.000, 197.480],
  ["M8", 358.000, 197.480],
  ["M9", 46.280, 242.000],
  ["M9", 46.280, 246.000],
  ["M9", 46.280, 250.000],
  ["M9", 46.280, 254.000],
  ["M9", 46.280, 258.000],
  ["M8", 42.000, 251.480],
  ["M8", 46.000, 251.480],
  ["M8", 50.000, 251.480],
  ["M8", 54.000, 251.480],
  ["M8", 58.000, 251.480],
  ["M9", 100.280, 242.000],
  ["M9", 100.280, 246.000],
  ["M9", 100.280, 250.000],
  ["M9", 100.280, 254.000],
  ["M9", 100.280, 258.000],
  ["M8", 92.000, 251.480],
  ["M8", 96.000, 251.480],
  ["M8", 100.000, 251.480],
  ["M8", 104.000, 251.480],
  ["M8", 108.000, 251.480],
  ["M9", 154.280, 242.000],
  ["M9", 154.280, 246.000],
  ["M9", 154.280, 250.000],
  ["M9", 154.280, 254.000],
  ["M9", 154.280, 258.000],
  ["M8", 142.000, 251.480],
  ["M8", 146.000, 251.480],
  ["M8", 150.000, 251.480],
  ["M8", 154.000, 251.480],
  ["M8", 158.000, 251.480],
  ["M9", 197.480, 242.000],
  ["M9", 197.480, 246.000],
  ["M9", 197.480, 250.000],
  ["M9", 197.480, 254.000],
  ["M9", 197.480, 258.000],
  ["M8", 192.000, 251.480],
  ["M8", 196.000, 251.480],
  ["M8", 200.000, 251.480],
  ["M8", 204.000, 251.480],
  ["M8", 208.000, 251.480],
  ["M9", 251.480, 242.000],
  ["M9", 251.480, 246.000],
  ["M9", 251.480, 250.000],
  ["M9", 251.480, 254.000],
  ["M9", 251.480, 258.000],
  ["M8", 242.000, 251.480],
  ["M8", 246.000, 251.480],
  ["M8", 250.000, 251.480],
  ["M8", 254.000, 251.480],
  ["M8", 258.000, 251.480],
  ["M9", 294.680, 242.000],
  ["M9", 294.680, 246.000],
  ["M9", 294.680, 250.000],
  ["M9", 294.680, 254.000],
  ["M9", 294.680, 258.000],
  ["M8", 292.000, 251.480],
  ["M8", 296.000, 251.480],
  ["M8", 300.000, 251.480],
  ["M8", 304.000, 251.480],
  ["M8", 308.000, 251.480],
  ["M9", 348.680, 242.000],
  ["M9", 348.680, 246.000],
  ["M9", 348.680, 250.000],
  ["M9", 348.680, 254.000],
  ["M9", 348.680, 258.000],
  ["M8", 342.000, 251.480],
  ["M8", 346.000, 251.480],
  ["M8", 350.000, 251.480],
  ["M8", 354.000, 251.480],
  ["M8", 358.000, 251.480],
  ["M9", 46.280, 292.000],
  ["M9", 46.280, 296.000],
  ["M9", 46.280, 300.000],
  ["M9", 46.280, 304.000],
  ["M9", 46.280, 308.000],
  ["M8", 42.000, 294.680],
  ["M8", 46.000, 294.680],
  ["M8", 50.000, 294.680],
  ["M8", 54.000, 294.680],
  ["M8", 58.000, 294.680],
  ["M9", 100.280, 292.000],
  ["M9", 100.280, 296.000],
  ["M9", 100.280, 300.000],
  ["M9", 100.280, 304.000],
  ["M9", 100.280, 308.000],
  ["M8", 92.000, 294.680],
  ["M8", 96.000, 294.680],
  ["M8", 100.000, 294.680],
  ["M8", 104.000, 294.680],
  ["M8", 108.000, 294.680],
  ["M9", 154.280, 292.000],
  ["M9", 154.280, 296.000],
  ["M9", 154.280, 300.000],
  ["M9", 154.280, 304.000],
  ["M9", 154.280, 308.000],
  ["M8", 142.000, 294.680],
  ["M8", 146.000, 294.680],
  ["M8", 150.000, 294.680],
  ["M8", 154.000, 294.680],
  ["M8", 158.000, 294.680],
  ["M9", 197.480, 292.000],
  ["M9", 197.480, 296.000],
  ["M9", 197.480, 300.000],
  ["M9", 197.480, 304.000],
  ["M9", 197.480, 308.000],
  ["M8", 192.000, 294.680],
  ["M8", 196.000, 294.680],
  ["M8", 200.000, 294.680],
  ["M8", 204.000, 294.680],
  ["M8", 208.000, 294.680],
  ["M9", 251.480, 292.000],
  ["M9", 251.480, 296.000],
  ["M9", 251.480, 300.000],
  ["M9", 251.480, 304.000],
  ["M9", 251.480, 308.000],
  ["M8", 242.000, 294.680],
  ["M8", 246.000, 294.680],
  ["M8", 250.000, 294.680],
  ["M8", 254.000, 294.680],
  ["M8", 258.000, 294.680],
  ["M9", 294.680, 292.000],
  ["M9", 294.680, 296.000],
  ["M9", 294.680, 300.000],
  ["M9", 294.680, 304.000],
  ["M9", 294.680, 308.000],
  ["M8", 292.000, 294.680],
  ["M8", 296.000, 294.680],
  ["M8", 300.000, 294.680],
  ["M8", 304.000, 294.680],
  ["M8", 308.000, 294.680],
  ["M9", 348.680, 292.000],
  ["M9", 348.680, 296.000],
  ["M9", 348.680, 300.000],
  ["M9", 348.680, 304.000],
  ["M9", 348.680, 308.000],
  ["M8", 342.000, 294.680],
  ["M8", 346.000, 294.680],
  ["M8", 350.000, 294.680],
  ["M8", 354.000, 294.680],
  ["M8", 358.000, 294.680],
  ["M9", 46.280, 342.000],
  ["M9", 46.280, 346.000],
  ["M9", 46.280, 350.000],
  ["M9", 46.280, 354.000],
  ["M9", 46.280, 358.000],
  ["M8", 42.000, 348.680],
  ["M8", 46.000, 348.680],
  ["M8", 50.000, 348.680],
  ["M8", 54.000, 348.680],
  ["M8", 58.000, 348.680],
  ["M9", 100.280, 342.000],
  ["M9", 100.280, 346.000],
  ["M9", 100.280, 350.000],
  ["M9", 100.280, 354.000],
  ["M9", 100.280, 358.000],
  ["M8", 92.000, 348.680],
  ["M8", 96.000, 348.680],
  ["M8", 100.000, 348.680],
  ["M8", 104.000, 348.680],
  ["M8", 108.000, 348.680],
  ["M9", 154.280, 342.000],
  ["M9", 154.280, 346.000],
  ["M9", 154.280, 350.000],
  ["M9", 154.280, 354.000],
  ["M9", 154.280, 358.000],
  ["M8", 142.000, 348.680],
  ["M8", 146.000, 348.680],
  ["M8", 150.000, 348.680],
  ["M8", 154.000, 348.680],
  ["M8", 158.000, 348.680],
  ["M9", 197.480, 342.000],
  ["M9", 197.480, 346.000],
  ["M9", 197.480, 350.000],
  ["M9", 197.480, 354.000],
  ["M9", 197.480, 358.000],
  ["M8", 192.000, 348.680],
  ["M8", 196.000, 348.680],
  ["M8", 200.000, 348.680],
  ["M8", 204.000, 348.680],
  ["M8", 208.000, 348.680],
  ["M9", 251.480, 342.000],
  ["M9", 251.480, 346.000],
  ["M9", 251.480, 350.000],
  ["M9", 251.480, 354.000],
  ["M9", 251.480, 358.000],
  ["M8", 242.000, 348.680],
  ["M8", 246.000, 348.680],
  ["M8", 250.000, 348.680],
  ["M8", 254.000, 348.680],
  ["M8", 258.000, 348.680],
  ["M9", 294.680, 342.000],
  ["M9", 294.680, 346.000],
  ["M9", 294.680, 350.000],
  ["M9", 294.680, 354.000],
  ["M9", 294.680, 358.000],
  ["M8", 292.000, 348.680],
  ["M8", 296.000, 348.680],
  ["M8", 300.000, 348.680],
  ["M8", 304.000, 348.680],
  ["M8", 308.000, 348.680],
  ["M9", 348.680, 342.000],
  ["M9", 348.680, 346.000],
  ["M9", 348.680, 350.000],
  ["M9", 348.680, 354.000],
  ["M9", 348.680, 358.000],
  ["M8", 342.000, 348.680],
  ["M8", 346.000, 348.680],
  ["M8", 350.000, 348.680],
  ["M8", 354.000, 348.680],
  ["M8", 358.000, 348.680],
]
# VDD_PLL: its own bump at the north end of its strap
sources.VDD_PLL = [["M7", 183.388, 36.580]]
# VSS_PLL: its own bump at the north end of its strap
sources.VSS_PLL = [["M7", 211.388, 36.580]]
# END bump feed points
