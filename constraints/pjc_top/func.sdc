# pjc_top functional mode

set lanes 8
set core_period 888.9
set axi_period 1777.8
set scan_share 0.3

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]

# axi_clk is core_clk divided by two in the chip clock unit, edge-aligned, so the two are timed together
create_clock -name axi_clk -period $axi_period [get_ports axi_clk]

for {set k 0} {$k < $lanes} {incr k} {
  create_clock -name rx_clk$k -period $core_period [get_ports rx_clk$k]
}

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode select
# Hold the test controls low, so every clock mux passes its functional clock and every scan flop takes D
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Hold the idle scan_clk low too, so the clock muxes get no gating check between it and the functional clocks
set_case_analysis 0 [get_ports scan_clk]

# Port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# Lane pins
# A lane is a block here. In the flat netlist of the flat timing script, which sets flat_netlist, its pin is a
# module's pin that the timer takes for no reference, so the first cell pin behind it stands for it
proc lane_pin {lane name} {
  if {![info exists ::flat_netlist] || !$::flat_netlist} {
    return [get_pins u_lane$lane/$name]
  }
  foreach pin [get_pins -of_objects [get_nets u_lane$lane/$name] -filter "direction == input"] {
    if {![get_property $pin is_hierarchical]} {
      return $pin
    }
  }
  error "lane_pin: no cell pin behind u_lane$lane/$name"
}

# ADC inputs
# Count each lane's budget from rx_clk at its own lane pin, so the top's route of rx_clk is not charged to the ADC
for {set k 0} {$k < $lanes} {incr k} {
  set adc_inputs [get_ports [list adc_data${k}[*] adc_mark$k]]
  set lane_pin [list -clock rx_clk$k -reference_pin [lane_pin $k rx_clk]]
  set_input_delay {*}$lane_pin -max 420 $adc_inputs
  set_input_delay {*}$lane_pin -min 150 $adc_inputs
}

# Equalizer outputs
set core_edge [at_mean_arrival core_clk]
set eq_outputs [get_ports {eq_data*[*] eq_valid*}]
set_output_delay {*}$core_edge -max 400 $eq_outputs
set_output_delay {*}$core_edge -min 0 $eq_outputs

# AXI4-Lite
set axi_edge [at_mean_arrival axi_clk]
set axi_inputs [get_ports {
  s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready
  s_axi_araddr[*] s_axi_arvalid s_axi_rready
}]
set axi_outputs [get_ports {
  s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid
  s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid
}]
set_input_delay {*}$axi_edge -max 800 $axi_inputs
set_input_delay {*}$axi_edge -min 0 $axi_inputs
set_output_delay {*}$axi_edge -max 800 $axi_outputs
set_output_delay {*}$axi_edge -min 0 $axi_outputs

# Test ports
# Give each chain's ports the clock of the tree that the chain runs on in this mode: chains 4k and 4k+1 are
# lane k's core tree, 4k+2 and 4k+3 its rx_clk tree, 32 and 33 the top's core tree and 34 the top's axi_clk tree
set scan_core_delay [expr {$scan_share * $core_period}]
set scan_axi_delay [expr {$scan_share * $axi_period}]
set scan_controls [get_ports {scan_mode scan_en scan_clk}]
set_input_delay {*}$core_edge -max $scan_core_delay $scan_controls
set_input_delay {*}$core_edge -min 0 $scan_controls
for {set k 0} {$k < $lanes} {incr k} {
  set core_chains [list scan_in[[expr {4 * $k}]] scan_in[[expr {4 * $k + 1}]]]
  set rx_chains [list scan_in[[expr {4 * $k + 2}]] scan_in[[expr {4 * $k + 3}]]]
  set core_chain_outputs [list scan_out[[expr {4 * $k}]] scan_out[[expr {4 * $k + 1}]]]
  set rx_chain_outputs [list scan_out[[expr {4 * $k + 2}]] scan_out[[expr {4 * $k + 3}]]]
  set lane_pin [list -clock rx_clk$k -reference_pin [lane_pin $k rx_clk]]
  set_input_delay {*}$core_edge -max $scan_core_delay [get_ports $core_chains]
  set_input_delay {*}$core_edge -min 0 [get_ports $core_chains]
  set_input_delay {*}$lane_pin -max $scan_core_delay [get_ports $rx_chains]
  set_input_delay {*}$lane_pin -min 0 [get_ports $rx_chains]
  set_output_delay {*}$core_edge -max $scan_core_delay [get_ports $core_chain_outputs]
  set_output_delay {*}$core_edge -min 0 [get_ports $core_chain_outputs]
  set_output_delay {*}$lane_pin -max $scan_core_delay [get_ports $rx_chain_outputs]
  set_output_delay {*}$lane_pin -min 0 [get_ports $rx_chain_outputs]
}
set_input_delay {*}$core_edge -max $scan_core_delay [get_ports {scan_in[32] scan_in[33]}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_in[32] scan_in[33]}]
set_input_delay {*}$axi_edge -max $scan_axi_delay [get_ports {scan_in[34]}]
set_input_delay {*}$axi_edge -min 0 [get_ports {scan_in[34]}]
set_output_delay {*}$core_edge -max $scan_core_delay [get_ports {scan_out[32] scan_out[33]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[32] scan_out[33]}]
set_output_delay {*}$axi_edge -max $scan_axi_delay [get_ports {scan_out[34]}]
set_output_delay {*}$axi_edge -min 0 [get_ports {scan_out[34]}]

# Resets
# Both resets are asynchronous. Bound their release to one period of the clock they reset, so that every
# synchronizer of a domain sees it in the same cycle, apart from the synchronizer's own resolution
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay $axi_period -ignore_clock_latency -from [get_ports axi_rst_n]
set_false_path -hold -from [get_ports axi_rst_n]

# Bound core_rst_n into each lane at the lane pin
# The lane's own path from its pin to its reset synchronizers takes up to 140 ps more, and the release must reach
# them within one period, so the top keeps 600 ps of it. A flat netlist needs no such bound, because the one from
# the port reaches those synchronizers
set lane_reset_share 600
if {![info exists ::flat_netlist] || !$::flat_netlist} {
  set_max_delay $lane_reset_share -ignore_clock_latency -to [get_pins u_lane*/core_rst_n]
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
