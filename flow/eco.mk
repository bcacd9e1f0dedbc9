# Release 1.3: the relock change on release 1.2's top
# Not part of the build since release 1.4, which builds both levels from the patched RTL; it runs as it stands
# at commit 1e4801a
# The frozen sources stay as they are; the change is the patches in eco/, applied to a copy under build/. The
# layout change adds six cells, so release 1.3 needs every mask layer.

ECO_SRC := build/eco/src
ECO_DIR := build/pjc_top_eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl tb model tests/cases

.PHONY: eco-sources

# Copy the frozen sources and apply the release's patches
# The copy is made beside the old one and only files whose content changed are replaced, and the RTL's stamp
# changes only with the RTL's content, so that a bench patch leaves the synthesis and the layout alone
$(ECO_SRC)/.applied: $(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f 2>/dev/null)
	@echo "== release 1.3 sources"
	rm -rf $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new/tests $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC).new/
	cp -r tests/cases $(ECO_SRC).new/tests/
	for patch in $(ECO_PATCHES); do echo "apply $$patch"; patch -s -p1 -d $(ECO_SRC).new < $$patch; done
	cd $(ECO_SRC).new && find . -type f | while read -r file; do \
	  cmp -s "$$file" "$(CURDIR)/$(ECO_SRC)/$$file" || install -D -m 644 "$$file" "$(CURDIR)/$(ECO_SRC)/$$file"; \
	done
	rm -rf $(ECO_SRC).new
	touch $@
$(ECO_SRC)/.rtl: $(ECO_SRC)/.applied
	@cd $(ECO_SRC) && sha256sum rtl/*.sv tb/fakeregfile_128x64.sv > .rtl.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; echo "release 1.3 RTL changed"; fi

eco-sources: $(ECO_SRC)/.rtl

# Find the nets and write the connection plan, checked against the patched RTL's synthesis
# The restart path takes new cells in free sites, since the spares alone missed setup at the slow corner by
# 265 ps (run record r19); ECO_CELLS=spares repeats that metal-only attempt
ECO_CELLS ?= new
ECO_LIBERTY := $(shell tclsh <<< 'source flow/common/asap7.tcl; puts [kit_liberty slow]')
$(ECO_DIR)/plan.tcl: $(TOP_DIR)/6_final.v $(ECO_DIR)/synth/pjc_top.v $(TOP_DIR)/synth/pjc_top.v scripts/eco_plan.py
	@mkdir -p $(ECO_DIR)/logs
	@echo "== release 1.3 plan, log in $(ECO_DIR)/logs/plan.log"
	$(PYTHON) scripts/eco_plan.py --netlist $(TOP_DIR)/6_final.v --reference $(ECO_DIR)/synth/pjc_top.v \
	  --frozen-reference $(TOP_DIR)/synth/pjc_top.v --liberty $(ECO_LIBERTY) --plan $@.tmp \
	  --report $(ECO_DIR)/plan.json --cells $(ECO_CELLS) 2>&1 | tee $(ECO_DIR)/logs/plan.log
	mv $@.tmp $@

# GDS of the changed top, streamed as the frozen top's
$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final.def $(LANE_DIR)/6_final.gds flow/top/gds.py flow/common/asap7.tcl
	@echo "== release 1.3 GDS, log in $(ECO_DIR)/logs/6_final.gds.log"
	$(KLAYOUT) -zz -r flow/top/gds.py $(TOP_GDS_ARGS) -rd "block_lefs=$(TOP_BLOCK_LEFS)" \
	  -rd "block_gds=$(abspath $(LANE_DIR)/6_final.gds)" -rd allow_empty=fakeregfile_128x64 \
	  -rd def_file=$(abspath $<) -rd gds_file=$(abspath $@) -rd top_cell=pjc_top \
	  > $(ECO_DIR)/logs/6_final.gds.log 2>&1 || { tail -n 20 $(ECO_DIR)/logs/6_final.gds.log; exit 1; }
	@tail -n 2 $(ECO_DIR)/logs/6_final.gds.log

.PHONY: eco-plan eco-route eco-gds
eco-plan: $(ECO_DIR)/plan.tcl
eco-route: $(ECO_DIR)/6_final.odb
eco-gds: $(ECO_DIR)/6_final.gds

# Sign-off, flat timing and the project's checks of the changed top
# Each reads the changed layout through the checks' and flat timing's own variables, so the frozen top's rules
# stay as they are
ECO_CHECK_VARS := CHECK_TOP=$(ECO_DIR) TOP_PLACED=6_final CHECKS_DIR=build/checks_eco POWER_DIR=build/power_eco \
  TOP_DESIGN=designs/pjc_top_eco.json
.PHONY: eco-signoff eco-flat-timing eco-checks eco-images
eco-signoff: $(ECO_DIR)/6_final.gds $(ECO_DIR)/synth/pjc_top.v
	@echo "== release 1.3 sign-off, report in build/signoff/pjc_top_eco"
	$(SIGNOFF) run signoff/pjc_top_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS) 2>&1 | tail -n 60
eco-flat-timing: $(ECO_DIR)/6_final.odb
	$(MAKE) --no-print-directory top-flat-timing FLAT_TOP=$(ECO_DIR)
eco-checks: $(ECO_DIR)/6_final.odb
	$(MAKE) --no-print-directory -k checks $(ECO_CHECK_VARS)

# Picture of the changed region, with the new cells and the rerouted nets drawn over the layout
eco-images: $(ECO_DIR)/6_final_change.png $(ECO_DIR)/6_final_sequencer.png
$(ECO_DIR)/6_final_change.png: IMAGE_ENV = IMAGE_RESOLUTION=0.1
$(ECO_DIR)/6_final_sequencer.png: IMAGE_ENV = IMAGE_RESOLUTION=0.03 IMAGE_AREA="170 85 260 149.04"
$(ECO_DIR)/6_final_%.png: $(ECO_DIR)/6_final.odb flow/eco/image.tcl
	@echo "== release 1.3 picture of the change, $*"
	@DEF=$(ECO_DIR)/6_final.def PLAN=$(ECO_DIR)/plan.tcl IMAGE=$@ $(IMAGE_ENV) QT_QPA_PLATFORM=offscreen \
	  BLOCK_LEFS="$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $(TOP_LANE_VIEWS)/pjc_lane.lef" \
	  $(OPENROAD) -no_splash -exit flow/eco/image.tcl > $(ECO_DIR)/logs/6_final_$*.image.log 2>&1 \
	  || { tail -n 20 $(ECO_DIR)/logs/6_final_$*.image.log; exit 1; }
	@tail -n 1 $(ECO_DIR)/logs/6_final_$*.image.log
