# Top-level flow targets

.PHONY: help-top top-synth top-floorplan top-place top-cts top-route top-final top-gds top-images top-early \
  top-signoff top-flat-timing ci-top clean-top

# The top's targets are listed with the lane's
help: help-top

help-top:
	@echo "make top-synth       synthesize the top, with the lane and the SRAM as black boxes"
	@echo "make top-floorplan   die, lanes, SRAMs, pins, taps and power grid of the top"
	@echo "make top-place       scan swap, placement, scan stitch and repair, with the run-table row"
	@echo "make top-cts         clock trees, then setup and hold repair in both modes at both corners"
	@echo "make top-route       global and detailed routing, and the timing ECO on the routed top"
	@echo "make top-final       fill, the final database, its netlist and parasitics"
	@echo "make top-gds         GDS of the top with the lanes' and the kit's layouts"
	@echo "make top-images      pictures of the top's floorplan, placement, clock tree and final layout"
	@echo "make top-early       early sign-off of the placed top"
	@echo "make top-signoff     the whole sign-off of the top, after the lane's own"
	@echo "make top-flat-timing setup and hold across the hierarchy, with the lanes' netlist and parasitics"
	@echo "make ci-top          the top's continuous-integration run"

top-synth: $(TOP_DIR)/synth/1_synth.v
top-floorplan: $(TOP_DIR)/floorplan.odb
top-place: $(TOP_DIR)/place.odb
top-cts: $(TOP_DIR)/repair.odb
top-route: $(TOP_DIR)/eco.odb
top-final: $(TOP_DIR)/6_final.odb
top-gds: $(TOP_DIR)/6_final.gds
top-images: $(TOP_DIR)/floorplan.png $(TOP_DIR)/place.png $(TOP_DIR)/cts.png $(TOP_DIR)/6_final.png \
  $(TOP_DIR)/6_final_cells.png

# Continuous integration: through placement of the top on the lane's views, then the early sign-off
ci-top: top-place
	$(MAKE) --no-print-directory top-early

clean-top:
	rm -rf $(TOP_DIR)

# Pictures of the stages, drawn from their DEF with the blocks' views
OPENROAD ?= openroad
$(TOP_DIR)/%.png: $(TOP_DIR)/%.odb flow/common/image.tcl
	@echo "== top picture of $*"
	@DEF=$(TOP_DIR)/$*.def IMAGE=$@ IMAGE_RESOLUTION=0.25 QT_QPA_PLATFORM=offscreen \
	  BLOCK_LEFS="$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $(TOP_LANE_VIEWS)/pjc_lane.lef" \
	  $(OPENROAD) -no_splash -exit flow/common/image.tcl > $(TOP_DIR)/logs/$*.image.log 2>&1 \
	  || { tail -n 20 $(TOP_DIR)/logs/$*.image.log; exit 1; }
	@tail -n 1 $(TOP_DIR)/logs/$*.image.log

# Picture of the final top for the release note, with the grid, the supply pins, the signal wires and the fill
# left out, so that the lanes, the SRAMs and the cells of the strip and channels show
$(TOP_DIR)/6_final_cells.png: $(TOP_DIR)/6_final.odb flow/common/image.tcl
	@echo "== top picture of the final cells"
	@DEF=$(TOP_DIR)/6_final.def IMAGE=$@ IMAGE_RESOLUTION=0.25 HIDE_GRID=1 HIDE_WIRES=1 HIDE_FILL=1 QT_QPA_PLATFORM=offscreen \
	  BLOCK_LEFS="$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $(TOP_LANE_VIEWS)/pjc_lane.lef" \
	  $(OPENROAD) -no_splash -exit flow/common/image.tcl > $(TOP_DIR)/logs/6_final_cells.image.log 2>&1 \
	  || { tail -n 20 $(TOP_DIR)/logs/6_final_cells.image.log; exit 1; }
	@tail -n 1 $(TOP_DIR)/logs/6_final_cells.image.log

# GDS of the top, streamed by KLayout from the final DEF with the kit's cells and the lane's own GDS
# The SRAM has no layout in the kit, so its cell alone may stay empty. Paths are absolute, because the reader
# takes relative ones from the DEF's folder
KLAYOUT ?= klayout
TOP_GDS_ARGS = $(shell tclsh <<< 'source flow/common/asap7.tcl; \
  puts "-rd tech_file=$$kit_layer_map -rd \"lef_files=[concat $$kit_tech_lef $$kit_cell_lefs]\" -rd \"cell_gds=$$kit_cell_gds\""')
