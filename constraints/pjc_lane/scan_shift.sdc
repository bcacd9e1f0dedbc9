# pjc_lane scan shift mode

set scan_period 10000
set scan_share 0.3

# Clocks
# In shift the top's clock mux sends scan_clk to the core_clk pin, so one clock enters on both pins
create_clock -name scan_clk -period $scan_period [get_ports {scan_clk core_clk}]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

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
set scan_edge [at_mean_arrival scan_clk]

# Every data port
# In shift only the chains carry data, but the functional ports still reach flops on scan_clk and keep a budget
set scan_delay [expr {$scan_share * $scan_period}]
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] ni {scan_mode scan_en core_rst_n}} {
    lappend data_inputs $port
  }
}
set_input_delay {*}$scan_edge -max $scan_delay $data_inputs
set_input_delay {*}$scan_edge -min 0 $data_inputs
set_output_delay {*}$scan_edge -max $scan_delay [all_outputs]
set_output_delay {*}$scan_edge -min 0 [all_outputs]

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
