# Yonne-QRR build; the tool steps are in tools/flow.mk

SHELL := /bin/bash

LEVELS := qrr_lane qrr_table qrr_top
BUILD := build

include tools/flow.mk
-include tools/checks.mk
include checks/own.mk
include flow/handoff.mk
include tools/handoff.mk
-include model/model.mk

OPENROAD := QT_QPA_PLATFORM=offscreen openroad -no_splash -exit

# Floorplan and scan targets on the placed DEF
check-floorplan-%:
	LEVEL=$* DEF=$(BUILD)/$*/placed.def SETTINGS="flow/common.mk flow/$*/config.mk" \
	  $(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(BUILD)/$*/logs/check_floorplan.log; \
	  test $${PIPESTATUS[0]} -eq 0

# Layout pictures of the placed and the routed level
picture-%:
	LEVEL=$* DEF=$(BUILD)/$*/placed.def SETTINGS="flow/common.mk flow/$*/config.mk" \
	  IMAGE=$(BUILD)/$*/placed.png $(OPENROAD) flow/picture.tcl

picture-final-%:
	LEVEL=$* DEF=$(BUILD)/$*/final.def SETTINGS="flow/common.mk flow/$*/config.mk" \
	  IMAGE=$(BUILD)/$*/final.png $(OPENROAD) flow/picture.tcl

synth: $(addprefix synth-,$(LEVELS))
place: $(addprefix place-,$(LEVELS))

.PHONY: synth place

# Continuous integration
# -----------------------------------------------------------------------------
# The bench, its mutants and coverage (from RTL freeze on) on the RTL, the lane through global placement with
# its hard checks and the equivalence proof, the floorplan and scan check, and
# the early sign-off of every level's constraints. Each sign-off call has its
# own folder, because a run empties the one it writes.
CI_DIR := $(BUILD)/ci

ci-function:
	signoff run signoff/qrr_top.toml --only lock,design,bench,mutants,coverage -j 4 --out $(CI_DIR)/function

# The top is synthesized against views of the placed partitions here, so that
# CI needs no routing
ci-early: place-qrr_lane place-qrr_table
	$(MAKE) --no-print-directory VIEW_STAGE=3_place synth-qrr_top
	signoff run signoff/qrr_lane.toml --early $(BUILD)/qrr_lane/placed.def -j 4 --out $(CI_DIR)/early_lane
	signoff run signoff/qrr_table.toml --early $(BUILD)/qrr_table/placed.def -j 4 --out $(CI_DIR)/early_table
	signoff run signoff/qrr_top.toml --early $(BUILD)/qrr_top/synth.v -j 4 --out $(CI_DIR)/early_top

ci: ci-function ci-flow ci-early
	$(MAKE) --no-print-directory scan-shift-qrr_lane four-state

.PHONY: ci ci-function ci-early

# Sign-off
# -----------------------------------------------------------------------------
# Every level from the RTL to its GDS, the partitions first since the top
# reads their views and GDS, then the sign-off command on each level, one at a
# time (a whole run of the top takes most of the machine), then the project's
# own checks. Every step runs even when an earlier sign-off fails, and the
# target fails if any of them did. It runs outside CI.
SIGNOFF_DIR := $(BUILD)/signoff
SIGNOFF_JOBS ?= 4
# The project's own checks; tools/checks.mk may name its full list here
OWN_CHECKS ?= $(addprefix scan-shift-,$(LEVELS)) four-state

signoff:
	$(MAKE) --no-print-directory finish-qrr_lane finish-qrr_table
	$(MAKE) --no-print-directory finish-qrr_top
	failed=0; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --out $(SIGNOFF_DIR)/$$level -j $(SIGNOFF_JOBS) || failed=1; \
	done; \
	$(if $(wildcard tools/checks.mk),for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed=1; \
	done;) \
	test $$failed -eq 0

.PHONY: signoff
