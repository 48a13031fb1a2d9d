# Own checks across the levels

BUILD ?= build
OWN := $(BUILD)/own
SIGNOFF_OUT := $(BUILD)/signoff
PLATFORM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
OWN_STA := timeout 1800 sta -no_splash -exit -threads 2
OWN_OPENROAD := QT_QPA_PLATFORM=offscreen timeout 1800 openroad -no_splash -exit -threads 2
PARTITION_COPIES := u_lane0 u_lane1 u_lane2 u_lane3 u_table

# Final netlist and parasitics of each level, from its last whole sign-off run
FINAL_NETLIST_qrr_top ?= $(SIGNOFF_OUT)/qrr_top/layout/final.v
FINAL_NETLIST_qrr_lane ?= $(SIGNOFF_OUT)/qrr_lane/layout/final.v
FINAL_NETLIST_qrr_table ?= $(SIGNOFF_OUT)/qrr_table/layout/final.v
FINAL_SPEF_qrr_top ?= $(SIGNOFF_OUT)/qrr_top/parasitics/CORNER.spef
FINAL_SPEF_qrr_lane ?= $(SIGNOFF_OUT)/qrr_lane/parasitics/CORNER.spef
FINAL_SPEF_qrr_table ?= $(SIGNOFF_OUT)/qrr_table/parasitics/CORNER.spef

# Liberty of one corner: cells of every threshold, memories and the PLL
CELL_LIBS := AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz \
  SEQ_%_nldm_220123.lib SIMPLE_%_nldm_211120.lib.gz
