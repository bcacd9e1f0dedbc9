# Lane flow settings

set design pjc_lane
set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
file mkdir $reports_dir
set func_sdc constraints/pjc_lane/func.sdc
set shift_sdc constraints/pjc_lane/scan_shift.sdc
set lane_modes [dict create func $func_sdc scan_shift $shift_sdc]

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

# Port buffers
# scan_en and scan_mode are held constant in both modes and keep the buffer trees that repair builds.
set clock_ports {core_clk rx_clk scan_clk}
set constant_ports {scan_en scan_mode}
set port_buffer BUFx4_ASAP7_75t_R
set clock_port_buffer BUFx12_ASAP7_75t_R

# scan_clk's buffer drives the wire across the lane to the scan mux, so it takes the fastest flavor
set scan_clk_buffer BUFx12_ASAP7_75t_SL

# Routing
set signal_layers M2-M6
set clock_layers M4-M6

# Placement
set place_density 0.62

# Clock tree
set core_gate_name u_ctrl.u_core_gate.u_icg
set rx_gate_name u_ctrl.u_rx_gate.u_icg
set root_row_offset 1.08
set clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_root_buffer BUFx12_ASAP7_75t_R
set clock_cluster_size 24
set clock_cluster_diameter 20

# Timing repair
# Hold is padded 10 ps past zero, because the lane's hold reads 4 to 6 ps worse in flat timing at the top.
set cts_setup_margin 20
set slew_margin 10
set cap_margin 10
set hold_margin 10
set route_setup_margin 10

# The ECO on the routed lane pads hold by 5 ps only, so that it touches few routed nets
set eco_hold_margin 5

# Fill
set fill_cells [concat {*}[lmap flavor {R L SL} { list FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor }]]
