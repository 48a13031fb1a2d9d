# Rewrite lane partition
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = qrr_lane
export DESIGN_NICKNAME = qrr_lane
export SDC_FILE = $(PROJECT_DIR)/constraints/qrr_lane.sdc

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export SLOW_MACRO_LIBS = $(ADDITIONAL_LIBS)
export FAST_MACRO_LIBS = $(ADDITIONAL_LIBS)

# Floorplan: outline and core from doc/floorplan.rst
export DIE_AREA = 0 0 88.29 130.41
export CORE_AREA = 1.08 1.08 87.21 129.33
export FOOTPRINT_TCL = $(FLOW_DIR)/qrr_lane/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/qrr_lane/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_DIR)/partition_pdn.tcl

# Routing: the top routes over the partition on M7 only
export MAX_ROUTING_LAYER = M6

# Scan
export SCAN_CHAINS = 8

# Placement
export PLACE_DENSITY = 0.62