corner_libs = $(foreach vt,RVT LVT SLVT,$(addprefix $(PLATFORM_LIB)/asap7sc7p5t_,$(subst %,$(vt)_$(1),$(filter-out SEQ_%,$(CELL_LIBS)))) \
    $(OWN)/liberty/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
  $(PLATFORM_LIB)/fakeregfile_64x64.lib $(PLATFORM_LIB)/fakeram_256x128.lib \
  $(PLATFORM_LIB)/fakeram7_256x32.lib views/qrr_pll_$(call lower,$(1)).lib
# The kit's clock gates pass no rising edge once their enable or test enable
# is held at 1, as in shift, which would leave every register behind them
# unclocked. The run-time copy drops the condition of that arc.
$(OWN)/liberty/%.lib: $(PLATFORM_LIB)/%.lib
	mkdir -p $(@D)
	perl -0pe 's/(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";/$$1/g' $< > $@.tmp
	mv $@.tmp $@

lower = $(subst SS,ss,$(subst FF,ff,$(subst TT,tt,$(1))))
corner_spef = $(subst CORNER,$(2),$(FINAL_SPEF_$(1)))
mode_of = $(word 1,$(subst -, ,$(1)))
corner_of = $(word 2,$(subst -, ,$(1)))

# Flat timing
# -----------------------------------------------------------------------------
# One session per mode and corner: setup at SS, hold at FF. Each partition
# copy reads its level's parasitics under its instance path.
FLAT_SESSIONS := func-SS func-FF shift-SS shift-FF

flat-session-%: $(foreach vt,RVT LVT SLVT,$(OWN)/liberty/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(OWN)/liberty/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib)
	rm -rf $(OWN)/flat/$*
	mkdir -p $(OWN)/flat/$*
	FLAT_OUT=$(OWN)/flat/$* FLAT_MODE=$(call mode_of,$*) FLAT_CORNER=$(call corner_of,$*) \
	  FLAT_LIBS="$(call corner_libs,$(call corner_of,$*))" \
	  FLAT_NETLISTS="$(FINAL_NETLIST_qrr_lane) $(FINAL_NETLIST_qrr_table) $(FINAL_NETLIST_qrr_top)" \
	  FLAT_PARASITICS="$(call corner_spef,qrr_top,$(call corner_of,$*)) . \
	    $(foreach lane,0 1 2 3,$(call corner_spef,qrr_lane,$(call corner_of,$*)) u_lane$(lane)) \
	    $(call corner_spef,qrr_table,$(call corner_of,$*)) u_table" \
	  FLAT_PARTITIONS="$(PARTITION_COPIES)" FLAT_SDC=constraints/qrr_top_$(call mode_of,$*).sdc \
	  $(OWN_STA) scripts/flat_timing.tcl > $(OWN)/flat/$*/sta.log 2>&1 \
	  || { grep -v '^Warning 1212' $(OWN)/flat/$*/sta.log | tail -20; exit 1; }

flat-timing: $(addprefix flat-session-,$(FLAT_SESSIONS))
	python3 scripts/flat_timing_check.py --results $(OWN)/flat timing

port-budgets:
	python3 scripts/flat_timing_check.py --results $(OWN)/flat budgets \
	  --budgets qrr_lane=signoff/qrr_lane.toml --budgets qrr_table=signoff/qrr_table.toml

# The same figures as a report for integration, the worst lane copy for each
# group, written to BUDGETS_REPORT
BUDGETS_REPORT ?= $(OWN)/budgets/port_budgets.txt

budgets-report:
	python3 scripts/flat_timing_check.py --results $(OWN)/flat report --out $(BUDGETS_REPORT) \
	  --budgets qrr_lane=signoff/qrr_lane.toml --budgets qrr_table=signoff/qrr_table.toml \
	  $(foreach copy,$(filter u_lane%,$(PARTITION_COPIES)),--copy $(copy)=qrr_lane) \
	  $(foreach copy,$(filter u_table,$(PARTITION_COPIES)),--copy $(copy)=qrr_table)

.PHONY: flat-timing port-budgets budgets-report

# The partitions' budgets and loads as the top's implementation constraints
# read them, written from the sign-off configurations
# -----------------------------------------------------------------------------
BUDGET_CONFIGS := --config qrr_lane=signoff/qrr_lane.toml --config qrr_table=signoff/qrr_table.toml

budgets-file:
	python3 scripts/partition_budgets.py $(BUDGET_CONFIGS) --out constraints/qrr_top_budgets.tcl --check

budgets-file-update:
	python3 scripts/partition_budgets.py $(BUDGET_CONFIGS) --out constraints/qrr_top_budgets.tcl

.PHONY: budgets-file budgets-file-update

# Loads at the partitions' outputs
# -----------------------------------------------------------------------------
# What the routed top puts on each partition pin at SS (output loads, input
# slews), with the partitions as their timing views, against the loads of the
# partitions' sign-off configurations
PORT_LOADS_REPORT ?= $(OWN)/budgets/port_loads.txt

port-loads: $(foreach vt,RVT LVT SLVT,$(OWN)/liberty/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
	rm -rf $(OWN)/ports
	mkdir -p $(OWN)/ports
	PORT_OUT=$(OWN)/ports/pins_SS.tsv PORT_PARTITIONS="$(PARTITION_COPIES)" \
	  PORT_LIBS="$(call corner_libs,SS) $(call view_libs,SS)" \
	  PORT_NETLIST=$(FINAL_NETLIST_qrr_top) PORT_SPEF=$(call corner_spef,qrr_top,SS) \
	  PORT_SDC=constraints/qrr_top_func.sdc \
	  $(OWN_STA) scripts/port_environment.tcl > $(OWN)/ports/sta.log 2>&1 \
	  || { grep -v '^Warning' $(OWN)/ports/sta.log | tail -20; exit 1; }
	python3 scripts/port_loads.py --table $(OWN)/ports/pins_SS.tsv --out $(PORT_LOADS_REPORT) \
	  --budgets qrr_lane=signoff/qrr_lane.toml --budgets qrr_table=signoff/qrr_table.toml \
	  $(foreach copy,$(filter u_lane%,$(PARTITION_COPIES)),--copy $(copy)=qrr_lane) \
	  $(foreach copy,$(filter u_table,$(PARTITION_COPIES)),--copy $(copy)=qrr_table)

.PHONY: port-loads

# PLL pin timing
# -----------------------------------------------------------------------------
# The routed top alone, with the partitions as their timing views
PLL_SESSIONS := func-SS func-FF shift-SS shift-FF
view_libs = build/qrr_lane/qrr_lane_$(call lower,$(1)).lib build/qrr_table/qrr_table_$(call lower,$(1)).lib

pll-session-%: $(foreach vt,RVT LVT SLVT,$(OWN)/liberty/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(OWN)/liberty/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib)
	rm -rf $(OWN)/pll/$*
	mkdir -p $(OWN)/pll/$*
	PLL_OUT=$(OWN)/pll/$* PLL_MODE=$(call mode_of,$*) PLL_CORNER=$(call corner_of,$*) \
	  PLL_LIBS="$(call corner_libs,$(call corner_of,$*)) $(call view_libs,$(call corner_of,$*))" \
	  PLL_NETLIST=$(FINAL_NETLIST_qrr_top) PLL_SPEF=$(call corner_spef,qrr_top,$(call corner_of,$*)) \
	  PLL_SDC=constraints/qrr_top_$(call mode_of,$*).sdc \
	  $(OWN_STA) scripts/pll_pins.tcl > $(OWN)/pll/$*/sta.log 2>&1 \
	  || { grep -v '^Warning 1212' $(OWN)/pll/$*/sta.log | tail -20; exit 1; }
	grep -E '^(pass|fail|root_ps|register_latency_ps|PLL PINS)' $(OWN)/pll/$*/sta.log
	grep -q '^PLL PINS PASS' $(OWN)/pll/$*/sta.log

pll-pins: $(addprefix pll-session-,$(PLL_SESSIONS))

.PHONY: pll-pins

# Summed IR drop
# -----------------------------------------------------------------------------
# Each level's drop from its last whole sign-off run, the partitions' added to
# the top's at each partition copy, against the specification's limit on each
# rail. IR_RUN_LEVEL names another run of the same layouts.
IR_LIMIT := 2.0
IR_RUN_qrr_top ?= $(SIGNOFF_OUT)/qrr_top
IR_RUN_qrr_lane ?= $(SIGNOFF_OUT)/qrr_lane
IR_RUN_qrr_table ?= $(SIGNOFF_OUT)/qrr_table
IR_TOP_CONFIG ?= signoff/qrr_top.toml

ir-sum:
	python3 scripts/ir_sum.py --top $(IR_RUN_qrr_top) --top-config $(IR_TOP_CONFIG) --limit $(IR_LIMIT) \
	  $(foreach lane,0 1 2 3,--partition u_lane$(lane)=qrr_lane=$(IR_RUN_qrr_lane)) \
	  --partition u_table=qrr_table=$(IR_RUN_qrr_table)

.PHONY: ir-sum

# Floorplan targets on the final layouts
# -----------------------------------------------------------------------------
# Utilization is judged on the placed layout that each final layout was routed
# from, and the routed figure is only reported.
FINAL_DEF_qrr_lane ?= $(BUILD)/qrr_lane/final.def
FINAL_DEF_qrr_table ?= $(BUILD)/qrr_table/final.def
FINAL_DEF_qrr_top ?= $(BUILD)/qrr_top/final.def
PLACED_DEF_qrr_lane ?= $(BUILD)/qrr_lane/placed.def
PLACED_DEF_qrr_table ?= $(BUILD)/qrr_table/placed.def
UTILIZATION_LEVELS := qrr_lane qrr_table

final-floorplan-%:
	mkdir -p $(OWN)/floorplan
	test -f $(FINAL_DEF_$*)
	$(if $(filter $*,$(UTILIZATION_LEVELS)),test -f $(PLACED_DEF_$*))
	$(if $(filter $*,$(UTILIZATION_LEVELS)),LEVEL=$* DEF=$(PLACED_DEF_$*) LAYOUT_STAGE=placed \
	  SETTINGS="flow/common.mk flow/$*/config.mk" \
	  $(OWN_OPENROAD) flow/check_floorplan.tcl > $(OWN)/floorplan/$*.placed.log 2>&1; \
	  grep -A1 -E '^(PASS|FAIL) utilization' $(OWN)/floorplan/$*.placed.log \
	  || { tail -20 $(OWN)/floorplan/$*.placed.log; exit 1; })
	LEVEL=$* DEF=$(FINAL_DEF_$*) SETTINGS="flow/common.mk flow/$*/config.mk" \
	  $(OWN_OPENROAD) scripts/final_floorplan.tcl > $(OWN)/floorplan/$*.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|INFO|     |final|$*:)' $(OWN)/floorplan/$*.log; \
	  $(if $(filter $*,$(UTILIZATION_LEVELS)),grep -q '^PASS utilization' $(OWN)/floorplan/$*.placed.log || status=1;) \
	  exit $$status

final-floorplan: $(addprefix final-floorplan-,qrr_lane qrr_table qrr_top)

.PHONY: final-floorplan

# Idle power ratio
# -----------------------------------------------------------------------------
# The sign-off command's power check alone, on a level's final layout, once
# with the bench's idle run over its quiet window and once with the workload,
# which also gives the level's static IR drop at that power. Every level runs
# the bench with ref_clk at the top's 6.4 ns.
# POWER_RUN_LEVEL_WINDOW names another run, such as the level's whole sign-off
# run for the workload.
POWER_PERIOD_NS := 6.4
POWER_JOBS ?= 2
POWER_RUN = $(or $(POWER_RUN_$(1)_$(2)),$(OWN)/power/$(1)-$(2))
POWER_COPIES_qrr_lane := 4
POWER_COPIES_qrr_table := 1
POWER_COPIES_qrr_top := 1
POWER_LEVELS ?= qrr_top qrr_lane qrr_table
POWER_WINDOW_idle := 'from_ns = "idle_start_ns"' 'to_ns = "idle_end_ns"'
POWER_WINDOW_workload :=
comma := ,
POWER_CHECKS_idle := power
POWER_CHECKS_workload := power$(comma)ir
level_of = $(firstword $(subst -, ,$(1)))
window_of = $(lastword $(subst -, ,$(1)))

# The top's clock root, its forwarded clock and its tree, listed apart
POWER_GROUPS := qrr_top:clock_root=u_core_clock_mux*,u_lane?_clock_gate*,u_table_clock_gate* \
  qrr_top:forwarded_clock=core_clk_out_buffer* qrr_top:clock_tree=clkbuf_*

power-run-%:
	mkdir -p $(OWN)/power
	printf '%s\n' 'include = "signoff/$(call level_of,$*).toml"' 'name = "$(call level_of,$*)"' '' '[power]' \
	  'workload = "test=$(call window_of,$*) +period_ns=$(POWER_PERIOD_NS)"' $(POWER_WINDOW_$(call window_of,$*)) > $(OWN)/power/$*.toml
	signoff run $(OWN)/power/$*.toml --only $(POWER_CHECKS_$(call window_of,$*)) -j $(POWER_JOBS) --out $(OWN)/power/$*

idle-power:
	python3 scripts/idle_power.py --block qrr_top,qrr_lane,qrr_table $(foreach level,$(POWER_LEVELS),--level \
	  $(level):$(POWER_COPIES_$(level)):$(call POWER_RUN,$(level),idle):$(call POWER_RUN,$(level),workload)) \
	  $(addprefix --group ,$(filter $(addsuffix :%,$(POWER_LEVELS)),$(POWER_GROUPS)))

.PHONY: idle-power

# Top IR with the partitions' current along their straps
# -----------------------------------------------------------------------------
# Each partition copy draws its own level's power along its M6 supply straps,
# through a load over each piece of strap at the top's M7 pitch. The solver
# puts a whole instance's power on one sink tied to the middle of every pin
# shape, so cutting the pin shapes alone would not spread it.
# TOP_IR_MODE=point gives the sign-off command's model for comparison, and
# cut that model with the pin shapes cut.
TOP_IR_DEF ?= $(BUILD)/qrr_top/final.def
TOP_IR_POWER ?= $(SIGNOFF_OUT)/qrr_top/power/instances.tsv
TOP_IR_CONFIG ?= signoff/qrr_top.toml
TOP_IR_LEF_qrr_lane ?= $(BUILD)/qrr_lane/qrr_lane.lef
TOP_IR_LEF_qrr_table ?= $(BUILD)/qrr_table/qrr_table.lef
TOP_IR_REPORT_qrr_lane ?= $(SIGNOFF_OUT)/qrr_lane/report.json
TOP_IR_REPORT_qrr_table ?= $(SIGNOFF_OUT)/qrr_table/report.json
TOP_IR_MODE ?= spread
TOP_IR_LIMIT ?= $(shell sed -n "s/^ir_drop_pct *= *//p" signoff/qrr_top.limits.toml)
TOP_IR_PITCH ?= 10.8
TOP_IR_OUT ?= $(OWN)/top_ir
TOP_IR_RAILS := VDD VSS VDD_PLL VSS_PLL
TOP_IR_PARTITIONS := qrr_lane qrr_table
TOP_IR_SUMMARY = $(TOP_IR_OUT)/summary$(if $(filter spread,$(TOP_IR_MODE)),,_$(TOP_IR_MODE)).txt
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
TOP_IR_LEFS = $(PLATFORM_LEF)/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) views/qrr_pll.lef \
  $(if $(filter point,$(TOP_IR_MODE)),$(foreach part,$(TOP_IR_PARTITIONS),$(TOP_IR_LEF_$(part))), \
    $(foreach part,$(TOP_IR_PARTITIONS),$(TOP_IR_OUT)/inputs/lef/$(part).$(TOP_IR_MODE).lef))

