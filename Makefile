# Oleron-PJC

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := help

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# One layout run at a time uses this many threads
THREADS ?= 8

# Lane sources, as the design description lists them, and constraints
LANE_RTL := $(shell python3 -c 'import json; print(*json.load(open("designs/pjc_lane.json"))["files"])')
ifeq ($(LANE_RTL),)
  $(error designs/pjc_lane.json lists no lane sources)
endif
LANE_SDC := $(wildcard constraints/pjc_lane/*.sdc)
LANE_DIR := build/pjc_lane

.PHONY: help ci ci-lane lane-synth lane-floorplan lane-place lane-cts lane-route lane-final lane-gds \
  lane-eqcheck lane-views lane-images lane-early lane-signoff clean-lane

help:
	@echo "make lane-synth       synthesize the lane"
	@echo "make lane-floorplan   floorplan, pins, taps, power grid and scan swap"
	@echo "make lane-place       global placement, scan stitch and placement with a timing report"
	@echo "make lane-cts         clock trees, then setup and hold repair at the slow and fast corners"
	@echo "make lane-route       global and detailed routing, and the timing ECO on the routed lane"
	@echo "make lane-final       fill, the final database and DEF, with timing on extracted wires"
	@echo "make lane-gds         GDS of the final lane"
	@echo "make lane-eqcheck     prove the synthesized lane equal to its RTL"
	@echo "make lane-views       abstract LEF and Liberty of the routed lane for the top"
	@echo "make lane-images      pictures of the lane's layout stages"
	@echo "make lane-early       early sign-off of the lane's constraints and taps"
	@echo "make lane-signoff     the whole sign-off of the routed lane"
	@echo "make ci-lane          the lane's continuous-integration run"
	@echo "make signoff          every level to GDS, both sign-off runs, flat timing and the project's checks"

ci: ci-lane

clean-lane:
	rm -rf $(LANE_DIR)

# Patched sources, from which both levels are built
include flow/sources.mk

# Tool commands
include tools/flow.mk tools/sim.mk

# Top level, once its flow exists
-include tools/top.mk flow/top.mk flow/checks.mk tools/checks.mk flow/ci.mk

# Hand-off views for chip integration
-include flow/handoff.mk tools/handoff.mk

# Whole sign-off
# Every level is built from the patched RTL to GDS and the lane's views are written. Both levels run the whole
# sign-off command, and the flat timing and the project's own checks follow. Every step runs even when one before
# it fails, and the target fails if any did. SIGNOFF_FLAGS=--record writes the run table's rows.
.PHONY: signoff
signoff:
	@status=0; \
	for target in lane-gds lane-views lane-signoff top-gds top-signoff top-flat-timing; do \
	  $(MAKE) --no-print-directory $$target || { echo "FAIL make $$target"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory -k checks || { echo "FAIL make checks"; status=1; }; \
	exit $$status
