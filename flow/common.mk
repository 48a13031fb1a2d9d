# Settings shared by every level

export PLATFORM = asap7
export PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_DIR = $(PROJECT_DIR)/flow

# Libraries: setup is closed at SS. LVT is the primary threshold, which gives
# the taps, ties and fill; SLVT is allowed beside it.
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT

# Cells that no step may choose: the platform's slow and weak sizes, flops
# without a scan twin or with an inverted clock, latches, and ICGs other than
# those the RTL instantiates. Scan flops enter only by the replacement script.
export FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*

# Routing
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks

# Placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export SKIP_REPORT_METRICS = 1

# Corners: setup at SS, hold at FF, both in every step from the tree on. Each
# level gives its macros' views as SLOW_MACRO_LIBS and FAST_MACRO_LIBS.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLOW_MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FAST_MACRO_LIBS)

# Clock tree
# Port budgets count from the mean arrival at the registers, which only
# exists once the tree is built, so timing is repaired in the tree step's own
# hook after the constraints are read again. The hook finds them as FLOW_SDC,
# since SDC_FILE is unset by then.
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 12
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl

# Routing and finishing
export MAX_REPAIR_ANTENNAS_ITER_GRT = 3
export GDS_ALLOW_EMPTY = fake.*

# Hooks shared by the levels
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_PDN_TCL = $(FLOW_DIR)/check_supplies.tcl