top-ir-inputs:
	rm -rf $(TOP_IR_OUT)/inputs $(TOP_IR_OUT)/$(TOP_IR_MODE)
	mkdir -p $(TOP_IR_OUT)/$(TOP_IR_MODE)
	test -f $(TOP_IR_DEF)
	python3 scripts/top_ir_check.py prepare --config $(TOP_IR_CONFIG) --instances $(TOP_IR_POWER) \
	  --pitch $(TOP_IR_PITCH) --out $(TOP_IR_OUT)/inputs \
	  $(foreach part,$(TOP_IR_PARTITIONS),--partition $(part) $(TOP_IR_LEF_$(part)) $(TOP_IR_REPORT_$(part)))

top-ir-rail-%: top-ir-inputs
	TOP_IR_NET=$* TOP_IR_MODE=$(TOP_IR_MODE) TOP_IR_INPUTS=$(TOP_IR_OUT)/inputs TOP_IR_OUT=$(TOP_IR_OUT)/$(TOP_IR_MODE) \
	  TOP_IR_SUPPLY=0.7 TOP_IR_DEF=$(TOP_IR_DEF) TOP_IR_LEFS="$(TOP_IR_LEFS)" \
	  $(OWN_OPENROAD) scripts/top_ir.tcl > $(TOP_IR_OUT)/$(TOP_IR_MODE)/$*.log 2>&1 \
	  || { grep -v 'INFO ODB' $(TOP_IR_OUT)/$(TOP_IR_MODE)/$*.log | tail -20; exit 1; }
	grep -E '^(top ir|Total power|Worstcase IR|Percentage)' $(TOP_IR_OUT)/$(TOP_IR_MODE)/$*.log

