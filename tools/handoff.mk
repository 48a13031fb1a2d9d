# Hand-off views of the top that laypnr writes from its routed database (flow/handoff.mk)

HANDOFF_LAYPNR = nice -n 10 laypnr -threads $(HANDOFF_THREADS) -exit

# Liberty, one session a corner: with several corners loaded, every view
# would get the slow corner's clock-to-output
$(HANDOFF)/qrr_top_%.lib:
	@echo "laypnr: $@"
	@cd $(HANDOFF)/logs && CORNER=$* ODB=$(abspath $(HANDOFF_TOP_ODB)) \
	  SPEF=$(abspath $(call at_corner,$(HANDOFF_SPEF_qrr_top),$(call upper,$*))) \
	  LIBS="$(abspath $(call handoff_libs,$*))" SDC=$(CURDIR)/constraints/qrr_top_func.sdc OUT=$(abspath $@) \
	  $(HANDOFF_LAYPNR) $(CURDIR)/flow/handoff_liberty.tcl > liberty_$*.log 2>&1 \
	  || { tail -20 liberty_$*.log; exit 1; }

$(HANDOFF)/qrr_top.lef:
	@echo "laypnr: $@"
	@cd $(HANDOFF)/logs && ODB=$(abspath $(HANDOFF_TOP_ODB)) OUT=$(abspath $@) \
	  $(HANDOFF_LAYPNR) $(CURDIR)/flow/handoff_lef.tcl > lef.log 2>&1 || { tail -20 lef.log; exit 1; }

# Constraints of each mode, every corner in one session
$(HANDOFF)/qrr_top_func.sdc $(HANDOFF)/qrr_top_shift.sdc: $(HANDOFF)/qrr_top_%.sdc:
	@echo "laypnr: $@"
	@cd $(HANDOFF)/logs && CORNERS="$(call upper,$(HANDOFF_CORNERS))" ODB=$(abspath $(HANDOFF_TOP_ODB)) \
	  SPEF=$(abspath $(HANDOFF_SPEF_qrr_top)) SDC=$(CURDIR)/constraints/qrr_top_$*.sdc OUT=$(abspath $@) \
	  $(foreach corner,$(HANDOFF_CORNERS),LIBS_$(call upper,$(corner))="$(abspath $(call handoff_libs,$(corner)))") \
	  $(HANDOFF_LAYPNR) $(CURDIR)/flow/handoff_sdc.tcl > sdc_$*.log 2>&1 || { tail -20 sdc_$*.log; exit 1; }
