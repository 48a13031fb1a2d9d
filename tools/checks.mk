# Project checks beside sign-off: scan shift through every chain of a placed
# level and the four-state reset check of the top, both run in Poppy

BUILD ?= build
CHECKS := $(BUILD)/checks
KIT_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog
CHECK_OPENROAD := QT_QPA_PLATFORM=offscreen openroad -no_splash -exit
comma := ,
CHECK_SIM := timeout 600 poppy sim -nospecify --timescale 1ns/1ps --seed 1 --threads 4 --build-threads 4

# Kit cell models
# -----------------------------------------------------------------------------
# The kit ships RVT models only. Each threshold in use gets a renamed copy,
# and only the LVT copy keeps the shared primitives, which may be defined once.
CELL_MODELS := $(addprefix $(KIT_VERILOG)/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
  asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
CELLS := $(CURDIR)/$(CHECKS)/cells/asap7_L.v $(CURDIR)/$(CHECKS)/cells/asap7_SL.v

$(CHECKS)/cells/asap7_%.v: $(CELL_MODELS)
	mkdir -p $(@D)
	cat $^ | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' \
	  $(if $(filter-out L,$*),| sed '/^primitive/$(comma)/^endprimitive/d') > $@.tmp
	mv $@.tmp $@

# Scan shift
# -----------------------------------------------------------------------------
# The netlist is written again from the placed DEF on every run and the
# chains are traced in it, not taken from the flow's report. SCAN_EDIT_LEVEL
# names a file of edits that corrupt a copy of that level's netlist.
SCAN_CLOCKS_qrr_lane := clk
SCAN_CLOCKS_qrr_table := clk
SCAN_CLOCKS_qrr_top := ref_clk
SCAN_BLOCKS_qrr_top := qrr_lane qrr_table

SCAN_MODELS_qrr_lane := $(CURDIR)/rtl/models/fakeregfile_64x64.sv
SCAN_MODELS_qrr_table := $(KIT_VERILOG)/fakeram_256x128.v $(KIT_VERILOG)/fakeram7_256x32.v
SCAN_MODELS_qrr_top := $(SCAN_MODELS_qrr_lane) $(SCAN_MODELS_qrr_table) $(CURDIR)/rtl/models/qrr_pll_model.sv \
  $(CURDIR)/$(CHECKS)/qrr_lane/netlist.v $(CURDIR)/$(CHECKS)/qrr_table/netlist.v

scan-trace-qrr_top: scan-trace-qrr_lane scan-trace-qrr_table

scan-trace-%:
	test -f $(BUILD)/$*/placed.def
	rm -rf $(CHECKS)/$*
	mkdir -p $(CHECKS)/$*
	PROJECT_DIR=$(CURDIR) SETTINGS="flow/common.mk flow/$*/config.mk" DEF=$(BUILD)/$*/placed.def \
	  PINS=$(CHECKS)/$*/pins.txt NETLIST=$(CHECKS)/$*/placed.v \
	  $(CHECK_OPENROAD) scripts/write_netlist.tcl > $(CHECKS)/$*/netlist.log 2>&1 \
	  || { tail -20 $(CHECKS)/$*/netlist.log; exit 1; }
	$(if $(SCAN_EDIT_$*),python3 scripts/edit_netlist.py $(SCAN_EDIT_$*) $(CHECKS)/$*/placed.v $(CHECKS)/$*/netlist.v,\
	  cp $(CHECKS)/$*/placed.v $(CHECKS)/$*/netlist.v)
	python3 scripts/scan_chains.py --netlist $(CHECKS)/$*/netlist.v --pins $(CHECKS)/$*/pins.txt --top $* \
	  $(foreach block,$(SCAN_BLOCKS_$*),--block $(block)=$(CHECKS)/$(block)/chains.json) \
	  $(foreach clock,$(SCAN_CLOCKS_$*),--clock $(clock)) \
	  --json $(CHECKS)/$*/chains.json --bench $(CHECKS)/$*/scan_dut.svh | tee $(CHECKS)/$*/chains.log; \
	  test $${PIPESTATUS[0]} -eq 0

scan-shift-%: scan-trace-% $(CHECKS)/cells/asap7_L.v $(CHECKS)/cells/asap7_SL.v
	printf '%s\n' $(CELLS) $(SCAN_MODELS_$*) $(CURDIR)/$(CHECKS)/$*/netlist.v \
	  $(CURDIR)/tests/cases/scan_shift_tb.sv > $(CHECKS)/$*/sim.f
	cd $(CHECKS)/$* && $(CHECK_SIM) -f sim.f +incdir+$(CURDIR)/$(CHECKS)/$* --top scan_shift_tb > sim.log 2>&1 \
	  || { grep -v '^warning: ce_in' sim.log | tail -60; exit 1; }
	grep -E '^(chain|SCAN)' $(CHECKS)/$*/sim.log
	grep -q '^SCAN SHIFT PASS' $(CHECKS)/$*/sim.log

# Four-state reset check
# -----------------------------------------------------------------------------
# Registers start unknown. The RTL run takes the whole RTL and the netlist run
# the top's synthesized netlist with the partitions' RTL. FOUR_STATE_PATCH
# names a patch that is applied to a copy of the RTL first.
FOUR_STATE := $(CHECKS)/four_state
FOUR_STATE_RTL_DIR := $(if $(FOUR_STATE_PATCH),$(CURDIR)/$(FOUR_STATE)/patched/rtl,$(CURDIR)/rtl)
FOUR_STATE_COMMON = $(CELLS) $(KIT_VERILOG)/fakeram_256x128.v $(KIT_VERILOG)/fakeram7_256x32.v \
  $(FOUR_STATE_RTL_DIR)/qrr_pkg.sv $(wildcard $(CURDIR)/rtl/models/*.sv)
FOUR_STATE_RTL = $(filter-out %/qrr_pkg.sv %/qrr_pll.sv,$(sort $(wildcard $(FOUR_STATE_RTL_DIR)/*.sv)))

four-state: four-state-rtl four-state-netlist

four-state-prepare: $(CHECKS)/cells/asap7_L.v $(CHECKS)/cells/asap7_SL.v
	mkdir -p $(FOUR_STATE)
	$(if $(FOUR_STATE_PATCH),rm -rf $(FOUR_STATE)/patched && mkdir -p $(FOUR_STATE)/patched \
	  && cp -r rtl $(FOUR_STATE)/patched/ && patch -d $(FOUR_STATE)/patched -p1 < $(FOUR_STATE_PATCH))

four-state-rtl four-state-netlist: four-state-%: four-state-prepare
	$(if $(filter netlist,$*),test -f $(BUILD)/qrr_top/synth.v)
	printf '%s\n' $(FOUR_STATE_COMMON) \
	  $(if $(filter netlist,$*),$(filter-out %/qrr_top.sv,$(FOUR_STATE_RTL)) $(CURDIR)/$(BUILD)/qrr_top/synth.v,$(FOUR_STATE_RTL)) \
	  $(CURDIR)/tests/cases/four_state_tb.sv > $(FOUR_STATE)/$*.f
	$(CHECK_SIM) -f $(FOUR_STATE)/$*.f --top four_state_tb > $(FOUR_STATE)/$*.log 2>&1 \
	  || { grep -v '^warning: ce_in' $(FOUR_STATE)/$*.log | tail -40; exit 1; }
	grep -E '^(core|unknown|data|FOUR)' $(FOUR_STATE)/$*.log
	grep -q '^FOUR STATE PASS' $(FOUR_STATE)/$*.log

.PHONY: four-state four-state-prepare four-state-rtl four-state-netlist

# Lane unit bench
# -----------------------------------------------------------------------------
# The lane alone with the bench's own table, AEAD engine and MAC, once for
# each mask engine setting (AES_CYCLES_PER_ROUND 1 and 2).
UNIT_LANE := $(CHECKS)/unit_lane
UNIT_LANE_FILES = $(CURDIR)/rtl/models/fakeregfile_64x64.sv \
  $(addprefix $(CURDIR)/,$(shell python3 -c "import json; print(' '.join(json.load(open('designs/qrr_lane.json'))['files']))")) \
  $(CURDIR)/tb/unit/qrr_lane_unit_tb.sv

unit-lane: unit-lane-1 unit-lane-2

unit-lane-1 unit-lane-2: unit-lane-%:
	rm -rf $(UNIT_LANE)/$*
	mkdir -p $(UNIT_LANE)/$*
	cd $(UNIT_LANE)/$* && $(CHECK_SIM) $(UNIT_LANE_FILES) --top qrr_lane_unit_tb -GCYCLES=$* > sim.log 2>&1 \
	  || { tail -40 sim.log; exit 1; }
	grep -E '^(FIGURE|BENCH)' $(UNIT_LANE)/$*/sim.log
	! grep -q '^BENCH \(ERROR\|FAIL\)' $(UNIT_LANE)/$*/sim.log
	grep -q '^BENCH PASS' $(UNIT_LANE)/$*/sim.log

.PHONY: unit-lane unit-lane-1 unit-lane-2
