# Project checks

CHECKS_DIR := build/checks
CHECK_THREADS ?= 4
PYTHON ?= python3
OPENROAD ?= openroad
STA ?= sta
TOP_DIR ?= build/pjc_top

KIT_LEFS := $(shell tclsh <<< 'source flow/common/asap7.tcl; puts "$$kit_tech_lef $$kit_cell_lefs"')
SRAM_LEF := $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
SRAM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS := $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_*.v) $(CELL_MODEL_DIR)/empty.v

# Stages that the checks read
# The floorplan check runs on the placed layouts in CI; the others take the final ones.
LANE_PLACED ?= 3_3_place
LANE_STITCHED ?= 3_2_stitch
LANE_FINAL ?= 6_final
TOP_PLACED ?= place
TOP_FINAL ?= place

.PHONY: help-checks checks check-floorplan-lane check-floorplan-top check-utilization check-slvt \
  check-scan-lane check-gray-lane check-clocks-lane check-gray-top check-clocks-top check-idle-power

help-checks:
	@echo "make check-floorplan-lane  placed lane against the floorplan and scan targets"
	@echo "make check-floorplan-top   placed top against the floorplan and scan targets"
	@echo "make check-utilization     starting utilization of both levels"
	@echo "make check-slvt            share of SLVT cells, per level and in all"
	@echo "make check-scan-lane       scan shift through every chain of the stitched lane"
	@echo "make check-gray-lane       latency and bit spread of the lane's Gray pointer buses"
	@echo "make check-clocks-lane     insertion delay and skew of the lane's clock trees"
	@echo "make check-gray-top        the same for all 16 buses, flat across the top"
	@echo "make check-clocks-top      the same for the top's clock trees, flat across the top"
	@echo "make check-idle-power      idle standard-cell power against full load"

checks: check-floorplan-lane check-floorplan-top check-slvt check-scan-lane check-gray-top check-clocks-top \
  check-idle-power

