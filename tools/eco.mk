# Release 1.3 tool commands
# Not part of the build since release 1.4; it runs as it stands at commit 1e4801a

ECO_RTL = $(ECO_SRC)/rtl/pjc_pkg.sv $(filter-out $(ECO_SRC)/rtl/pjc_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)))

# Synthesize the patched RTL alone as the equivalence reference of the changed netlist
# The same script and settings as the frozen top's synthesis, so that registers keep their names
$(ECO_DIR)/synth/pjc_top.v: $(ECO_SRC)/.rtl tools/synth.tcl flow/common/asap7.tcl $(TOP_SDC)
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/synth
	@echo "== release 1.3 synthesis of the patched RTL, log in $(ECO_DIR)/logs/synth.log"
	rm -f $@ $(ECO_DIR)/synth/1_synth.v
	$(GATESYN) --run-record $(ECO_DIR)/logs/synth.run.json tools/synth.tcl \
	  pjc_top $(ECO_DIR)/synth constraints/pjc_top/func.sdc $(THREADS) \
	  -blackbox pjc_lane -blackbox fakeregfile_128x64 $(ECO_RTL) $(ECO_SRC)/tb/fakeregfile_128x64.sv \
	  > $(ECO_DIR)/logs/synth.log 2>&1 || { tail -n 20 $(ECO_DIR)/logs/synth.log; exit 1; }
	@cat $(ECO_DIR)/synth/synth_results.txt
	cp $(ECO_DIR)/synth/1_synth.v $@

eco-synth: $(ECO_DIR)/synth/pjc_top.v

# Reconnect the spares on the frozen top's final database and route the touched nets
$(ECO_DIR)/6_final.odb: $(TOP_DIR)/6_final.odb $(ECO_DIR)/plan.tcl flow/eco/eco.tcl $(TOP_FLOW) $(TOP_SDC)
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	@echo "== release 1.3 change on the frozen top, log in $(ECO_DIR)/logs/eco.log"
	TOP_BUILD=$(ECO_DIR) TOP_HOOKS=tools/top_hooks.tcl LANE_VIEW_DIR=$(TOP_LANE_VIEWS) THREADS=$(THREADS) \
	  ECO_START=$(TOP_DIR)/6_final ECO_PLAN=$(ECO_DIR)/plan.tcl \
	  $(LAYPNR) -threads $(THREADS) -no_splash -exit flow/eco/eco.tcl 2>&1 | tee $(ECO_DIR)/logs/eco.log | $(QUIET)
$(ECO_DIR)/6_final.def $(ECO_DIR)/6_final.v $(ECO_DIR)/6_final.spef: $(ECO_DIR)/6_final.odb ;
