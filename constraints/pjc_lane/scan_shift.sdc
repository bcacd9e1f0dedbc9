# pjc_lane scan shift mode

set scan_period 10000
set scan_share 0.3

# Clocks
# In shift the top's clock mux sends scan_clk to the core_clk pin, so both pins carry scan_clk, each from a tree
# of the top. Each pin has a clock of its own, so that the offset between the pins is a source latency, which the
# sign-off takes only on a clock, and the tolerance an uncertainty between the two clocks. OpenSTA would charge an
# early and late source latency to every port path of its tree too, because it gives an input delay against a
# reference pin no reconvergence credit. The clock on the core_clk pin keeps the name scan_clk, and the limit for
# scan_clk finds the other one by its port.
create_clock -name scan_clk -period $scan_period [get_ports core_clk]
create_clock -name scan_rx_clk -period $scan_period [get_ports scan_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Shift budget at the lane pins
# The receive tree starts at the scan_clk pin on the north edge and reaches the scan mux on the south edge, so it
# trails the core tree by about 40 ps. The top brings scan_clk to the core_clk pin through its clock mux and the
# mux's buffer, which its scan_clk trunk does not pass, so the core_clk pin comes 45 ps after the scan_clk pin,
# within 25 ps at every corner, from the corners' scaling and the routes of the two trunks.
set shift_lead 45
set shift_tolerance 25
set_clock_latency -source $shift_lead [get_clocks scan_clk]
foreach {from to} {scan_clk scan_rx_clk scan_rx_clk scan_clk} {
  set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -setup [expr {27 + $shift_tolerance}]
  set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -hold [expr {8 + $shift_tolerance}]
}

# Mode select
# Hold both test controls high, so the rx_clk mux passes scan_clk, both clock gates are forced open
# and every scan flop takes SI
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Hold rx_clk low, because the ADC clock is idle in shift
# The rx_clk mux is a glitch-free AND-OR form whose redundant term would otherwise pass a running rx_clk in timing.
set_case_analysis 0 [get_ports rx_clk]

# Port environment
# The drivers stay out of the timing views, which the top times with its own drivers.
if {![info exists ::sdc_views] || !$::sdc_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival scan_clk]
set rx_edge [at_mean_arrival scan_rx_clk]

# Every data port
# In shift only the chains carry data, but the functional ports still reach flops and keep a budget against the
# tree that they meet. The ADC inputs and chains 2 and 3 are on the receive tree, the rest on the core tree.
set scan_delay [expr {$scan_share * $scan_period}]
set rx_inputs [get_ports {adc_data[*] adc_mark scan_in[2] scan_in[3]}]
set rx_outputs [get_ports {scan_out[2] scan_out[3]}]
set core_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] ni {scan_mode scan_en core_rst_n} && $port ni $rx_inputs} {
    lappend core_inputs $port
  }
}
set core_outputs {}
foreach port [all_outputs] {
  if {$port ni $rx_outputs} {
    lappend core_outputs $port
  }
}
set_input_delay {*}$core_edge -max $scan_delay $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max $scan_delay $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs
set_input_delay {*}$rx_edge -max $scan_delay $rx_inputs
set_input_delay {*}$rx_edge -min 0 $rx_inputs
set_output_delay {*}$rx_edge -max $scan_delay $rx_outputs
set_output_delay {*}$rx_edge -min 0 $rx_outputs

# Scan flops behind the functional data ports
# While scan_en is 1 a scan flop stores SI and never D, yet the cell's Liberty keeps its checks on D whatever SE
# holds. They have nothing to protect in shift, so they are dropped on these flops, and scripts/scan_enable.py
# proves on the netlist that each of them is a scan flop whose SE follows scan_en without inversion.
set port_captures {}
foreach pin [get_fanout -from [concat $core_inputs $rx_inputs] -endpoints_only] {
  if {[string match */D [get_full_name $pin]] && [string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend port_captures $pin
  }
}
set_false_path -to $port_captures

# Reset
# core_rst_n stays asynchronous in shift. Bound its path to both reset synchronizers as in functional mode,
# and drop removal.
set_max_delay 700 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
