# pjc_top scan shift mode

set scan_period 10000
set scan_share 0.3

# Clocks
# Only scan_clk runs, and every clock mux selects it. Each lane's own mux also gives its rx_clk tree scan_clk
# from the lane's scan_clk pin, which the lane's timing view, written for the functional mode, does not show.
# So scan_clk also enters at every rx_clk port, in phase, and the lanes' rx_clk side is timed at the scan period.
# A flat netlist shows the lanes' muxes, so there scan_clk reaches the receive trees through the lanes' scan_clk
# pins as built, and the idle rx_clk ports are held low as the lane's own constraints hold its pin
if {[info exists ::flat_netlist] && $::flat_netlist} {
  create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
  set_case_analysis 0 [get_ports rx_clk*]
} else {
  create_clock -name scan_clk -period $scan_period [get_ports {scan_clk rx_clk*}]
}

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode select
# Hold the test controls high, so every clock mux selects scan_clk and every scan flop takes SI
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Hold the idle core_clk and axi_clk low, so the clock muxes get no gating check between them and scan_clk
set_case_analysis 0 [get_ports {core_clk axi_clk}]

# Port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# Data ports
set scan_edge [at_mean_arrival scan_clk]
set scan_delay [expr {$scan_share * $scan_period}]
set data_inputs [get_ports {
  adc_data*[*] adc_mark*
  s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready
  s_axi_araddr[*] s_axi_arvalid s_axi_rready
  scan_mode scan_en scan_in[*]
}]
set_input_delay {*}$scan_edge -max $scan_delay $data_inputs
set_input_delay {*}$scan_edge -min 0 $data_inputs
set_output_delay {*}$scan_edge -max $scan_delay [all_outputs]
set_output_delay {*}$scan_edge -min 0 [all_outputs]

# Idle clock ports
# Give core_clk and axi_clk the data ports' budget as well, so no input is left open
set idle_clocks [get_ports {core_clk axi_clk}]
set_input_delay {*}$scan_edge -max $scan_delay $idle_clocks
set_input_delay {*}$scan_edge -min 0 $idle_clocks

# Resets
# Both resets stay asynchronous in shift. Bound them to one scan period, so every synchronizer sees the
# release in the same cycle, apart from the synchronizer's own resolution
set_max_delay $scan_period -ignore_clock_latency -from [get_ports {core_rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n axi_rst_n}]

# Bound core_rst_n into each lane's own reset synchronizers the same way, at the lane pin
# A flat netlist needs no such bound, because the one from the ports reaches those synchronizers
if {![info exists ::flat_netlist] || !$::flat_netlist} {
  set_max_delay $scan_period -ignore_clock_latency -to [get_pins u_lane*/core_rst_n]
  set_false_path -hold -to [get_pins u_lane*/core_rst_n]
}

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAM by 10% because its Liberty has only a typical view
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
