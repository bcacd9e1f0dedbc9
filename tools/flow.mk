# Lane flow commands

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
OPENROAD ?= openroad
SIGNOFF ?= signoff
PYTHON ?= python3

# Show the scripts' own progress lines and keep the rest in the log
QUIET := awk '!/^\[INFO|^read |^wrote |generated-by/ { print; fflush() }'

LANE_ENV := RESULTS_DIR=$(LANE_DIR) REPORTS_DIR=$(LANE_DIR)/reports
LANE_COMMON := flow/common/asap7.tcl flow/common/stage.tcl flow/lane/settings.tcl
LANE_LIBERTY := $(shell tclsh <<< 'source flow/common/asap7.tcl; puts [kit_liberty slow]')
KLAYOUT ?= klayout
KIT_GDS_ARGS := $(shell tclsh <<< 'source flow/common/asap7.tcl; \
  puts "-rd tech_file=$$kit_layer_map -rd \"lef_files=[concat $$kit_tech_lef $$kit_cell_lefs]\" -rd \"cell_gds=$$kit_cell_gds\""')

# Run one layout stage: $(1) script, $(2) database it writes
define lane_stage
	@mkdir -p $(LANE_DIR)/logs $(LANE_DIR)/reports
	@echo "== lane $(2), log in $(LANE_DIR)/logs/$(2).log"
	@$(LANE_ENV) $(LAYPNR) -threads $(THREADS) -no_splash -exit flow/lane/$(1).tcl 2>&1 \
	  | tee $(LANE_DIR)/logs/$(2).log | $(QUIET)
endef

# Fill in the equivalence job: $(1) folder, $(2) constants
define eqcheck_job
	@sed -e "s|@LIBERTY@|$(subst $(eval) ,$(comma) ,$(LANE_LIBERTY:%='%'))|" -e "s|@THREADS@|$(THREADS)|" \
	  -e "s|@CONSTANTS@|$(2)|" tools/eqcheck/lane.yaml > $(1)/job.yaml
endef
comma := ,

# Synthesis
$(LANE_DIR)/1_synth.v: tools/synth.tcl flow/common/asap7.tcl $(LANE_RTL) $(LANE_SDC)
	@mkdir -p $(LANE_DIR)/logs
	@echo "== lane synthesis, log in $(LANE_DIR)/logs/1_synth.log"
	@rm -f $@
	@$(GATESYN) --run-record $(LANE_DIR)/logs/1_synth.run.json tools/synth.tcl \
	  pjc_lane $(LANE_DIR) constraints/pjc_lane/func.sdc $(THREADS) $(LANE_RTL) > $(LANE_DIR)/logs/1_synth.log 2>&1 \
	  || { tail -n 20 $(LANE_DIR)/logs/1_synth.log; exit 1; }
	@grep -E 'FLOW-04|SDC-' $(LANE_DIR)/logs/1_synth.log || true

# Floorplan to scan swap
$(LANE_DIR)/2_1_floorplan.odb: flow/lane/floorplan.tcl flow/lane/pins.tcl flow/common/scan.tcl $(LANE_COMMON) \
  $(LANE_SDC) $(LANE_DIR)/1_synth.v
	$(call lane_stage,floorplan,2_1_floorplan)
$(LANE_DIR)/2_2_taps.odb: flow/lane/taps.tcl $(LANE_COMMON) $(LANE_DIR)/2_1_floorplan.odb
	$(call lane_stage,taps,2_2_taps)
$(LANE_DIR)/2_3_grid.odb: flow/lane/grid.tcl $(LANE_COMMON) $(LANE_DIR)/2_2_taps.odb
	$(call lane_stage,grid,2_3_grid)
$(LANE_DIR)/2_4_scan.odb: flow/lane/scan_swap.tcl flow/common/scan.tcl $(LANE_COMMON) $(LANE_DIR)/2_3_grid.odb
	$(call lane_stage,scan_swap,2_4_scan)

# Placement
$(LANE_DIR)/3_1_global.odb: flow/lane/global_place.tcl $(LANE_COMMON) $(LANE_DIR)/2_4_scan.odb
	$(call lane_stage,global_place,3_1_global)
