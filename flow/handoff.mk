# Hand-off views for chip integration

.PHONY: help-handoff handoff handoff-check handoff-arrival lane-pin-table

help: help-handoff

help-handoff:
	@echo "make handoff         GDS, LEF, Liberty, netlists, parasitics and SDC of both levels, after make signoff"
	@echo "make handoff-check   read the hand-off views as an integrator would and time the top's ports"
	@echo "make handoff-arrival print the clock arrivals that the integration notes give, from the hand-off views"
	@echo "make lane-pin-table  regenerate doc/lane_pins.rst from the lane's LEF"

HANDOFF_DIR ?= build/handoff
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func scan_shift

# The final layouts are named by their absolute paths, which no layout rule matches, so the hand-off reads them
# as they stand and never starts a layout stage. make signoff builds them.
HANDOFF_TOP ?= $(TOP_DIR)
FINAL_TOP = $(abspath $(HANDOFF_TOP))
FINAL_LANE = $(abspath $(LANE_DIR))

HANDOFF_FILES = $(addprefix $(HANDOFF_DIR)/,pjc_top.gds pjc_lane.gds pjc_top.lef pjc_lane.lef \
  $(foreach corner,$(HANDOFF_CORNERS),pjc_top_$(corner).lib pjc_top_$(corner).sdc pjc_lane_$(corner).lib) \
  pjc_top.v pjc_top.spef pjc_lane.v pjc_lane.spef \
  $(foreach mode,$(HANDOFF_MODES),pjc_top.$(mode).sdc pjc_lane.$(mode).sdc))
HANDOFF_ENV = LANE_VIEW_DIR=$(FINAL_LANE)/views HANDOFF_DIR=$(HANDOFF_DIR) THREADS=$(HANDOFF_THREADS)
HANDOFF_SCRIPTS := flow/handoff/load.tcl flow/common/asap7.tcl flow/common/stage.tcl

# Copy the GDS of both levels and the lane's own views
$(HANDOFF_DIR)/pjc_top.gds: $(FINAL_TOP)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF_DIR)/pjc_lane.gds: $(FINAL_LANE)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF_DIR)/pjc_lane.lef: $(FINAL_LANE)/views/pjc_lane.lef
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF_DIR)/pjc_lane_%.lib: $(FINAL_LANE)/views/pjc_lane_%.lib
	@mkdir -p $(@D)
	cp $< $@

# Write each level's netlist and extract its parasitics from the final DEF, as sign-off and flat timing do
# The kit's extraction rules hold one model, so one SPEF serves every corner.
$(HANDOFF_DIR)/pjc_top.v $(HANDOFF_DIR)/pjc_top.spef &: $(FINAL_TOP)/6_final.def $(FINAL_LANE)/views/pjc_lane.lef \
  scripts/parasitics.tcl
	@mkdir -p $(HANDOFF_DIR)/logs
	@echo "== top netlist and parasitics, log in $(HANDOFF_DIR)/logs/pjc_top.parasitics.log"
	@DEF=$(FINAL_TOP)/6_final.def NETLIST=$(HANDOFF_DIR)/pjc_top.v SPEF=$(HANDOFF_DIR)/pjc_top.spef \
	  BLOCK_LEFS="$(SRAM_LEF) $(FINAL_LANE)/views/pjc_lane.lef" \
	  $(OPENROAD) -threads $(HANDOFF_THREADS) -no_splash -exit scripts/parasitics.tcl \
	  > $(HANDOFF_DIR)/logs/pjc_top.parasitics.log 2>&1 || { tail -n 20 $(HANDOFF_DIR)/logs/pjc_top.parasitics.log; exit 1; }
	@tail -n 1 $(HANDOFF_DIR)/logs/pjc_top.parasitics.log
$(HANDOFF_DIR)/pjc_lane.v $(HANDOFF_DIR)/pjc_lane.spef &: $(FINAL_LANE)/6_final.def scripts/parasitics.tcl
	@mkdir -p $(HANDOFF_DIR)/logs
	@echo "== lane netlist and parasitics, log in $(HANDOFF_DIR)/logs/pjc_lane.parasitics.log"
	@DEF=$(FINAL_LANE)/6_final.def NETLIST=$(HANDOFF_DIR)/pjc_lane.v SPEF=$(HANDOFF_DIR)/pjc_lane.spef \
	  $(OPENROAD) -threads $(HANDOFF_THREADS) -no_splash -exit scripts/parasitics.tcl \
	  > $(HANDOFF_DIR)/logs/pjc_lane.parasitics.log 2>&1 || { tail -n 20 $(HANDOFF_DIR)/logs/pjc_lane.parasitics.log; exit 1; }
	@tail -n 1 $(HANDOFF_DIR)/logs/pjc_lane.parasitics.log

# The slow session of the top's timing views writes its abstract too
$(HANDOFF_DIR)/pjc_top.lef: $(HANDOFF_DIR)/pjc_top_slow.lib ;

