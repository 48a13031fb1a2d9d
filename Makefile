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
# The bench, its mutants and coverage on the RTL, the lane through global
# placement with its hard checks and the equivalence proof, the floorplan and
# scan check, the early sign-off of every level's constraints, the lane's scan
# shift, the four-state reset check and the lane unit bench at both mask engine
# settings. Each sign-off call has its own folder, because a run empties the
# one it writes.
#
# make ci runs them as one parallel graph on CI_JOBS cores and keeps going
# past a failure, so that every check reports, and fails if any of them did.
# The function checks set the wall time: the sign-off command compiles the
# bench three times (bench, coverage, mutants), each build held up by one large
# file on one core. At -j 4 it runs them one after another (23 minutes each
# in run C1) and at -j 12 side by side, so its -j is 12 whatever the cores.
# The layout side is finished long before.
CI_DIR := $(BUILD)/ci
CI_JOBS ?= $(shell nproc)
CI_SIGNOFF_JOBS ?= 12
CI_EARLY_JOBS ?= 4

ci:
	$(MAKE) --no-print-directory --keep-going --output-sync=target -j $(CI_JOBS) ci-function ci-flow ci-early ci-own

ci-function:
	signoff run signoff/qrr_top.toml --only lock,design,bench,mutants,coverage -j $(CI_SIGNOFF_JOBS) --out $(CI_DIR)/function

# The top is synthesized against views of the placed partitions here, so that
# CI needs no routing
CI_VIEW_STAGE := 3_place

ci-early: ci-early-qrr_lane ci-early-qrr_table ci-early-qrr_top

ci-early-qrr_lane ci-early-qrr_table: ci-early-%: place-%
	signoff run signoff/$*.toml --early $(BUILD)/$*/placed.def -j $(CI_EARLY_JOBS) --out $(CI_DIR)/early_$*

ci-early-qrr_top: place-qrr_lane place-qrr_table
	$(MAKE) --no-print-directory VIEW_STAGE=$(CI_VIEW_STAGE) synth-qrr_top
	signoff run signoff/qrr_top.toml --early $(BUILD)/qrr_top/synth.v -j $(CI_EARLY_JOBS) --out $(CI_DIR)/early_qrr_top

# The own simulations read the placed lane and the top's netlist
ci-own: ci-flow ci-early-qrr_top
	$(MAKE) --no-print-directory scan-shift-qrr_lane four-state unit-lane budgets-file

.PHONY: ci ci-function ci-early ci-early-qrr_lane ci-early-qrr_table ci-early-qrr_top ci-own

# Sign-off
# -----------------------------------------------------------------------------
# Every level from the RTL to its GDS, the partitions first since the top
# reads their views and GDS, then the sign-off command on each level, one at a
# time (a whole run of the top takes most of the machine), then the project's
# own checks on those runs' netlists, parasitics and reports. Every step runs
# even when an earlier one fails, and the target fails if any of them did. It
# runs outside CI. SIGNOFF_FLAGS passes options to each sign-off run, such as
# --record for a run that goes on record.
SIGNOFF_DIR := $(BUILD)/signoff
SIGNOFF_JOBS ?= 12
SIGNOFF_FLAGS ?=
# The project's own checks (doc/own_checks.rst): flat timing in both modes,
# the PLL's pins, the summed IR drop, the floorplan targets, the partitions'
# port budgets and output loads, the idle ratio of the whole block, scan shift at every level
# and the four-state reset check
OWN_CHECKS ?= flat-timing pll-pins ir-sum final-floorplan budgets-report port-loads idle-power-signoff \
  $(if $(wildcard tools/checks.mk),$(addprefix scan-shift-,$(LEVELS)) four-state)

signoff:
	$(MAKE) --no-print-directory finish-qrr_lane finish-qrr_table
	$(MAKE) --no-print-directory finish-qrr_top
	failed=0; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --out $(SIGNOFF_DIR)/$$level -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || failed=1; \
	done; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed=1; \
	done; \
	test $$failed -eq 0

# The idle ratio of the whole block: an idle power run on each level's final
# layout, against the workload figures of that level's whole sign-off run
idle-power-signoff: $(addprefix power-run-,$(addsuffix -idle,$(POWER_LEVELS)))
	$(MAKE) --no-print-directory idle-power \
	  $(foreach level,$(POWER_LEVELS),POWER_RUN_$(level)_workload=$(SIGNOFF_DIR)/$(level))

.PHONY: signoff idle-power-signoff
