# Steps of one level; tools/flow.mk calls it with LEVEL set

include $(PROJECT_DIR)/flow/$(LEVEL)/config.mk

SHELL := /bin/bash
THREADS ?= 4
comma := ,
empty :=
space := $(empty) $(empty)
BUILD_DIR := $(PROJECT_DIR)/build/$(LEVEL)
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
RTL := $(PROJECT_DIR)/rtl/qrr_pkg.sv $(filter-out %/qrr_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))

# Cell libraries of the thresholds in $(1) at the corner $(2) (SS, TT or FF)
VT_LIBS = $(foreach vt,$(1),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(2)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(2)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(2)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(2)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(2)_nldm_220123.lib)

# Synthesis
# -----------------------------------------------------------------------------
$(BUILD_DIR)/synth.v: $(RTL) $(SDC_FILE) $(ADDITIONAL_LIBS) $(PROJECT_DIR)/flow/$(LEVEL)/config.mk $(PROJECT_DIR)/tools/synth.tcl
	mkdir -p $(BUILD_DIR)/reports $(BUILD_DIR)/logs
	rm -rf $(BUILD_DIR)/stages
	SYNTH_TOP=$(DESIGN_NAME) SYNTH_NETLIST=$@.tmp SYNTH_REPORTS=$(BUILD_DIR)/reports \
	SYNTH_STAGES=$(BUILD_DIR)/stages SYNTH_THREADS=$(THREADS) SYNTH_SDC=$(SDC_FILE) \
	SYNTH_LIBS="$(call VT_LIBS,LVT SLVT,SS) $(ADDITIONAL_LIBS)" \
	SYNTH_LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(ADDITIONAL_LEFS)" \
	SYNTH_DONT_USE="$(FLOW_DONT_USE)" SYNTH_RTL="$(RTL)" \
	SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES)" SYNTH_KEEP_MODULES="$(SYNTH_KEEP_MODULES)" \
	SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" SYNTH_RESETS="$(SYNTH_RESETS)" \
	gatesyn $(PROJECT_DIR)/tools/synth.tcl \
	  2>&1 | tee $(BUILD_DIR)/logs/synth.log; test $${PIPESTATUS[0]} -eq 0
	mv $@.tmp $@

synth: $(BUILD_DIR)/synth.v

# Placement through ORFS
# -----------------------------------------------------------------------------
# The netlist and constraints enter ORFS as its synthesis results. A new copy
# drops every later stage, because ORFS is told (-o) not to rebuild them.
# ORFS runs serially (-j 1) even under a parallel make, since under -j it
# asks for 2_1_floorplan.sdc, which no rule names, before the floorplan step
# that writes it has finished.
ORFS = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_DIR)/flow/$(LEVEL)/config.mk \
  WORK_HOME=$(BUILD_DIR) RESULTS_DIR=$(BUILD_DIR) LOG_DIR=$(BUILD_DIR)/logs \
  REPORTS_DIR=$(BUILD_DIR)/reports OBJECTS_DIR=$(BUILD_DIR)/objects \
  OPENROAD_EXE=/usr/local/bin/laypnr NUM_CORES=$(THREADS) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  -o $(BUILD_DIR)/1_2_yosys.v -o $(BUILD_DIR)/1_2_yosys.sdc

LAYPNR = laypnr -threads $(THREADS) -exit

# At the top, laypnr settings of its own (tools/top_settings.tcl)
ifeq ($(LEVEL),qrr_top)
ORFS += PRE_FLOORPLAN_TCL=$(PROJECT_DIR)/tools/top_settings.tcl
endif

$(BUILD_DIR)/1_2_yosys.v: $(BUILD_DIR)/synth.v
	rm -f $(BUILD_DIR)/[1-6]_*.odb $(BUILD_DIR)/[1-6]_*.sdc
	cp $< $@

