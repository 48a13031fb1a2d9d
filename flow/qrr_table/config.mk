# Connection table partition
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = qrr_table
export DESIGN_NICKNAME = qrr_table
export SDC_FILE = $(PROJECT_DIR)/constraints/qrr_table.sdc

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
# The memories have one view, which serves both corners
export SLOW_MACRO_LIBS = $(ADDITIONAL_LIBS)
export FAST_MACRO_LIBS = $(ADDITIONAL_LIBS)

# Floorplan: outline and core from doc/floorplan.rst
export DIE_AREA = 0 0 383.16 128.52
export CORE_AREA = 1.08 1.08 382.08 127.44
export FOOTPRINT_TCL = $(FLOW_DIR)/qrr_table/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/qrr_table/macros.tcl
export MACRO_ROWS_HALO_X = 2
# Rows end one row height outside the power grid's 2 um keep-out around the
# macros, so that the outermost rail keeps its vias to the M5 straps. At 2 um
# the top rail of the last row under the macros lay 0.04 um from the keep-out,
# lost those vias and ran 24 to 35 um unfed under the macros.
export MACRO_ROWS_HALO_Y = 2.27
export PDN_TCL = $(FLOW_DIR)/partition_pdn.tcl

# Routing: the top routes over the partition on M7 only
export MAX_ROUTING_LAYER = M6

# Scan
export SCAN_CHAINS = 10

# Placement
export PLACE_DENSITY = 0.60
