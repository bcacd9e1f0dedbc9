# Top-level tool commands

TOP_DIR := build/pjc_top
TOP_RTL := $(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])')
TOP_SRAM_MODEL := $(ECO_SRC)/tb/fakeregfile_128x64.sv
TOP_SDC := constraints/pjc_top/func.sdc constraints/pjc_top/scan_shift.sdc
TOP_LANE_VIEWS := $(LANE_DIR)/views
TOP_FLOW := $(wildcard flow/top/*.tcl) flow/common/asap7.tcl flow/common/stage.tcl flow/common/scan.tcl tools/top_hooks.tcl
TOP_ENV := TOP_BUILD=$(TOP_DIR) TOP_HOOKS=tools/top_hooks.tcl LANE_VIEW_DIR=$(TOP_LANE_VIEWS) TOP_NETLIST=$(TOP_DIR)/synth/1_synth.v THREADS=$(THREADS)

# Run one layout stage of the top: $(1) script and the database it writes
define top_stage
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	@echo "== top $(1)"
	$(TOP_ENV) $(LAYPNR) -threads $(THREADS) -no_splash -exit flow/top/$(1).tcl 2>&1 \
	  | tee $(TOP_DIR)/logs/$(1).log | $(QUIET)
endef

# Synthesis
# The lane is hardened and the SRAM is a macro, so both stay black boxes; the SRAM's model only declares its pins.
$(TOP_DIR)/synth/1_synth.v: tools/synth.tcl flow/common/asap7.tcl $(TOP_RTL) $(TOP_SDC) $(TOP_SRAM_MODEL)
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/synth
	@echo "== top synthesis"
	rm -f $@
	$(GATESYN) --run-record $(TOP_DIR)/logs/synth.run.json tools/synth.tcl \
	  pjc_top $(TOP_DIR)/synth constraints/pjc_top/func.sdc $(THREADS) \
	  -blackbox pjc_lane -blackbox fakeregfile_128x64 $(TOP_RTL) $(TOP_SRAM_MODEL) \
	  > $(TOP_DIR)/logs/synth.log 2>&1 || { tail -n 20 $(TOP_DIR)/logs/synth.log; exit 1; }
	@grep -E 'FLOW-04|OUT-0' $(TOP_DIR)/logs/synth.log || true
	@cat $(TOP_DIR)/synth/synth_results.txt
	cp $@ $(TOP_DIR)/synth/pjc_top.v

# Floorplan, blocks, pins, taps and power grid
$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/synth/1_synth.v $(LANE_VIEWS) $(TOP_SDC) $(TOP_FLOW)
	$(call top_stage,floorplan)

# Scan swap, placement, stitch and repair
$(TOP_DIR)/place.odb: $(TOP_DIR)/floorplan.odb $(TOP_SDC) $(TOP_FLOW)
	$(call top_stage,place)

# Early sign-off of the placed top: constraints, exceptions and taps in both modes
top-early: $(TOP_DIR)/place.odb
	@echo "== top early sign-off"
	$(SIGNOFF) run signoff/pjc_top.toml --early $(TOP_DIR)/place.def 2>&1 | tail -n 20

# Clock tree, repair, routing, the trees' balance on extracted wires, timing ECO and fill
$(TOP_DIR)/cts.odb: $(TOP_DIR)/place.odb $(TOP_SDC) $(TOP_FLOW)
	$(call top_stage,cts)
$(TOP_DIR)/repair.odb: $(TOP_DIR)/cts.odb $(TOP_SDC) $(TOP_FLOW)
	$(call top_stage,repair)
$(TOP_DIR)/grt.odb: $(TOP_DIR)/repair.odb $(TOP_SDC) $(TOP_FLOW)
	$(call top_stage,grt)
$(TOP_DIR)/route.odb: $(TOP_DIR)/grt.odb $(TOP_FLOW)
	$(call top_stage,route)
$(TOP_DIR)/balance.odb: $(TOP_DIR)/route.odb $(TOP_SDC) $(TOP_FLOW) $(LANE_VIEWS)
	$(call top_stage,balance)
$(TOP_DIR)/eco.odb: $(TOP_DIR)/balance.odb $(TOP_SDC) $(TOP_FLOW)
	$(call top_stage,eco)
$(TOP_DIR)/6_final.odb: $(TOP_DIR)/eco.odb $(TOP_SDC) $(TOP_FLOW)
	$(call top_stage,final)
$(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.v $(TOP_DIR)/6_final.spef: $(TOP_DIR)/6_final.odb ;