$(BUILD_DIR)/1_2_yosys.sdc: $(SDC_FILE)
	rm -f $(BUILD_DIR)/[1-6]_*.odb $(BUILD_DIR)/[1-6]_*.sdc
	cp $< $@

floorplan: $(BUILD_DIR)/1_2_yosys.v $(BUILD_DIR)/1_2_yosys.sdc
	$(ORFS) floorplan
	cp $(BUILD_DIR)/2_floorplan.odb $(BUILD_DIR)/floorplan.odb

place: floorplan
	$(ORFS) place
	cp $(BUILD_DIR)/3_place.odb $(BUILD_DIR)/place.odb
	if [ ! $(BUILD_DIR)/placed.def -nt $(BUILD_DIR)/3_place.odb ]; then \
	  cd $(BUILD_DIR) && LEVEL=$(LEVEL) SDC=$(SDC_FILE) LIBS="$(call VT_LIBS,LVT SLVT,SS) $(ADDITIONAL_LIBS)" \
	  $(LAYPNR) $(PROJECT_DIR)/flow/check_placed.tcl 2>&1 | tee $(BUILD_DIR)/logs/check_placed.log; \
	  test $${PIPESTATUS[0]} -eq 0; fi

# Clock tree, routing and finishing through ORFS
# -----------------------------------------------------------------------------
# laypnr's tree builder spends skew on timing unless -max_skew bounds it. The
# bound is the sign-off port-skew window of ASAP7 (30 ps of the mean).
# It balances a hardened partition's clock pin by the insertion delay of its
# timing view, and -latency_as_skew builds a latency set on the pin as skew on
# top of that and then removes it; the top sets a small one before the tree
# (CTS_PIN_LATENCY in its configuration, flow/cts_prepare.tcl).
# After detailed routing, timing is repaired on extracted wires by laypnr's
# own command (post_route_repair.tcl), and again after a level's ECO, which
# finds the script as ECO_REPAIR_TCL.
# A level may name the tree's buffers (CTS_BUF_LIST); without it laypnr takes
# them from every threshold loaded.
CTS_MAX_SKEW ?= 30
export ECO_REPAIR_TCL := $(PROJECT_DIR)/tools/post_route_repair.tcl
ORFS_LATE = $(ORFS) CTS_ARGS="-sink_clustering_enable -repair_clock_nets -max_skew $(CTS_MAX_SKEW) -latency_as_skew$(if $(CTS_BUF_LIST), -buf_list {$(CTS_BUF_LIST)})" \
  POST_DETAIL_ROUTE_TCL=$(PROJECT_DIR)/tools/post_route_repair.tcl

cts: place
	$(ORFS_LATE) cts
	cp $(BUILD_DIR)/4_cts.odb $(BUILD_DIR)/cts.odb

grt: cts
	$(ORFS_LATE) grt

route: cts
	$(ORFS_LATE) route

# The sign-off configuration reads final.def, final.gds and synth.v
# ORFS's GDS merge hangs on a phony check, so its finish target merges the
# GDS again on every call, and a top build that passes through a partition's
# finish wrote a new GDS (with a new time stamp) under the partition's
# sign-off. The merge here runs only for a GDS older than its DEF, and the
# copies are made only where the content changed.
finish: route
	$(ORFS_LATE) $(BUILD_DIR)/6_final.def $(BUILD_DIR)/6_final.v $(BUILD_DIR)/6_final.sdc
	if [ ! -f $(BUILD_DIR)/6_final.gds ] || [ $(BUILD_DIR)/6_final.gds -ot $(BUILD_DIR)/6_final.def ]; then \
	  $(ORFS_LATE) finish; fi
	cmp -s $(BUILD_DIR)/6_final.def $(BUILD_DIR)/final.def || cp $(BUILD_DIR)/6_final.def $(BUILD_DIR)/final.def
	cmp -s $(BUILD_DIR)/6_final.gds $(BUILD_DIR)/final.gds || cp $(BUILD_DIR)/6_final.gds $(BUILD_DIR)/final.gds
	if [ ! $(BUILD_DIR)/reports/final_summary.txt -nt $(BUILD_DIR)/6_final.odb ]; then \
	  cd $(BUILD_DIR) && LEVEL=$(LEVEL) SDC=$(SDC_FILE) \
	  SLOW_LIBS="$(call VT_LIBS,LVT SLVT,SS) $(SLOW_MACRO_LIBS)" FAST_LIBS="$(call VT_LIBS,LVT SLVT,FF) $(FAST_MACRO_LIBS)" \
	  $(LAYPNR) $(PROJECT_DIR)/flow/report_final.tcl 2>&1 | tee $(BUILD_DIR)/logs/report_final.log; \
	  test $${PIPESTATUS[0]} -eq 0; fi