TOP_BLOCK_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $(abspath $(TOP_LANE_VIEWS)/pjc_lane.lef)
$(TOP_DIR)/6_final.gds: $(TOP_DIR)/6_final.def $(LANE_DIR)/6_final.gds flow/top/gds.py flow/common/asap7.tcl
	@echo "== top GDS, log in $(TOP_DIR)/logs/6_final.gds.log"
	$(KLAYOUT) -zz -r flow/top/gds.py $(TOP_GDS_ARGS) -rd "block_lefs=$(TOP_BLOCK_LEFS)" \
	  -rd "block_gds=$(abspath $(LANE_DIR)/6_final.gds)" -rd allow_empty=fakeregfile_128x64 \
	  -rd def_file=$(abspath $<) -rd gds_file=$(abspath $@) -rd top_cell=pjc_top \
	  > $(TOP_DIR)/logs/6_final.gds.log 2>&1 || { tail -n 20 $(TOP_DIR)/logs/6_final.gds.log; exit 1; }
	@tail -n 2 $(TOP_DIR)/logs/6_final.gds.log

# Whole sign-off of the top, on its final layout and GDS; the lane's own run must have passed first
top-signoff: $(TOP_DIR)/6_final.gds $(TOP_DIR)/synth/pjc_top.v
	@echo "== top sign-off, report in build/signoff/pjc_top"
	$(SIGNOFF) run signoff/pjc_top.toml -j $(THREADS) $(SIGNOFF_FLAGS) 2>&1 | tail -n 60

# Flat timing across the hierarchy
# The lane's netlist and parasitics come from its final DEF. Each mode and corner is timed in a session of its
# own, and the target fails if any of the four fails or cannot run
STA ?= sta
FLAT_TOP ?= $(TOP_DIR)
FLAT_DIR := $(FLAT_TOP)/flat
FLAT_THREADS ?= 4
$(FLAT_DIR)/pjc_lane.spef: $(LANE_DIR)/6_final.def scripts/parasitics.tcl
	@mkdir -p $(FLAT_DIR)
	@echo "== lane netlist and parasitics for flat timing, log in $(FLAT_DIR)/pjc_lane.log"
	@DEF=$< NETLIST=$(FLAT_DIR)/pjc_lane.v SPEF=$@ $(OPENROAD) -threads $(FLAT_THREADS) -no_splash -exit \
	  scripts/parasitics.tcl > $(FLAT_DIR)/pjc_lane.log 2>&1 || { tail -n 20 $(FLAT_DIR)/pjc_lane.log; exit 1; }
$(FLAT_DIR)/pjc_lane.v: $(FLAT_DIR)/pjc_lane.spef ;

# Extract the top the same way, because the router's own extraction read hold on the lanes' outputs 16 ps
# better than sign-off's
$(FLAT_DIR)/pjc_top.spef: $(FLAT_TOP)/6_final.def scripts/parasitics.tcl $(LANE_DIR)/views/pjc_lane.lef
	@mkdir -p $(FLAT_DIR)
	@echo "== top netlist and parasitics for flat timing, log in $(FLAT_DIR)/pjc_top.log"
	@DEF=$< NETLIST=$(FLAT_DIR)/pjc_top.v SPEF=$@ \
	  BLOCK_LEFS="$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $(LANE_DIR)/views/pjc_lane.lef" \
	  $(OPENROAD) -threads $(FLAT_THREADS) -no_splash -exit scripts/parasitics.tcl > $(FLAT_DIR)/pjc_top.log 2>&1 \
	  || { tail -n 20 $(FLAT_DIR)/pjc_top.log; exit 1; }
$(FLAT_DIR)/pjc_top.v: $(FLAT_DIR)/pjc_top.spef ;

top-flat-timing: $(FLAT_DIR)/pjc_top.spef $(FLAT_DIR)/pjc_lane.spef scripts/flat_timing.tcl $(TOP_SDC)
	@mkdir -p $(FLAT_DIR)
	@status=0; \
	for mode in func scan_shift; do \
	  for corner in slow fast; do \
	    TOP_NETLIST=$(FLAT_DIR)/pjc_top.v TOP_SPEF=$(FLAT_DIR)/pjc_top.spef LANE_NETLIST=$(FLAT_DIR)/pjc_lane.v \
	    LANE_SPEF=$(FLAT_DIR)/pjc_lane.spef MODE=$$mode CORNER=$$corner SDC=constraints/pjc_top/$$mode.sdc \
	    LANE_SDC=constraints/pjc_lane/func.sdc REPORT=$(FLAT_DIR)/$$mode.$$corner.txt \
	    $(STA) -no_splash -exit scripts/flat_timing.tcl > $(FLAT_DIR)/$$mode.$$corner.log 2>&1 || status=1; \
	    grep -E '^(PASS|FAIL)' $(FLAT_DIR)/$$mode.$$corner.log || { echo "FAIL flat timing: $$mode $$corner did not finish"; \
	      tail -n 5 $(FLAT_DIR)/$$mode.$$corner.log; status=1; }; \
	  done; \
	done; \
	exit $$status