# List every view with its size, and fail on one that is missing or empty or that names a folder of this machine
handoff: $(HANDOFF_FILES)
	@echo "== hand-off views in $(HANDOFF_DIR)"
	@status=0; \
	for file in $(HANDOFF_FILES); do \
	  if [ -s $$file ]; then \
	    printf '%12d  %s\n' $$(stat -c %s $$file) $$file; \
	  else \
	    echo "FAIL $$file is missing or empty"; status=1; \
	  fi; \
	done; \
	if grep -a -l -E '(/opt|/work|/tmp|/var|/root|/home)/' $(HANDOFF_FILES); then \
	  echo "FAIL the files above name a folder of this machine"; status=1; \
	fi; \
	[ $$status = 0 ] && echo "PASS $(words $(HANDOFF_FILES)) hand-off views"; \
	exit $$status

# Read the views as an integrator would
# Each level's constraints are read into its netlist alone. At each corner the top is timed flat on its final
# netlists and parasitics, and then as one cell of its abstract and timing view with the view's own
# constraints, and every port is compared, as is each reset's release at each clock. The check reads what it
# finds in HANDOFF_DIR and builds nothing.
HANDOFF_CHECK_DIR = $(HANDOFF_DIR)/check
HANDOFF_CHECK_ENV = HANDOFF_DIR=$(HANDOFF_DIR) WORK=$(HANDOFF_CHECK_DIR)
handoff-check:
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@status=0; \
	for level in pjc_top pjc_lane; do \
	  for mode in $(HANDOFF_MODES); do \
	    log=$(HANDOFF_CHECK_DIR)/sdc.$$level.$$mode.log; \
	    STEP=sdc LEVEL=$$level MODE=$$mode $(HANDOFF_CHECK_ENV) $(STA) -no_splash -exit scripts/handoff_check.tcl \
	      > $$log 2>&1 || status=1; \
	    grep -E '^(PASS|FAIL|  > )' $$log || { echo "FAIL handoff: the check of $$level $$mode did not finish"; status=1; }; \
	  done; \
	done; \
	for corner in $(HANDOFF_CORNERS); do \
	  figures=$(HANDOFF_CHECK_DIR)/flat.$$corner.txt; \
	  rm -f $$figures; \
	  echo "== flat top at the $$corner corner, log in $(HANDOFF_CHECK_DIR)/flat.$$corner.log"; \
	  STEP=flat CORNER=$$corner FIGURES=$$figures $(HANDOFF_CHECK_ENV) $(STA) -no_splash -exit \
	    scripts/handoff_check.tcl > $(HANDOFF_CHECK_DIR)/flat.$$corner.log 2>&1 || status=1; \
	  grep -E '^(FAIL|handoff: [0-9])' $(HANDOFF_CHECK_DIR)/flat.$$corner.log \
	    || { echo "FAIL handoff: flat timing at the $$corner corner did not finish"; status=1; }; \
	  STEP=view CORNER=$$corner FIGURES=$$figures $(HANDOFF_CHECK_ENV) $(OPENROAD) -no_splash -exit \
	    scripts/handoff_check.tcl > $(HANDOFF_CHECK_DIR)/view.$$corner.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|  > |handoff: [a-z_]+ +(side|max|min))' $(HANDOFF_CHECK_DIR)/view.$$corner.log \
	    || { echo "FAIL handoff: the view check at the $$corner corner did not finish"; status=1; }; \
	done; \
	exit $$status

# Clock arrivals for the integration notes, from the hand-off netlist, parasitics and views, one corner a session
# It reads what it finds in HANDOFF_DIR and builds nothing.
handoff-arrival:
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@status=0; \
	for corner in $(HANDOFF_CORNERS); do \
	  log=$(HANDOFF_CHECK_DIR)/arrival.$$corner.log; \
	  NETLIST=$(HANDOFF_DIR)/pjc_top.v SPEF=$(HANDOFF_DIR)/pjc_top.spef DESIGN=pjc_top \
	    SDC=constraints/pjc_top/func.sdc MACRO_LIBS="$(SRAM_LIB) $(HANDOFF_DIR)/pjc_lane_$$corner.lib" \
	    CORNER=$$corner $(STA) -no_splash -exit scripts/clock_arrival.tcl > $$log 2>&1 || status=1; \
	  grep -E '^(arrival|Error)' $$log; \
	  tail -n 1 $$log | grep -q "^clock_arrival $$corner: done$$" \
	    || { echo "FAIL arrival: the run at the $$corner corner did not finish, log in $$log"; status=1; }; \
	done; \
	exit $$status

# Pin table of the lane
lane-pin-table: $(FINAL_LANE)/views/pjc_lane.lef scripts/pin_table.py
	@$(PYTHON) scripts/pin_table.py $< --output doc/lane_pins.rst
