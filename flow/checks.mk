# Project checks

CHECKS_DIR := build/checks
CHECK_THREADS ?= 4
PYTHON ?= python3
OPENROAD ?= openroad
STA ?= sta
TOP_DIR ?= build/pjc_top

# The top layout that the checks read
CHECK_TOP ?= $(TOP_DIR)

KIT_LEFS := $(shell tclsh <<< 'source flow/common/asap7.tcl; puts "$$kit_tech_lef $$kit_cell_lefs"')
SRAM_LEF := $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
SRAM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS := $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_*.v) $(CELL_MODEL_DIR)/empty.v
SRAM_MODEL := tb/fakeregfile_128x64.sv

# Stages that the checks read
# The floorplan check runs on the placed layouts, in CI on them alone; in make checks it takes the wires from the
# final ones. The others take the final ones.
LANE_PLACED ?= 3_3_place
LANE_STITCHED ?= 3_2_stitch
LANE_FINAL ?= 6_final
TOP_PLACED ?= place
TOP_FINAL ?= 6_final

.PHONY: help-checks checks check-floorplan-lane check-floorplan-top check-floorplan-lane-routed \
  check-floorplan-top-routed check-utilization check-slvt \
  check-scan-lane check-scan-top check-gray-lane check-clocks-lane check-gray-top check-clocks-top check-idle-power \
  check-idle-power-lane layout-hashes

help-checks:
	@echo "make check-floorplan-lane  placed lane against the floorplan and scan targets"
	@echo "make check-floorplan-top   placed top against the floorplan and scan targets"
	@echo "                           (both without routes: their signal routes are not judged)"
	@echo "make check-floorplan-lane-routed, check-floorplan-top-routed"
	@echo "                           the same, with the signal routes judged on the final layout"
	@echo "make check-utilization     starting utilization of both levels"
	@echo "make check-slvt            share of SLVT cells, per level and in all"
	@echo "make check-scan-lane       scan shift through every chain of the final lane"
	@echo "make check-scan-top        the same for the final top with its eight lanes"
	@echo "make check-gray-lane       latency and bit spread of the lane's Gray pointer buses"
	@echo "make check-clocks-lane     insertion delay and skew of the lane's clock trees"
	@echo "make check-gray-top        the same for all 16 buses, flat across the top"
	@echo "make check-clocks-top      the same for the top's clock trees, flat across the top"
	@echo "make check-idle-power      idle standard-cell power against full load"
	@echo "make check-idle-power-lane the same for the lane alone, over its own windows"
	@echo "make layout-hashes         SHA-256 of both levels' final DEF and GDS, the GDS without its dates"

checks: check-floorplan-lane-routed check-floorplan-top-routed check-utilization check-slvt check-scan-lane \
  check-scan-top check-scan-enable-lane check-hold-cells-lane check-gray-lane check-clocks-lane check-gray-top \
  check-clocks-top check-idle-power

