# Top-level flow targets

.PHONY: help-top top-synth top-floorplan top-place top-images top-early ci-top clean-top

help-top:
	@echo "make top-synth       synthesize the top, with the lane and the SRAM as black boxes"
	@echo "make top-floorplan   die, lanes, SRAMs, pins, taps and power grid of the top"
	@echo "make top-place       scan swap, placement, scan stitch and repair, with the run-table row"
	@echo "make top-images      pictures of the top's floorplan and placement"
	@echo "make top-early       early sign-off of the placed top"
	@echo "make ci-top          the top's continuous-integration run"

top-synth: $(TOP_DIR)/synth/1_synth.v
top-floorplan: $(TOP_DIR)/floorplan.odb
top-place: $(TOP_DIR)/place.odb
top-images: $(TOP_DIR)/floorplan.png $(TOP_DIR)/place.png

# Continuous integration: through placement of the top on the lane's views, then the early sign-off
ci-top: top-place
	$(MAKE) --no-print-directory top-early

clean-top:
	rm -rf $(TOP_DIR)
