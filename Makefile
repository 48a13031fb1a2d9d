# Yonne-QRR build; the tool steps are in tools/flow.mk

SHELL := /bin/bash

LEVELS := qrr_lane qrr_table qrr_top
BUILD := build

include tools/flow.mk
include tools/checks.mk
-include model/model.mk

OPENROAD := QT_QPA_PLATFORM=offscreen openroad -no_splash -exit

# Floorplan and scan targets on the placed DEF
check-floorplan-%:
	LEVEL=$* DEF=$(BUILD)/$*/placed.def SETTINGS="flow/common.mk flow/$*/config.mk" \
	  $(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(BUILD)/$*/logs/check_floorplan.log; \
	  test $${PIPESTATUS[0]} -eq 0

# Layout picture of the placed level
picture-%:
	LEVEL=$* DEF=$(BUILD)/$*/placed.def SETTINGS="flow/common.mk flow/$*/config.mk" \
	  IMAGE=$(BUILD)/$*/placed.png $(OPENROAD) flow/picture.tcl

synth: $(addprefix synth-,$(LEVELS))
place: $(addprefix place-,$(LEVELS))

.PHONY: synth place

# Continuous integration
# -----------------------------------------------------------------------------
# The bench and its mutants on the RTL, the lane through global placement with
# its hard checks and the equivalence proof, the floorplan and scan check, and
# the early sign-off of every level's constraints. Each sign-off call has its
# own folder, because a run empties the one it writes.
CI_DIR := $(BUILD)/ci

ci-function:
	signoff run signoff/qrr_top.toml --only lock,design,bench,mutants -j 4 --out $(CI_DIR)/function

ci-early: place-qrr_lane place-qrr_table synth-qrr_top
	signoff run signoff/qrr_lane.toml --early $(BUILD)/qrr_lane/placed.def -j 4 --out $(CI_DIR)/early_lane
	signoff run signoff/qrr_table.toml --early $(BUILD)/qrr_table/placed.def -j 4 --out $(CI_DIR)/early_table
	signoff run signoff/qrr_top.toml --early $(BUILD)/qrr_top/synth.v -j 4 --out $(CI_DIR)/early_top

ci: ci-function ci-flow ci-early
	$(MAKE) --no-print-directory scan-shift-qrr_lane four-state

.PHONY: ci ci-function ci-early
