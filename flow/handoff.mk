# Hand-off views of the block, from the final databases and the last sign-off runs

HANDOFF := $(BUILD)/handoff
HANDOFF_THREADS ?= 2
HANDOFF_SIGNOFF ?= $(BUILD)/signoff
HANDOFF_LEVELS := qrr_top qrr_lane qrr_table
HANDOFF_PARTITIONS := qrr_lane qrr_table
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift

# Layouts
HANDOFF_TOP_ODB ?= $(BUILD)/qrr_top/6_final.odb
HANDOFF_TOP_DEF ?= $(BUILD)/qrr_top/final.def
HANDOFF_GDS_qrr_top ?= $(BUILD)/qrr_top/final.gds
HANDOFF_GDS_qrr_lane ?= $(BUILD)/qrr_lane/final.gds
HANDOFF_GDS_qrr_table ?= $(BUILD)/qrr_table/final.gds
HANDOFF_DEF_qrr_lane ?= $(BUILD)/qrr_lane/final.def
HANDOFF_DEF_qrr_table ?= $(BUILD)/qrr_table/final.def
HANDOFF_DEF_qrr_top = $(HANDOFF_TOP_DEF)

# The partitions' timing views and abstracts, as the top was built and signed off with them
HANDOFF_VIEW_qrr_lane ?= $(BUILD)/qrr_lane/qrr_lane_CORNER.lib
HANDOFF_VIEW_qrr_table ?= $(BUILD)/qrr_table/qrr_table_CORNER.lib
HANDOFF_LEF_qrr_lane ?= $(BUILD)/qrr_lane/qrr_lane.lef
HANDOFF_LEF_qrr_table ?= $(BUILD)/qrr_table/qrr_table.lef

# Netlists, parasitics and verdicts of each level's last sign-off run
HANDOFF_NETLIST_qrr_top ?= $(HANDOFF_SIGNOFF)/qrr_top/layout/final.v
HANDOFF_NETLIST_qrr_lane ?= $(HANDOFF_SIGNOFF)/qrr_lane/layout/final.v
HANDOFF_NETLIST_qrr_table ?= $(HANDOFF_SIGNOFF)/qrr_table/layout/final.v
HANDOFF_SPEF_qrr_top ?= $(HANDOFF_SIGNOFF)/qrr_top/parasitics/CORNER.spef
HANDOFF_SPEF_qrr_lane ?= $(HANDOFF_SIGNOFF)/qrr_lane/parasitics/CORNER.spef
HANDOFF_SPEF_qrr_table ?= $(HANDOFF_SIGNOFF)/qrr_table/parasitics/CORNER.spef
HANDOFF_REPORT_qrr_top ?= $(HANDOFF_SIGNOFF)/qrr_top/report.json
HANDOFF_REPORT_qrr_lane ?= $(HANDOFF_SIGNOFF)/qrr_lane/report.json
HANDOFF_REPORT_qrr_table ?= $(HANDOFF_SIGNOFF)/qrr_table/report.json

# A view's path takes the corner as ss, tt or ff in place of CORNER, and a SPEF's as SS, TT or FF
upper = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))
at_corner = $(subst CORNER,$(2),$(1))
HANDOFF_KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
handoff_libs = $(foreach vt,RVT LVT SLVT,$(addprefix $(HANDOFF_KIT_LIB)/asap7sc7p5t_,AO_$(vt)_$(call upper,$(1))_nldm_211120.lib.gz \
    INVBUF_$(vt)_$(call upper,$(1))_nldm_220122.lib.gz OA_$(vt)_$(call upper,$(1))_nldm_211120.lib.gz \
    SIMPLE_$(vt)_$(call upper,$(1))_nldm_211120.lib.gz SEQ_$(vt)_$(call upper,$(1))_nldm_220123.lib)) \
  $(foreach part,$(HANDOFF_PARTITIONS),$(call at_corner,$(HANDOFF_VIEW_$(part)),$(1))) views/qrr_pll_$(1).lib

