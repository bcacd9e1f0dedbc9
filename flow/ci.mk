# Continuous integration
# The targets are independent but for their shared prerequisites, so .ci/run runs them side by side
# (make -j with the output of each target kept together). The top's mutant run is the longest and is
# listed first, so that it starts first.

CI_DIR := build/ci
SIGNOFF ?= signoff

.PHONY: ci ci-model ci-function-lane ci-mutants-lane ci-function-top ci-mutants-top ci-gates ci-reset-x \
  ci-floorplan ci-early-top ci-taps

ci: ci-mutants-top ci-function-top ci-lane ci-early-top ci-function-lane ci-mutants-lane ci-model ci-gates \
  ci-reset-x ci-floorplan ci-taps
	@echo "== CI passed"

# Check the reference model and regenerate its cases
ci-model:
	@echo "== reference model"
	$(PYTHON) -m pytest -q tests/test_model.py

# Run the benches of each level on the RTL, and the mutants in runs of their own
ci-function-lane: eco-sources
	@echo "== lane function: lock, design, bench, coverage"
	$(SIGNOFF) run -j 4 signoff/pjc_lane.toml --only lock,design,bench,coverage --out $(CI_DIR)/pjc_lane 2>&1 | tail -n 30

ci-mutants-lane: eco-sources
	@echo "== lane mutants"
	$(SIGNOFF) run -j 4 signoff/pjc_lane.toml --only mutants --out $(CI_DIR)/pjc_lane.mutants 2>&1 | tail -n 30

ci-function-top: eco-sources
	@echo "== top function: lock, design, bench, coverage"
	$(SIGNOFF) run -j 4 signoff/pjc_top.toml --only lock,design,bench,coverage --out $(CI_DIR)/pjc_top 2>&1 | tail -n 30

ci-mutants-top: eco-sources
	@echo "== top mutants"
	$(SIGNOFF) run -j 8 signoff/pjc_top.toml --only mutants --out $(CI_DIR)/pjc_top.mutants 2>&1 | tail -n 30

# Check that the root clock gates close while the block is disabled
# The sign-off's bench may not look inside the design, so the gate checkers run only in the project's bench
# scripts, on the idle runs of both levels
ci-gates: eco-sources
	@echo "== root clock gates while disabled"
	BENCH_BUILD=$(CI_DIR)/bench_top bash tests/run_bench.sh idle
	LANE_BENCH_BUILD=$(CI_DIR)/bench_lane bash tests/run_lane_bench.sh

# Check that no control output of the top is unknown after reset, in four states
ci-reset-x: eco-sources
	@echo "== four-state reset check"
	WORK=$(CI_DIR)/reset_x bash tests/reset_x_check.sh

# Run the lane filter at 5, 9 and 13 taps
ci-taps: eco-sources
	@echo "== lane filter at 5, 9 and 13 taps"
	bash tests/run_lane_taps.sh

# Hold the lane, placed and stitched by ci-lane, to the floorplan and scan targets
ci-floorplan: ci-lane
	@echo "== lane floorplan and scan targets"
	$(MAKE) --no-print-directory check-floorplan-lane LANE_PLACED=3_2_stitch

# Hold the top's constraints to its limits on its synthesized netlist
ci-early-top: $(TOP_DIR)/synth/1_synth.v
	@echo "== top early sign-off on the synthesized netlist"
	$(SIGNOFF) run -j 4 signoff/pjc_top.toml --early $(TOP_DIR)/synth/pjc_top.v --out $(CI_DIR)/pjc_top.early 2>&1 | tail -n 30