# Floorplan and scan targets
LANE_FLOORPLAN_ARGS = --synth $(LANE_DIR)/1_synth.v --lef $(KIT_LEFS) --flow $(wildcard flow/lane/*.tcl)
TOP_FLOORPLAN_ARGS = --synth $(TOP_DIR)/synth/1_synth.v --lef $(KIT_LEFS) $(SRAM_LEF) $(LANE_DIR)/views/pjc_lane.lef \
  --flow $(wildcard flow/top/*.tcl)

check-floorplan-lane: $(LANE_DIR)/$(LANE_PLACED).odb $(LANE_DIR)/1_synth.v
	@$(PYTHON) scripts/check_floorplan.py lane --def $(LANE_DIR)/$(LANE_PLACED).def $(LANE_FLOORPLAN_ARGS)

check-floorplan-top: $(TOP_DIR)/$(TOP_PLACED).odb $(TOP_DIR)/synth/1_synth.v $(LANE_DIR)/views/pjc_lane.lef
	@$(PYTHON) scripts/check_floorplan.py top --def $(TOP_DIR)/$(TOP_PLACED).def $(TOP_FLOORPLAN_ARGS)

check-utilization: $(LANE_DIR)/$(LANE_PLACED).odb $(TOP_DIR)/$(TOP_PLACED).odb
	@status=0; \
	$(PYTHON) scripts/check_floorplan.py lane --only utilization --def $(LANE_DIR)/$(LANE_PLACED).def \
	  $(LANE_FLOORPLAN_ARGS) || status=1; \
	$(PYTHON) scripts/check_floorplan.py top --only utilization --def $(TOP_DIR)/$(TOP_PLACED).def \
	  $(TOP_FLOORPLAN_ARGS) || status=1; \
	exit $$status

# SLVT share over the lanes and the top
check-slvt: $(LANE_DIR)/$(LANE_FINAL).odb $(TOP_DIR)/$(TOP_FINAL).odb
	@$(PYTHON) scripts/check_slvt.py --top $(TOP_DIR)/$(TOP_FINAL).def --block pjc_lane $(LANE_DIR)/$(LANE_FINAL).def

# Scan shift
# In scan_shift the top's clock mux feeds scan_clk to the lane's core_clk pin, so the bench drives both.
check-scan-lane: $(LANE_DIR)/$(LANE_STITCHED).v scripts/scan_shift.py
	@$(PYTHON) scripts/scan_shift.py --netlist $< --top pjc_lane --models $(CELL_MODELS) \
	  --simulator "$(SCAN_SIM)" --work $(CHECKS_DIR)/scan_lane --shift-clocks scan_clk core_clk --chains 4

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

# Gray pointer buses and clock trees of the lane, at the slow corner
# A stage before the clock tree is timed with ideal clocks (GRAY_CLOCKS=ideal).
GRAY_CLOCKS ?= propagated
check-gray-lane: $(CHECKS_DIR)/pjc_lane/$(LANE_FINAL).spef scripts/gray_bus.tcl
	@$(LANE_TIMING_ENV) CLOCKS=$(GRAY_CLOCKS) $(STA) -no_splash -exit scripts/gray_bus.tcl 2>&1 \
	  | tee $(CHECKS_DIR)/pjc_lane/$(LANE_FINAL).gray.log | grep -E '^(PASS|FAIL|gray_bus|Error)'

check-clocks-lane: $(CHECKS_DIR)/pjc_lane/$(LANE_FINAL).spef scripts/clock_tree.tcl
	@$(LANE_TIMING_ENV) $(STA) -no_splash -exit scripts/clock_tree.tcl 2>&1 \
	  | tee $(CHECKS_DIR)/pjc_lane/$(LANE_FINAL).clocks.log | grep -E '^(PASS|FAIL|clock_tree|Error)'

# Netlist and parasitics of a top stage, with the lanes and SRAMs as blocks
$(CHECKS_DIR)/pjc_top/%.spef: $(TOP_DIR)/%.odb scripts/parasitics.tcl $(LANE_DIR)/views/pjc_lane.lef
	@mkdir -p $(@D)
	@echo "== top parasitics of $*, log in $(@D)/$*.parasitics.log"
	@DEF=$(TOP_DIR)/$*.def NETLIST=$(@D)/$*.v SPEF=$@ BLOCK_LEFS="$(SRAM_LEF) $(LANE_DIR)/views/pjc_lane.lef" \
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
	@$(TOP_TIMING_ENV) CLOCKS=$(GRAY_CLOCKS) $(STA) -no_splash -exit scripts/gray_bus.tcl 2>&1 \
	  | tee $(CHECKS_DIR)/pjc_top/$(TOP_FINAL).gray.log | grep -E '^(PASS|FAIL|gray_bus|Error)'

check-clocks-top: $(TOP_TIMING_INPUTS) scripts/clock_tree.tcl
	@$(TOP_TIMING_ENV) $(STA) -no_splash -exit scripts/clock_tree.tcl 2>&1 \
	  | tee $(CHECKS_DIR)/pjc_top/$(TOP_FINAL).clocks.log | grep -E '^(PASS|FAIL|clock_tree|Error)'

# Idle power
# The activity comes from the bench's idle and workload runs on the final netlist, whose logs give the
# measured windows. SPEF takes "." and the top's file, then each lane instance and the lane's file.
POWER_DIR := $(CHECKS_DIR)/power
POWER_IDLE ?= $(POWER_DIR)/idle.vcd
POWER_WORKLOAD ?= $(POWER_DIR)/workload.vcd
POWER_IDLE_LOG ?= $(POWER_DIR)/idle.log
POWER_WORKLOAD_LOG ?= $(POWER_DIR)/workload.log
POWER_DESIGN ?= pjc_top
POWER_NETLIST ?= $(TOP_DIR)/6_final.v $(CHECKS_DIR)/pjc_lane/$(LANE_FINAL).v
POWER_SPEF ?= . $(TOP_DIR)/6_final.spef $(foreach k,0 1 2 3 4 5 6 7,u_lane$(k) $(CHECKS_DIR)/pjc_lane/$(LANE_FINAL).spef)
POWER_SCOPE ?= pjc_tb/dut
POWER_SDC ?= constraints/pjc_top/func.sdc
check-idle-power: scripts/idle_power.py scripts/cell_power.tcl
	@MACRO_LIBS=$(SRAM_LIB) $(PYTHON) scripts/idle_power.py --idle $(POWER_IDLE) --workload $(POWER_WORKLOAD) \
	  --idle-log $(POWER_IDLE_LOG) --workload-log $(POWER_WORKLOAD_LOG) --netlist $(POWER_NETLIST) \
	  --design $(POWER_DESIGN) --spef $(POWER_SPEF) --sdc $(POWER_SDC) --scope $(POWER_SCOPE) \
	  --sta "$(STA) -no_splash -exit" --work $(POWER_DIR)/measure