HANDOFF_INPUTS = $(HANDOFF_TOP_ODB) $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DEF_$(level)) $(HANDOFF_GDS_$(level)) \
    $(HANDOFF_NETLIST_$(level)) $(HANDOFF_REPORT_$(level)) \
    $(foreach corner,SS TT FF,$(call at_corner,$(HANDOFF_SPEF_$(level)),$(corner)))) \
  $(foreach part,$(HANDOFF_PARTITIONS),$(HANDOFF_LEF_$(part)) \
    $(foreach corner,$(HANDOFF_CORNERS),$(call at_corner,$(HANDOFF_VIEW_$(part)),$(corner)))) \
  $(foreach mode,$(HANDOFF_MODES),constraints/qrr_top_$(mode).sdc)

# Views of the top written in the layout tool's own sessions (tools/handoff.mk)
HANDOFF_TIMING_VIEWS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/qrr_top_$(corner).lib) $(HANDOFF)/qrr_top.lef \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/qrr_top_$(mode).sdc)

# Every view is written again on each call, into an emptied folder, so that
# none can stand from an earlier layout
handoff:
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/logs
	@missing=0; for file in $(HANDOFF_INPUTS); do \
	  test -s $$file || { echo "HANDOFF FAIL: input $$file is missing or empty"; missing=1; }; \
	done; test $$missing -eq 0
	$(MAKE) --no-print-directory handoff-pll handoff-gds handoff-copies $(HANDOFF_TIMING_VIEWS)
	python3 scripts/handoff_manifest.py --folder $(HANDOFF) --database $(HANDOFF_TOP_ODB) $(HANDOFF_TOP_DEF) \
	  $(foreach level,$(HANDOFF_LEVELS),--signoff $(level)=$(HANDOFF_REPORT_$(level)) \
	    --judged $(level) build/$(level)/final.def $(HANDOFF_DEF_$(level)) \
	    --judged $(level) build/$(level)/final.gds $(HANDOFF_GDS_$(level))) \
	  $(foreach part,$(HANDOFF_PARTITIONS),--judged qrr_top build/$(part)/$(part).lef $(HANDOFF_LEF_$(part)) \
	    $(foreach corner,$(HANDOFF_CORNERS),--judged qrr_top build/$(part)/$(part)_$(corner).lib \
	      $(call at_corner,$(HANDOFF_VIEW_$(part)),$(corner))))

# PLL views from their generator, which must give the committed copies that
# the layout was built and signed off with
handoff-pll:
	python3 views/qrr_pll_views.py $(HANDOFF)
	for view in qrr_pll.lef $(foreach corner,$(HANDOFF_CORNERS),qrr_pll_$(corner).lib); do \
	  cmp -s $(HANDOFF)/$$view views/$$view || { echo "HANDOFF FAIL: views/$$view is not what its generator writes"; exit 1; }; \
	done

handoff-gds:
	$(PYTHON_EXE) scripts/handoff_gds.py --top $(HANDOFF_GDS_qrr_top) \
	  $(foreach part,$(HANDOFF_PARTITIONS),--partition $(part)=$(HANDOFF_GDS_$(part))) \
	  --pll-lef $(HANDOFF)/qrr_pll.lef --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --out $(HANDOFF)/qrr_top.gds 2>&1 | tee $(HANDOFF)/logs/gds.log; test $${PIPESTATUS[0]} -eq 0

# Netlists and parasitics as the sign-off extracted them
handoff-copies:
	@echo "netlists and parasitics of $(HANDOFF_LEVELS)"
	@$(foreach level,$(HANDOFF_LEVELS),cp $(HANDOFF_NETLIST_$(level)) $(HANDOFF)/$(level).v && \
	  $(foreach corner,$(HANDOFF_CORNERS),cp $(call at_corner,$(HANDOFF_SPEF_$(level)),$(call upper,$(corner))) \
	    $(HANDOFF)/$(level)_$(corner).spef &&)) true

.PHONY: handoff handoff-pll handoff-gds handoff-copies