.PHONY: synth floorplan place cts grt route finish

# Equivalence of the placed netlist with the RTL
# -----------------------------------------------------------------------------
# eqcheck refuses paths through links and inputs in its own folder, so it runs
# in the real build folder with its inputs one folder below. Scan outputs come
# off both sides, and scan_en is held at 0. The run starts from the partition's
# synchronous reset, held for three clocks because rst_n is registered inside.
# Where the reference holds an x (its findings say so), the netlist may take
# any value there.
EQ_DIR := $(BUILD_DIR)/eqcheck
EQ_LIBS := $(call VT_LIBS,LVT SLVT,SS) $(ADDITIONAL_LIBS)
EQ_CLOCKS ?= clk
EQ_RESET ?= rst_n

eqcheck:
	test -f $(BUILD_DIR)/placed.v
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	gatesyn ref --top $(DESIGN_NAME) $(foreach lib,$(EQ_LIBS),--lib $(lib)) \
	  $(foreach box,$(SYNTH_BLACKBOXES),--blackbox $(box)) $(foreach parameter,$(SYNTH_PARAMETERS),-G $(parameter)) \
	  --remove-port scan_out --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(RTL)
	python3 $(PROJECT_DIR)/tools/remove_ports.py scan_out < $(BUILD_DIR)/placed.v > $(EQ_DIR)/in/placed.v
	cp -r $(BUILD_DIR)/stages $(EQ_DIR)/in/stages
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/placed.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN_NAME)'"; \
	  echo "verilog_design2_top: '$(DESIGN_NAME)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(EQ_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$(grep -q '^x ' $(EQ_DIR)/in/ref.findings && echo dont_care || echo free)"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma)$(space),$(strip $(EQ_CLOCKS)))]"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "reset: {$(EQ_RESET): 0}"; \
	  echo "reset_cycles: 3"; \
	  $(if $(word 2,$(EQ_CLOCKS)),echo "control_rule: off";) \
	  echo "hints: ['in/stages']"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1500"; \
	} > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && eqcheck --config job.yaml

.PHONY: eqcheck

# Partition views for the top
# -----------------------------------------------------------------------------
# From the routed layout, one session a corner, so that each view has its own
# corner's delays. The macros have one view only, which serves every corner.
views: $(BUILD_DIR)/$(LEVEL)_ss.lib $(BUILD_DIR)/$(LEVEL)_tt.lib $(BUILD_DIR)/$(LEVEL)_ff.lib

VIEW_STAGE ?= 6_final
$(BUILD_DIR)/$(LEVEL)_%.lib: $(BUILD_DIR)/$(VIEW_STAGE).odb
	cd $(BUILD_DIR) && LEVEL=$(LEVEL) CORNER=$* SDC=$(SDC_FILE) STAGE=$(VIEW_STAGE) \
	  LIBS="$(call VT_LIBS,LVT SLVT,$(shell echo $* | tr a-z A-Z)) $(ADDITIONAL_LIBS)" \
	  $(LAYPNR) $(PROJECT_DIR)/flow/write_views.tcl 2>&1 | tee $(BUILD_DIR)/logs/write_views_$*.log; \
	  test $${PIPESTATUS[0]} -eq 0

.PHONY: views
