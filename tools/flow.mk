# Flow targets: synthesis (gatesyn), ORFS on laypnr, equivalence (eqcheck)

# Every run is pinned to this many threads; the layouts on record were made at 6
FLOW_THREADS ?= 6
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
LEVEL_MAKE = $(MAKE) --no-print-directory -f $(PROJECT_DIR)/tools/level.mk \
  PROJECT_DIR=$(PROJECT_DIR) THREADS=$(FLOW_THREADS)

synth-%:
	$(LEVEL_MAKE) LEVEL=$* synth

floorplan-%: synth-%
	$(LEVEL_MAKE) LEVEL=$* floorplan

place-%: synth-%
	$(LEVEL_MAKE) LEVEL=$* place

cts-%: place-%
	$(LEVEL_MAKE) LEVEL=$* cts

route-%: cts-%
	$(LEVEL_MAKE) LEVEL=$* route

finish-%: route-%
	$(LEVEL_MAKE) LEVEL=$* finish

eqcheck-%: place-%
	$(LEVEL_MAKE) LEVEL=$* eqcheck

.PHONY: ci-flow
ci-flow: eqcheck-qrr_lane
	$(MAKE) --no-print-directory check-floorplan-qrr_lane

# Views come from the routed partition; VIEW_STAGE=3_place writes them from the
# placed one, which lets the top start before the partitions are routed
VIEW_STAGE ?= 6_final
views-%: $(if $(filter 3_place,$(VIEW_STAGE)),place-%,finish-%)
	$(LEVEL_MAKE) LEVEL=$* VIEW_STAGE=$(VIEW_STAGE) views

# The top reads the partitions' views
synth-qrr_top: views-qrr_lane views-qrr_table
