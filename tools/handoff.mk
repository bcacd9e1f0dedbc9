# Hand-off tool commands

# Timing views of the top, each corner in a session of its own, with the view's constraints
# The slow session also writes the abstract.
$(HANDOFF_DIR)/pjc_top_%.lib $(HANDOFF_DIR)/pjc_top_%.sdc: $(FINAL_TOP)/6_final.odb $(HANDOFF_DIR)/pjc_top.spef \
  $(FINAL_LANE)/views/pjc_lane.lef $(FINAL_LANE)/views/pjc_lane_%.lib flow/handoff/views.tcl $(HANDOFF_SCRIPTS) \
  constraints/pjc_top/func.sdc
	@mkdir -p $(HANDOFF_DIR)/logs
	@echo "== top timing view, $* corner, log in $(HANDOFF_DIR)/logs/pjc_top_$*.log"
	@CORNER=$* FINAL_DIR=$(FINAL_TOP) $(HANDOFF_ENV) $(LAYPNR) -threads $(HANDOFF_THREADS) -no_splash -exit flow/handoff/views.tcl \
	  > $(HANDOFF_DIR)/logs/pjc_top_$*.log 2>&1 || { tail -n 20 $(HANDOFF_DIR)/logs/pjc_top_$*.log; exit 1; }
	@grep -E '^(Wrote|Port budgets)' $(HANDOFF_DIR)/logs/pjc_top_$*.log

# Stand-alone constraints of a level in both modes: $(1) level, $(2) its final layout
define handoff_sdc
	@mkdir -p $(HANDOFF_DIR)/logs
	@echo "== $(1) constraints, log in $(HANDOFF_DIR)/logs/$(1).sdc.log"
	@LEVEL=$(1) FINAL_DIR=$(2) $(HANDOFF_ENV) $(LAYPNR) -threads $(HANDOFF_THREADS) -no_splash -exit flow/handoff/sdc.tcl \
	  > $(HANDOFF_DIR)/logs/$(1).sdc.log 2>&1 || { tail -n 20 $(HANDOFF_DIR)/logs/$(1).sdc.log; exit 1; }
	@grep -E '^Wrote' $(HANDOFF_DIR)/logs/$(1).sdc.log
endef

$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/pjc_top.$(mode).sdc) &: $(FINAL_TOP)/6_final.odb \
  $(HANDOFF_DIR)/pjc_top.spef $(FINAL_LANE)/views/pjc_lane.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(FINAL_LANE)/views/pjc_lane_$(corner).lib) flow/handoff/sdc.tcl \
  $(HANDOFF_SCRIPTS) $(TOP_SDC)
	$(call handoff_sdc,pjc_top,$(FINAL_TOP))

$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/pjc_lane.$(mode).sdc) &: $(FINAL_LANE)/6_final.odb \
  $(HANDOFF_DIR)/pjc_lane.spef flow/handoff/sdc.tcl $(HANDOFF_SCRIPTS) $(LANE_SDC)
	$(call handoff_sdc,pjc_lane,$(FINAL_LANE))
