# Yonne-QRR build; the tool steps are in tools/flow.mk

SHELL := /bin/bash

LEVELS := qrr_lane qrr_table qrr_top
BUILD := build

include tools/flow.mk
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
