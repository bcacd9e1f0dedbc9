# pjc_lane functional mode

set core_period 888.9
set scan_share 0.3

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]

# rx_clk runs at the core rate from the ADC and is asynchronous to core_clk
create_clock -name rx_clk -period $core_period [get_ports rx_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode select
# Hold the test controls low, so the rx_clk mux passes rx_clk, both clock gates follow their enables
# and every scan flop takes D
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Hold scan_clk low, because the tester drives it only in scan modes and the rx_clk mux ignores it here
set_case_analysis 0 [get_ports scan_clk]

# Port environment
# The drivers stay out of the timing views, which the top times with its own drivers.
if {![info exists ::sdc_views] || !$::sdc_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set rx_edge [at_mean_arrival rx_clk]

# ADC inputs
# The ADC budget is stated against rx_clk at this lane's own pin, so it takes no reference pin
set adc_inputs [get_ports {adc_data[*] adc_mark}]
set_input_delay -clock rx_clk -max 420 $adc_inputs
set_input_delay -clock rx_clk -min 150 $adc_inputs

# Estimator and run control from top registers
set top_inputs [get_ports {est[*] cfg_enable cfg_clear cfg_correct cfg_deskew[*] cfg_deskew_load dm_valid}]
set_input_delay {*}$core_edge -max 300 $top_inputs
set_input_delay {*}$core_edge -min 0 $top_inputs

# Partial sums and status to top registers
set top_outputs [get_ports {ps_i[*] ps_q[*] mark_seen eb_status[*]}]
set_output_delay {*}$core_edge -max 250 $top_outputs
set_output_delay {*}$core_edge -min 0 $top_outputs

# Equalizer outputs
set eq_outputs [get_ports {eq_data[*] eq_valid}]
set_output_delay {*}$core_edge -max 490 $eq_outputs
set_output_delay {*}$core_edge -min 0 $eq_outputs

# SRAM data
set_output_delay {*}$core_edge -max 120 [get_ports {dm_wdata[*]}]
set_output_delay {*}$core_edge -min -60 [get_ports {dm_wdata[*]}]
set_input_delay {*}$core_edge -max 340 [get_ports {dm_rdata[*]}]
set_input_delay {*}$core_edge -min 150 [get_ports {dm_rdata[*]}]

# Neighbor samples
set neighbor_inputs [get_ports {nb_west_in[*] nb_east_in[*]}]
set neighbor_outputs [get_ports {nb_west_out[*] nb_east_out[*]}]
set_input_delay {*}$core_edge -max 600 $neighbor_inputs
set_input_delay {*}$core_edge -min 20 $neighbor_inputs
set_output_delay {*}$core_edge -max 300 $neighbor_outputs
set_output_delay {*}$core_edge -min -20 $neighbor_outputs

# Test ports
# Chains 0 and 1 run on the core tree and chains 2 and 3 on the rx_clk tree in this mode
set scan_delay [expr {$scan_share * $core_period}]
set core_chain_inputs [get_ports {scan_in[0] scan_in[1]}]
set rx_chain_inputs [get_ports {scan_in[2] scan_in[3]}]
set core_chain_outputs [get_ports {scan_out[0] scan_out[1]}]
set rx_chain_outputs [get_ports {scan_out[2] scan_out[3]}]
set_input_delay {*}$core_edge -max $scan_delay $core_chain_inputs
set_input_delay {*}$core_edge -min 0 $core_chain_inputs
set_input_delay {*}$rx_edge -max $scan_delay $rx_chain_inputs
set_input_delay {*}$rx_edge -min 0 $rx_chain_inputs
set_output_delay {*}$core_edge -max $scan_delay $core_chain_outputs
set_output_delay {*}$core_edge -min 0 $core_chain_outputs
set_output_delay {*}$rx_edge -max $scan_delay $rx_chain_outputs
set_output_delay {*}$rx_edge -min 0 $rx_chain_outputs

# Crossings
# Every bound below runs from the launching flop to the first synchronizer stage or the reading register.
# Hold has no meaning between the two unrelated clocks, so each bound drops it.
set crossing_bound 700

# rx_clk to core_clk: write pointer
# The Gray bus changes one bit per rx_clk edge, so only its latency and bit spread matter.
set gray_sources [get_cells {u_eb.write_gray*}]
set gray_sinks [get_pins {u_eb.u_write_sync.meta*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -from $gray_sources -to $gray_sinks
set_false_path -hold -from $gray_sources -to $gray_sinks

# rx_clk to core_clk: buffer words
# A word is read only after the synchronized write pointer has passed it, at least two core cycles after
# it was written, so one bound well inside a period keeps it settled.
set word_sources [get_cells {u_eb.buffer*}]
set word_sinks [get_pins {u_eb.out_word*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -from $word_sources -to $word_sinks
set_false_path -hold -from $word_sources -to $word_sinks

# rx_clk to core_clk: overflow flag
# The flag is a level into a two-flop synchronizer.
set flag_sources [get_cells {u_eb.overflow$*}]
set flag_sinks [get_pins {u_eb.u_overflow_sync.meta*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -from $flag_sources -to $flag_sinks
set_false_path -hold -from $flag_sources -to $flag_sinks

# core_clk to rx_clk: read pointer
# The Gray bus changes one bit per core_clk edge between loads, so only its latency and bit spread matter.
set gray_sources [get_cells {u_eb.read_gray*}]
set gray_sinks [get_pins {u_eb.u_read_sync.meta*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -from $gray_sources -to $gray_sinks
set_false_path -hold -from $gray_sources -to $gray_sinks

# core_clk to rx_clk: enable, clear and started
# All three are levels into two-flop synchronizers.
set flag_sources [get_cells {u_ctrl.enable_q* u_ctrl.clear_q* u_eb.started_out*}]
set flag_sinks [get_pins {u_ctrl.u_rx_control_sync.meta*/D u_eb.u_started_sync.meta*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -from $flag_sources -to $flag_sinks
set_false_path -hold -from $flag_sources -to $flag_sinks

# Reset
# core_rst_n is asserted asynchronously and released through a reset synchronizer in each domain.
# Bound its path to both synchronizers so that they see the release within one period, and drop removal.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