top-ir: $(addprefix top-ir-rail-,$(TOP_IR_RAILS))
	python3 scripts/top_ir_check.py judge --results $(TOP_IR_OUT)/$(TOP_IR_MODE) --mode $(TOP_IR_MODE) \
	  --limit $(TOP_IR_LIMIT) --supply 0.7 --summary $(TOP_IR_SUMMARY)

.PHONY: top-ir top-ir-inputs

# Clock arrivals
# -----------------------------------------------------------------------------
# Mean clock arrival at each port register group, the partitions' clock pins,
# the lanes' seal port registers, each partition's registers and the
# forwarded clock's pin, per corner, from the last whole runs of every level,
# read flat
CLOCK_CORNERS := SS TT FF

clock-arrivals-%: $(foreach corner,$(CLOCK_CORNERS),$(foreach vt,RVT LVT SLVT,$(OWN)/liberty/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
	mkdir -p $(OWN)/clock
	CLOCK_CORNER=$* CLOCK_OUT=$(OWN)/clock/$*.tsv \
	  CLOCK_LIBS="$(call corner_libs,$*)" \
	  CLOCK_NETLIST=$(FINAL_NETLIST_qrr_top) CLOCK_SPEF=$(call corner_spef,qrr_top,$*) \
	  CLOCK_PARTITIONS="$(foreach lane,0 1 2 3,u_lane$(lane) $(FINAL_NETLIST_qrr_lane) $(call corner_spef,qrr_lane,$*)) \
	    u_table $(FINAL_NETLIST_qrr_table) $(call corner_spef,qrr_table,$*)" \
	  $(OWN_STA) scripts/clock_arrivals.tcl > $(OWN)/clock/$*.log 2>&1 \
	  || { tail -20 $(OWN)/clock/$*.log; exit 1; }

clock-arrivals: $(addprefix clock-arrivals-,$(CLOCK_CORNERS))
	cat $(foreach corner,$(CLOCK_CORNERS),$(OWN)/clock/$(corner).tsv)

.PHONY: clock-arrivals
