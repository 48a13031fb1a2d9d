# Top level: PLL, clocking, register port, stream slices and the partitions
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = qrr_top
export DESIGN_NICKNAME = qrr_top
export SDC_FILE = $(PROJECT_DIR)/constraints/qrr_top.sdc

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
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/qrr_top/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/qrr_top/regions.tcl
export POST_TAPCELL_TCL = $(FLOW_DIR)/qrr_top/blockages.tcl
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

# Clock tree: each lane's clock goes round the table through buffers from its
# gate (clock_trunk.tcl), so the lanes' registers and the forwarded clock move
# together across the corners. The builder does not count a lane's own tree
# (about 155 ps at SS) behind the trunk, and without a latency the lanes'
# registers came 240 ps late (trial T43b); -215 ps leaves them 14 to 49 ps
# after the registers' mean at SS (T43d). The forwarded clock's port buffer
# is balanced like a register and its own delay comes on top, so its input
# takes the edge early; -160 ps still leaves the port 36 ps after the mean
# at SS (T45), where -100 ps had left it 63 ps after (T42).
export CTS_PIN_LATENCY = {u_lane*/clk} -215 {u_table/clk} -15 {core_clk_out_buffer*/A} -160
export CLOCK_TRUNK_TCL = $(FLOW_DIR)/qrr_top/clock_trunk.tcl
export TRUNK_CELL = BUFx12f_ASAP7_75t_L
export TRUNK_STEP = 80

# No cell is sized down in the tree step's repair (see place_repair.tcl)
export CTS_REPAIR_ARGS = -skip_size_down
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/qrr_top/grt_repair.tcl

# Placement
export PLACE_DENSITY = 0.50
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/qrr_top/place_repair.tcl
