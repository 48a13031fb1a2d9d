# Top level: PLL, clocking, register port, stream slices and the partitions
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = qrr_top
export DESIGN_NICKNAME = qrr_top
export SDC_FILE = $(PROJECT_DIR)/constraints/qrr_top.sdc
export PARTITION_BUDGETS = $(PROJECT_DIR)/constraints/qrr_top_budgets.tcl

# Hardened partitions (views written from their placed databases) and the PLL
PARTITION_DIR = $(PROJECT_DIR)/build
PLL_LEF ?= $(PROJECT_DIR)/views/qrr_pll.lef
PLL_LIB ?= $(PROJECT_DIR)/views/qrr_pll_ss.lib
export ADDITIONAL_LEFS = $(PARTITION_DIR)/qrr_lane/qrr_lane.lef $(PARTITION_DIR)/qrr_table/qrr_table.lef $(PLL_LEF)
export ADDITIONAL_LIBS = $(PARTITION_DIR)/qrr_lane/qrr_lane_ss.lib $(PARTITION_DIR)/qrr_table/qrr_table_ss.lib $(PLL_LIB)
export SLOW_MACRO_LIBS = $(ADDITIONAL_LIBS)
export FAST_MACRO_LIBS = $(PARTITION_DIR)/qrr_lane/qrr_lane_ff.lib $(PARTITION_DIR)/qrr_table/qrr_table_ff.lib \
  $(PROJECT_DIR)/views/qrr_pll_ff.lib

# Synthesis: the partitions are hardened apart and the PLL is a black box
export SYNTH_BLACKBOXES = qrr_lane qrr_table qrr_pll
export SYNTH_RESETS = rst_core_n rst_ref_n rst_reg_n

# Floorplan: outline from doc/floorplan.rst
export DIE_AREA = 0 0 395.28 395.28
export CORE_AREA = 1.08 1.08 394.2 394.2
export FOOTPRINT_TCL = $(FLOW_DIR)/qrr_top/pins.tcl
# The strip above the lanes holds a buffer at each of the seal ports. At
# 9 um (T45) only a 4 um band at the die edge was open for them, and 773 port
# buffers there left over 300 router markers (T41). The lanes and the table
# stand 10.8 um further south, two M6 strap pitches, so every grid stays on
# its tracks, and the south strip keeps 96 um.
export NORTH_MARGIN = 19.8
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/qrr_top/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/qrr_top/regions.tcl
export POST_TAPCELL_TCL = $(FLOW_DIR)/qrr_top/blockages.tcl
# A fixed buffer in the channel under each lane pin that leads to the top's
# logic, so that no net runs from a lane's south edge to the strip above the
# lanes and back (repeaters.tcl); outputs drive the table's width of M7
export REPEATERS_TCL = $(FLOW_DIR)/qrr_top/repeaters.tcl
export REPEATER_OUT_CELL = BUFx6f_ASAP7_75t_L
export REPEATER_IN_CELL = BUFx4f_ASAP7_75t_L
export REPEATER_ROWS = 11
export REPEATER_MARGIN = 1.1
# The ECO's relays on long north-south nets (eco.tcl)
export RELAY_SPAN = 200
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(FLOW_DIR)/qrr_top/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/qrr_top/pll_supply.tcl

# Routing: M7 over the partitions, power on M8 and M9
export MAX_ROUTING_LAYER = M7

# ECO on the routed layout, ahead of fill: port buffers, limits and the
# routed repair again
export PRE_FILLCELL_TCL = $(FLOW_DIR)/qrr_top/eco.tcl
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/qrr_top/final_rc.tcl

# GDS: the partitions' own, and the PLL as a black box
export ADDITIONAL_GDS = $(PARTITION_DIR)/qrr_lane/final.gds $(PARTITION_DIR)/qrr_table/final.gds
export GDS_ALLOW_EMPTY = fake.*|qrr_pll

# Scan: synchronizer first stages stay off the chains
export SCAN_CHAINS = 8
export SCAN_EXCLUDE = *stage[0]*

# Ports: each stands beside its slice register or partition pin, so none gets
# a buffer. Buffered, the 320 seal ports above the lanes filled the 9 um strip,
# and lane 3's output buffers stood up to 400 um from their pins (run T30:
# -240 ps at seal_req3_tdata[122], 83 fF on the lane's pin).
export DONT_BUFFER_PORTS = 1

# Clock tree: each lane's clock goes from its gate beside the PLL round the
# table through fixed buffers (clock_trunk.tcl), so the lanes' registers and
# the forwarded clock move together across the corners. The builder balances
# a lane's pin by its timing view's insertion delay and builds the pin's
# latency as skew on top: the lanes' registers then stand that far from the
# registers' mean at SS (T47a, T47b). At -30 ps the lanes sit between the
# slices and the forwarded clock's edge at SS and FF, and both the seal inputs
# and lane 0's egress to its slice meet (T47f); at 0 ps the egress missed by
# 61 ps (T47d). The latency on the forwarded clock's port buffer does nothing:
# the builder takes a latency only on a register's clock pin, and reports
# five pins of the six as built (T47d and T47e, -160 and -220 ps, came out the
# same). It is left in place so that T47 rebuilds exactly as it was made.
export CTS_PIN_LATENCY = {u_lane*/clk} -30 {u_table/clk} -15 {core_clk_out_buffer*/A} -220
export CLOCK_TRUNK_TCL = $(FLOW_DIR)/qrr_top/clock_trunk.tcl
export TRUNK_CELL = BUFx12f_ASAP7_75t_L
export TRUNK_STEP = 80

# The registers at the north end of the channel between lanes 1 and 2 (the
# ACK slice, its reset synchronizer and the lanes' reset registers) leave the
# tree once it is built, for a run of fixed buffers round the table like the
# lanes' trunks, with padding at its start to the registers' mean arrival at
# the slow corner (north_trunk.tcl). The tree had reached them over the table
# through 253 um of bare wire (T49).
export POST_TREE_TCL = $(FLOW_DIR)/qrr_top/north_trunk.tcl
export NORTH_TRUNK_ROOT = u_core_clock_mux.u_mux
export NORTH_TRUNK_REGION = ack_slice
export NORTH_TRUNK_MARGIN = 10
export NORTH_LEAF_CELL = BUFx8_ASAP7_75t_L
export NORTH_LEAF_SINKS = 24
export NORTH_TRUNK_MAX_PADDING = 16
export NORTH_TRUNK_WINDOW = 15

# The tree is built of LVT buffers only, like the trunks and the partitions'
# own trees. With LVT and SLVT mixed (T45), a branch's delay grew from FF to
# SS by 1.76 times on its LVT share and 1.61 times on its SLVT share, so the
# branches balanced at FF drifted apart at SS: the egress slices 2 and 3
# arrived 80 ps after slices 0 and 1 (port skew 62.6 ps at SS, 17.5 at FF).
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
  BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L

# No cell is sized down in the tree step's repair (see place_repair.tcl)
export CTS_REPAIR_ARGS = -skip_size_down
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/qrr_top/grt_repair.tcl

# Placement
export PLACE_DENSITY = 0.50
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/qrr_top/place_repair.tcl