$(LANE_DIR)/3_2_stitch.odb: flow/lane/scan_stitch.tcl flow/common/scan.tcl $(LANE_COMMON) $(LANE_DIR)/3_1_global.odb
	$(call lane_stage,scan_stitch,3_2_stitch)
$(LANE_DIR)/3_3_place.odb: flow/lane/place.tcl $(LANE_COMMON) $(LANE_DIR)/3_2_stitch.odb
	$(call lane_stage,place,3_3_place)

# Netlist of a stage, without taps
$(LANE_DIR)/%.v: $(LANE_DIR)/%.odb flow/lane/netlist.tcl
	@echo "== lane netlist of $*"
	@STAGE=$* $(LANE_ENV) $(LAYPNR) -no_splash -exit flow/lane/netlist.tcl 2>&1 | $(QUIET)

# Clock tree, routing, timing ECO and fill
$(LANE_DIR)/4_1_cts.odb: flow/lane/cts.tcl flow/lane/reports.tcl $(LANE_COMMON) $(LANE_SDC) $(LANE_DIR)/3_3_place.odb
	$(call lane_stage,cts,4_1_cts)
$(LANE_DIR)/4_2_repair.odb: flow/lane/cts_repair.tcl flow/lane/reports.tcl $(LANE_COMMON) $(LANE_SDC) \
  $(LANE_DIR)/4_1_cts.odb
	$(call lane_stage,cts_repair,4_2_repair)
$(LANE_DIR)/5_1_grt.odb: flow/lane/global_route.tcl $(LANE_COMMON) $(LANE_DIR)/4_2_repair.odb
	$(call lane_stage,global_route,5_1_grt)
$(LANE_DIR)/5_2_route.odb: flow/lane/detail_route.tcl $(LANE_COMMON) $(LANE_DIR)/5_1_grt.odb
	$(call lane_stage,detail_route,5_2_route)
$(LANE_DIR)/5_3_eco.odb: flow/lane/eco.tcl $(LANE_COMMON) $(LANE_DIR)/5_2_route.odb
	$(call lane_stage,eco,5_3_eco)
$(LANE_DIR)/6_final.odb: flow/lane/final.tcl flow/lane/reports.tcl $(LANE_COMMON) $(LANE_DIR)/5_3_eco.odb
	$(call lane_stage,final,6_final)

# GDS, streamed by KLayout from the final DEF with the kit's layer map and cell layouts
# The final stage writes the DEF beside its database, so the rule follows the database.
$(LANE_DIR)/6_final.gds: $(LANE_DIR)/6_final.odb flow/common/gds.py flow/common/asap7.tcl
	@echo "== lane GDS, log in $(LANE_DIR)/logs/6_final.gds.log"
	@$(KLAYOUT) -zz -r flow/common/gds.py $(KIT_GDS_ARGS) -rd def_file=$(LANE_DIR)/6_final.def -rd gds_file=$@ \
	  -rd top_cell=pjc_lane \
	  > $(LANE_DIR)/logs/6_final.gds.log 2>&1 || { tail -n 20 $(LANE_DIR)/logs/6_final.gds.log; exit 1; }
	@tail -n 1 $(LANE_DIR)/logs/6_final.gds.log

lane-synth: $(LANE_DIR)/1_synth.v
lane-floorplan: $(LANE_DIR)/2_4_scan.odb
lane-place: $(LANE_DIR)/3_3_place.odb
lane-cts: $(LANE_DIR)/4_2_repair.odb
lane-route: $(LANE_DIR)/5_3_eco.odb
lane-final: $(LANE_DIR)/6_final.odb
lane-gds: $(LANE_DIR)/6_final.gds

# Equivalence of the synthesized netlist with the RTL
# The checker refuses paths through links and inputs in its own folder, so it runs in the real folder
# with its inputs one folder below.
lane-eqcheck: EQ_DIR = $(realpath $(LANE_DIR))/eqcheck/synth
lane-eqcheck: $(LANE_DIR)/1_synth.v tools/eqcheck/lane.yaml
	@echo "== lane equivalence, synthesized netlist against the RTL"
	@rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	@cp -r $(LANE_DIR)/reference.v $(LANE_DIR)/reference.v.boxes $(LANE_DIR)/stages $(EQ_DIR)/in/
	@cp $(LANE_DIR)/1_synth.v $(EQ_DIR)/in/netlist.v
	$(call eqcheck_job,$(EQ_DIR),{})
	@cd $(EQ_DIR) && $(EQCHECK) --config job.yaml 2>&1 | tail -n 1

