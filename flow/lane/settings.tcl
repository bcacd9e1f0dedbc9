# Lane flow settings

set design pjc_lane
set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
file mkdir $reports_dir
set func_sdc constraints/pjc_lane/func.sdc
set shift_sdc constraints/pjc_lane/scan_shift.sdc

# Floorplan
# The width keeps eight lanes and their 12 um channels inside the 470 um strip.
set die_width 46.656
set start_utilization 0.58
set core_margin_x 0.864
set core_margin_y 1.080
set die_height_step 2.160

# Scan
# First stages of the synchronizers stay out of the chains.
set scan_exclude {*_sync.meta*}
set scan_enable scan_en
set scan_band 2.16
set scan_chains {
  core_clk {scan_in[0] scan_in[1]} {scan_out[0] scan_out[1]}
  rx_clk {scan_in[2] scan_in[3]} {scan_out[2] scan_out[3]}
}

# Pins
# Neighbor slots are reserved for 13 taps, 8 * (13 - 1) / 2 bits a side.
set pin_length 0.288
set pin_edge_margin 1.0
set neighbor_slots 48
set neighbor_pitch_tracks 4
set sram_height 33.6
set sram_rdata_first 0.060
set sram_wdata_first 9.612
set sram_data_pitch 0.144

# Power grid
set rail_width 0.018
set m5_strap {width 0.120 spacing 0.072 pitch 5.400 offset 1.188}
set m6_strap {width 0.288 spacing 0.096 pitch 10.800 offset 2.412}

# Routing
set signal_layers M2-M6
set clock_layers M4-M6

# Placement
set place_density 0.62
