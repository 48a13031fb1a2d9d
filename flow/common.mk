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

# Hooks shared by the levels
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_PDN_TCL = $(FLOW_DIR)/check_supplies.tcl