.PHONY: lane-eqcheck-placed

# Equivalence of the stitched netlist with the RTL, in functional mode
# The chains change scan_out, so that port comes off both sides and the shift enable is held low.
lane-eqcheck-placed: EQ_DIR = $(realpath $(LANE_DIR))/eqcheck/stitch
lane-eqcheck-placed: $(LANE_DIR)/3_2_stitch.v $(LANE_DIR)/1_synth.v tools/eqcheck/lane.yaml tools/eqcheck/drop_port.py
	@echo "== lane equivalence, stitched netlist against the RTL"
	@rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	@$(GATESYN) ref --top pjc_lane $(LANE_LIBERTY:%=--lib %) --remove-port scan_out \
	  -o $(EQ_DIR)/in/reference.v $(LANE_RTL) > $(EQ_DIR)/reference.log 2>&1 \
	  || { tail -n 20 $(EQ_DIR)/reference.log; exit 1; }
	@cp -r $(LANE_DIR)/stages $(EQ_DIR)/in/
	@$(PYTHON) tools/eqcheck/drop_port.py $(LANE_DIR)/3_2_stitch.v scan_out $(EQ_DIR)/in/netlist.v
	$(call eqcheck_job,$(EQ_DIR),{scan_en: 0})
	@cd $(EQ_DIR) && $(EQCHECK) --config job.yaml 2>&1 | tail -n 1

# Early sign-off of the stitched lane
lane-early: $(LANE_DIR)/3_2_stitch.odb
	@echo "== lane early sign-off"
	@$(SIGNOFF) run signoff/pjc_lane.toml --early $(LANE_DIR)/3_2_stitch.def 2>&1 | tail -n 25

# Continuous integration: through global placement and the stitch, then both proofs and the early sign-off
ci-lane: $(LANE_DIR)/3_2_stitch.odb
	@$(MAKE) --no-print-directory lane-eqcheck lane-eqcheck-placed lane-early

# Views of the routed lane for the top, each corner in a session of its own
LANE_VIEWS := $(LANE_DIR)/views/pjc_lane.lef $(foreach corner,slow typ fast,$(LANE_DIR)/views/pjc_lane_$(corner).lib)
$(LANE_DIR)/views/pjc_lane_%.lib: $(LANE_DIR)/6_final.odb flow/lane/views.tcl $(LANE_SDC)
	@echo "== lane view, $* corner"
	@CORNER=$* $(LANE_ENV) $(LAYPNR) -no_splash -exit flow/lane/views.tcl 2>&1 \
	  | tee $(LANE_DIR)/logs/views_$*.log | $(QUIET)
$(LANE_DIR)/views/pjc_lane.lef: $(LANE_DIR)/views/pjc_lane_slow.lib
lane-views: $(LANE_VIEWS)

# Pictures of the layout stages, drawn from their DEF
LANE_IMAGES := $(foreach stage,2_4_scan 3_3_place 4_1_cts 6_final,$(LANE_DIR)/$(stage).png)
$(LANE_DIR)/%.png: $(LANE_DIR)/%.odb flow/common/image.tcl
	@echo "== lane picture of $*"
	@DEF=$(LANE_DIR)/$*.def IMAGE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/common/image.tcl 2>&1 \
	  | tee $(LANE_DIR)/logs/$*.image.log | $(QUIET)
lane-images: $(LANE_IMAGES)

# Whole sign-off of the lane, on the final layout, its GDS and the synthesized netlist
lane-signoff: $(LANE_DIR)/6_final.gds $(LANE_DIR)/1_synth.v
	@echo "== lane sign-off, report in build/signoff/pjc_lane"
	@$(SIGNOFF) run signoff/pjc_lane.toml -j $(THREADS) $(SIGNOFF_FLAGS) 2>&1 | tail -n 40
