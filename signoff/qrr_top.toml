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