# Floorplan and scan targets
LANE_FLOORPLAN_ARGS = --synth $(LANE_DIR)/1_synth.v --lef $(KIT_LEFS) --flow $(wildcard flow/lane/*.tcl)
TOP_FLOORPLAN_ARGS = --synth $(CHECK_TOP)/synth/1_synth.v --lef $(KIT_LEFS) $(SRAM_LEF) $(LANE_DIR)/views/pjc_lane.lef \
  --flow $(wildcard flow/top/*.tcl)

# A placed layout has no wires, so the layers of the signal routes are judged on the final layout, which only the
# -routed targets read; the placed-only targets, as CI runs them, print that item as not judged.
check-floorplan-lane: $(LANE_DIR)/$(LANE_PLACED).odb $(LANE_DIR)/1_synth.v
	@$(PYTHON) scripts/check_floorplan.py lane --def $(LANE_DIR)/$(LANE_PLACED).def $(LANE_FLOORPLAN_ARGS)

check-floorplan-top: $(CHECK_TOP)/$(TOP_PLACED).odb $(CHECK_TOP)/synth/1_synth.v $(LANE_DIR)/views/pjc_lane.lef
	@$(PYTHON) scripts/check_floorplan.py top --def $(CHECK_TOP)/$(TOP_PLACED).def $(TOP_FLOORPLAN_ARGS)

check-floorplan-lane-routed: $(LANE_DIR)/$(LANE_PLACED).odb $(LANE_DIR)/$(LANE_FINAL).odb $(LANE_DIR)/1_synth.v
	@$(PYTHON) scripts/check_floorplan.py lane --def $(LANE_DIR)/$(LANE_PLACED).def \
	  --routed-def $(LANE_DIR)/$(LANE_FINAL).def $(LANE_FLOORPLAN_ARGS)

check-floorplan-top-routed: $(CHECK_TOP)/$(TOP_PLACED).odb $(CHECK_TOP)/$(TOP_FINAL).odb $(CHECK_TOP)/synth/1_synth.v \
  $(LANE_DIR)/views/pjc_lane.lef
	@$(PYTHON) scripts/check_floorplan.py top --def $(CHECK_TOP)/$(TOP_PLACED).def \
	  --routed-def $(CHECK_TOP)/$(TOP_FINAL).def $(TOP_FLOORPLAN_ARGS)

check-utilization: $(LANE_DIR)/$(LANE_PLACED).odb $(CHECK_TOP)/$(TOP_PLACED).odb
	@status=0; \
	$(PYTHON) scripts/check_floorplan.py lane --only utilization --def $(LANE_DIR)/$(LANE_PLACED).def \
	  $(LANE_FLOORPLAN_ARGS) || status=1; \
	$(PYTHON) scripts/check_floorplan.py top --only utilization --def $(CHECK_TOP)/$(TOP_PLACED).def \
	  $(TOP_FLOORPLAN_ARGS) || status=1; \
	exit $$status

# SLVT share over the lanes and the top
check-slvt: $(LANE_DIR)/$(LANE_FINAL).odb $(CHECK_TOP)/$(TOP_FINAL).odb
	@$(PYTHON) scripts/check_slvt.py --top $(CHECK_TOP)/$(TOP_FINAL).def --block pjc_lane $(LANE_DIR)/$(LANE_FINAL).def

# Scan shift through the final netlists
# In scan_shift the top's clock mux feeds scan_clk to the lane's core_clk pin, so the lane's bench drives both.
check-scan-lane: $(CHECKS_DIR)/pjc_lane/$(LANE_FINAL).v scripts/scan_shift.py
	@$(PYTHON) scripts/scan_shift.py --netlist $< --top pjc_lane --models $(CELL_MODELS) \
	  --simulator "$(SCAN_SIM)" --work $(CHECKS_DIR)/scan_lane --shift-clocks scan_clk core_clk --chains 4

check-scan-top: $(CHECKS_DIR)/pjc_top/$(TOP_FINAL).v $(CHECKS_DIR)/pjc_lane/$(LANE_FINAL).v scripts/scan_shift.py
	@$(PYTHON) scripts/scan_shift.py --netlist $(CHECKS_DIR)/pjc_top/$(TOP_FINAL).v $(CHECKS_DIR)/pjc_lane/$(LANE_FINAL).v \
	  --top pjc_top --models $(CELL_MODELS) $(abspath $(SRAM_MODEL)) --simulator "$(SCAN_SIM)" --work $(CHECKS_DIR)/scan_top \
	  --shift-clocks scan_clk --chains 35

# Scan enable of every scan flop of the lane, the proof behind its shift constraints' cut to the D pins
check-scan-enable-lane: $(CHECKS_DIR)/pjc_lane/$(LANE_FINAL).v scripts/scan_enable.py
	@$(PYTHON) scripts/scan_enable.py --netlist $< --top pjc_lane --liberty $(LANE_LIBERTY)

# Hold cells that scan shift alone needs in the lane: the clock tree's repair with both modes against the
# functional mode alone, from the same database
SHIFT_HOLD_LIMIT := 150
check-hold-cells-lane: $(LANE_DIR)/4_1_cts.odb flow/lane/hold_count.tcl $(LANE_SDC)
	@mkdir -p $(CHECKS_DIR)/hold_count
	@status=0; for modes in func both; do \
	  RESULTS_DIR=$(LANE_DIR) REPORTS_DIR=$(CHECKS_DIR)/hold_count MODES=$$modes $(LAYPNR) -threads $(THREADS) \
	    -no_splash -exit flow/lane/hold_count.tcl > $(CHECKS_DIR)/hold_count/$$modes.log 2>&1 || status=1; \
	done; \
	func=$$(sed -n 's/^hold_count func: \([0-9]*\) hold cells$$/\1/p' $(CHECKS_DIR)/hold_count/func.log); \
	both=$$(sed -n 's/^hold_count both: \([0-9]*\) hold cells$$/\1/p' $(CHECKS_DIR)/hold_count/both.log); \
	if [ $$status != 0 ] || [ -z "$$func" ] || [ -z "$$both" ]; then \
	  echo "FAIL hold cells: the repair did not finish, logs in $(CHECKS_DIR)/hold_count"; exit 1; \
	fi; \
	shift=$$((both - func)); \
	if [ $$shift -le $(SHIFT_HOLD_LIMIT) ]; then verdict=PASS; else verdict=FAIL; fi; \
	echo "$$verdict hold cells: functional mode $$func, both modes $$both, scan shift alone $$shift (limit $(SHIFT_HOLD_LIMIT))"; \
	[ $$verdict = PASS ]

# Netlist and parasitics of a lane stage: extracted when routed, estimated from placement before
$(CHECKS_DIR)/pjc_lane/%.spef: $(LANE_DIR)/%.odb scripts/parasitics.tcl
	@mkdir -p $(@D)
	@echo "== lane parasitics of $*, log in $(@D)/$*.parasitics.log"
	@DEF=$(LANE_DIR)/$*.def NETLIST=$(@D)/$*.v SPEF=$@ $(OPENROAD) -threads $(CHECK_THREADS) -no_splash -exit \
	  scripts/parasitics.tcl > $(@D)/$*.parasitics.log 2>&1 || { tail -n 20 $(@D)/$*.parasitics.log; exit 1; }
	@tail -n 1 $(@D)/$*.parasitics.log
$(CHECKS_DIR)/pjc_lane/%.v: $(CHECKS_DIR)/pjc_lane/%.spef ;

LANE_TIMING_ENV = NETLIST=$(CHECKS_DIR)/pjc_lane/$(LANE_FINAL).v SPEF=$(CHECKS_DIR)/pjc_lane/$(LANE_FINAL).spef \
  DESIGN=pjc_lane SDC=constraints/pjc_lane/func.sdc

# Gray pointer buses and clock trees of the lane, one corner a run
# A stage before the clock tree is timed with ideal clocks (GRAY_CLOCKS=ideal).
GRAY_CLOCKS ?= propagated
TIMING_CORNERS ?= slow typ fast

# Run a timing script at every corner: $(1) environment, $(2) script, $(3) log stem, $(4) prefix of its lines
define timing_corners
	@status=0; for corner in $(TIMING_CORNERS); do \
	  $(1) CORNER=$$corner $(STA) -no_splash -exit $(2) > $(3).$$corner.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|split|target|$(4)|Error)' $(3).$$corner.log; \
	  tail -n 1 $(3).$$corner.log | grep -q "^$(4) $$corner: [0-9]* passed, 0 failed$$" || status=1; \
	done; exit $$status
endef

check-gray-lane: $(CHECKS_DIR)/pjc_lane/$(LANE_FINAL).spef scripts/gray_bus.tcl
	$(call timing_corners,$(LANE_TIMING_ENV) CLOCKS=$(GRAY_CLOCKS),scripts/gray_bus.tcl,$(CHECKS_DIR)/pjc_lane/$(LANE_FINAL).gray,gray_bus)

check-clocks-lane: $(CHECKS_DIR)/pjc_lane/$(LANE_FINAL).spef scripts/clock_tree.tcl
	$(call timing_corners,$(LANE_TIMING_ENV),scripts/clock_tree.tcl,$(CHECKS_DIR)/pjc_lane/$(LANE_FINAL).clocks,clock_tree)

# Netlist and parasitics of a top stage, with the lanes and SRAMs as blocks
$(CHECKS_DIR)/pjc_top/%.spef: $(CHECK_TOP)/%.odb scripts/parasitics.tcl $(LANE_DIR)/views/pjc_lane.lef
	@mkdir -p $(@D)
	@echo "== top parasitics of $*, log in $(@D)/$*.parasitics.log"
	@DEF=$(CHECK_TOP)/$*.def NETLIST=$(@D)/$*.v SPEF=$@ BLOCK_LEFS="$(SRAM_LEF) $(LANE_DIR)/views/pjc_lane.lef" \
	  $(OPENROAD) -threads $(CHECK_THREADS) -no_splash -exit scripts/parasitics.tcl > $(@D)/$*.parasitics.log 2>&1 \
	  || { tail -n 20 $(@D)/$*.parasitics.log; exit 1; }
	@tail -n 1 $(@D)/$*.parasitics.log
$(CHECKS_DIR)/pjc_top/%.v: $(CHECKS_DIR)/pjc_top/%.spef ;

# The same at the top, flat across the lanes
LANES := $(foreach k,0 1 2 3 4 5 6 7,u_lane$(k))
TOP_TIMING_INPUTS = $(CHECKS_DIR)/pjc_top/$(TOP_FINAL).spef $(CHECKS_DIR)/pjc_lane/$(LANE_FINAL).spef
TOP_TIMING_ENV = NETLIST="$(CHECKS_DIR)/pjc_top/$(TOP_FINAL).v $(CHECKS_DIR)/pjc_lane/$(LANE_FINAL).v" \
  SPEF=". $(CHECKS_DIR)/pjc_top/$(TOP_FINAL).spef $(foreach lane,$(LANES),$(lane) $(CHECKS_DIR)/pjc_lane/$(LANE_FINAL).spef)" \
  DESIGN=pjc_top SDC=constraints/pjc_top/func.sdc MACRO_LIBS=$(SRAM_LIB) LANES="$(LANES)"

check-gray-top: $(TOP_TIMING_INPUTS) scripts/gray_bus.tcl
	$(call timing_corners,$(TOP_TIMING_ENV) CLOCKS=$(GRAY_CLOCKS),scripts/gray_bus.tcl,$(CHECKS_DIR)/pjc_top/$(TOP_FINAL).gray,gray_bus)

check-clocks-top: $(TOP_TIMING_INPUTS) scripts/clock_tree.tcl scripts/clock_shift.tcl constraints/pjc_lane/scan_shift.sdc
	$(call timing_corners,$(TOP_TIMING_ENV),scripts/clock_tree.tcl,$(CHECKS_DIR)/pjc_top/$(TOP_FINAL).clocks,clock_tree)
	$(call timing_corners,$(TOP_TIMING_ENV) SDC=constraints/pjc_top/scan_shift.sdc \
	  LANE_SHIFT_SDC=constraints/pjc_lane/scan_shift.sdc,scripts/clock_shift.tcl,$(CHECKS_DIR)/pjc_top/$(TOP_FINAL).shift,clock_shift)

# Idle power
# The bench's runs are simulated on the final netlists with the kit's cell models, each dumping the activity
# of the whole design, and the power script compares the idle run with the workload run at the typical corner.
POWER_DIR ?= build/power
POWER_THREADS ?= 8
POWER_CORNER ?= typ
POWER_PERIOD_NS := 0.8889
LANE_BENCH := $(shell $(PYTHON) -c 'import json; print(*json.load(open("designs/pjc_lane.json"))["bench"]["files"])')
TOP_DESIGN ?= design.json
TOP_BENCH := $(shell $(PYTHON) -c 'import json; print(*json.load(open("$(TOP_DESIGN)"))["bench"]["files"])')

# Extract the final lane
$(POWER_DIR)/pjc_lane/6_final.v $(POWER_DIR)/pjc_lane/6_final.spef &: $(LANE_DIR)/6_final.odb scripts/parasitics.tcl
	@mkdir -p $(@D)
	@echo "== final lane parasitics, log in $(@D)/parasitics.log"
	@DEF=$(LANE_DIR)/6_final.def NETLIST=$(@D)/6_final.v SPEF=$(@D)/6_final.spef $(OPENROAD) -threads $(CHECK_THREADS) \
	  -no_splash -exit scripts/parasitics.tcl > $(@D)/parasitics.log 2>&1 || { tail -n 20 $(@D)/parasitics.log; exit 1; }
	@tail -n 1 $(@D)/parasitics.log

# Copy the top's final netlist and parasitics, so that a layout written during a run cannot mix into it
$(POWER_DIR)/pjc_top/6_final.v: $(CHECK_TOP)/6_final.v
	@mkdir -p $(@D)
	@cp $< $@
$(POWER_DIR)/pjc_top/6_final.spef: $(CHECK_TOP)/6_final.spef
	@mkdir -p $(@D)
	@cp $< $@

# Map every threshold flavor to the RVT models, which are the kit's only Verilog
$(POWER_DIR)/%/sim.v: $(POWER_DIR)/%/6_final.v
	@sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' $< > $@

# List the files of each simulation; the top's bench brings the SRAM model
$(POWER_DIR)/pjc_lane/files.f: $(POWER_DIR)/pjc_lane/sim.v
	@printf '%s\n' $(CELL_MODELS) $^ $(ECO_SRC)/rtl/pjc_pkg.sv $(LANE_BENCH) > $@
$(POWER_DIR)/pjc_top/files.f: $(POWER_DIR)/pjc_top/sim.v $(POWER_DIR)/pjc_lane/sim.v
	@printf '%s\n' $(CELL_MODELS) $^ $(ECO_SRC)/rtl/pjc_pkg.sv $(TOP_BENCH) > $@

# Run the benches on the netlists; a run's activity counts only when the run passes
define power_run
	@echo "== $(2) run $(3) on the final netlists, log in $(@:.vcd=.sim.log)"
	@$(call POWER_SIM,$(1),$(2),+test=$(3) +period_ns=$(POWER_PERIOD_NS),$@) > $(@:.vcd=.sim.log) 2>&1 \
	  || { tail -n 20 $(@:.vcd=.sim.log); rm -f $@; exit 1; }
	@[ "$$(tail -n 1 $(@:.vcd=.sim.log))" = "BENCH PASS" ] \
	  || { echo "FAIL $(2) run $(3): no BENCH PASS at the end of $(@:.vcd=.sim.log)"; rm -f $@; exit 1; }
endef
$(POWER_DIR)/pjc_lane/%.vcd: $(POWER_DIR)/pjc_lane/files.f $(LANE_BENCH) $(ECO_SRC)/rtl/pjc_pkg.sv
	$(call power_run,$<,pjc_lane_tb,$*)
$(POWER_DIR)/pjc_top/%.vcd: $(POWER_DIR)/pjc_top/files.f $(TOP_BENCH) $(ECO_SRC)/rtl/pjc_pkg.sv
	$(call power_run,$<,pjc_tb,$*)
$(POWER_DIR)/%.sim.log: $(POWER_DIR)/%.vcd ;

# Compare the top's idle and workload runs over the windows that the bench prints. The SRAMs are left out,
# because their power is not standard-cell power.
POWER_IDLE ?= $(POWER_DIR)/pjc_top/idle.vcd
POWER_WORKLOAD ?= $(POWER_DIR)/pjc_top/workload.vcd
POWER_IDLE_LOG ?= $(POWER_DIR)/pjc_top/idle.sim.log
POWER_WORKLOAD_LOG ?= $(POWER_DIR)/pjc_top/workload.sim.log
POWER_NETLIST := $(POWER_DIR)/pjc_top/6_final.v $(POWER_DIR)/pjc_lane/6_final.v
POWER_SPEF := . $(POWER_DIR)/pjc_top/6_final.spef $(foreach lane,$(LANES),$(lane) $(POWER_DIR)/pjc_lane/6_final.spef)
check-idle-power: $(POWER_IDLE) $(POWER_WORKLOAD) $(POWER_IDLE_LOG) $(POWER_WORKLOAD_LOG) $(POWER_NETLIST) \
  $(POWER_DIR)/pjc_top/6_final.spef scripts/idle_power.py scripts/cell_power.tcl
	@MACRO_LIBS=$(SRAM_LIB) $(PYTHON) scripts/idle_power.py --idle $(POWER_IDLE) --workload $(POWER_WORKLOAD) \
	  --idle-log $(POWER_IDLE_LOG) --workload-log $(POWER_WORKLOAD_LOG) --netlist $(POWER_NETLIST) \
	  --design pjc_top --spef $(POWER_SPEF) --sdc constraints/pjc_top/func.sdc --scope pjc_tb/dut \
	  --corner $(POWER_CORNER) --sta "$(STA) -no_splash -exit" --work $(POWER_DIR)/pjc_top/measure

# The same for the lane alone, with its idle run against its filter run, over the windows that the lane bench
# prints. The idle window is the spell after the disable and clear, and the sustained window runs from the first
# corrected word out to the last case word in.
check-idle-power-lane: $(POWER_DIR)/pjc_lane/idle.vcd $(POWER_DIR)/pjc_lane/filter.vcd \
  $(POWER_DIR)/pjc_lane/idle.sim.log $(POWER_DIR)/pjc_lane/filter.sim.log scripts/idle_power.py scripts/cell_power.tcl
	@$(PYTHON) scripts/idle_power.py --idle $(POWER_DIR)/pjc_lane/idle.vcd --workload $(POWER_DIR)/pjc_lane/filter.vcd \
	  --idle-log $(POWER_DIR)/pjc_lane/idle.sim.log --workload-log $(POWER_DIR)/pjc_lane/filter.sim.log \
	  --netlist $(POWER_DIR)/pjc_lane/6_final.v --design pjc_lane --spef $(POWER_DIR)/pjc_lane/6_final.spef \
	  --sdc constraints/pjc_lane/func.sdc --scope pjc_lane_tb/dut --corner $(POWER_CORNER) \
	  --sta "$(STA) -no_splash -exit" --work $(POWER_DIR)/pjc_lane/measure

# Hashes of the final layouts, for comparing a rebuild with a release note
# A GDS is hashed with its dates zeroed, because each write stamps new ones
layout-hashes: $(LANE_DIR)/$(LANE_FINAL).gds $(CHECK_TOP)/$(TOP_FINAL).gds scripts/gds_hash.py
	@sha256sum $(LANE_DIR)/$(LANE_FINAL).def $(CHECK_TOP)/$(TOP_FINAL).def
	@$(PYTHON) scripts/gds_hash.py $(LANE_DIR)/$(LANE_FINAL).gds $(CHECK_TOP)/$(TOP_FINAL).gds
