# Clock arrivals for chip integration, on the hand-off netlist, parasitics and views of one corner
# Prints the mean arrival of core_clk and axi_clk at the block's registers, from which the port budgets count,
# and the latest arrival of each rx_clk at its lane's clock pin, from which the ADC budget counts.
# The lanes are the cells of their timing view of the same corner. The run stops with an error if a clock, a
# pin or an arrival is missing.

source scripts/load_design.tcl

set corner $::env(CORNER)
load_design $corner

foreach clock {core_clk axi_clk} {
  if {[llength [get_clocks -quiet $clock]] != 1} {
    error "clock_arrival: no clock $clock"
  }
  set mean [mean_clock_arrival $clock]
  if {![string is double -strict $mean] || $mean <= 0} {
    error "clock_arrival: no arrival of $clock at the block's registers"
  }
  puts [format "arrival %s: %s mean at the block's registers %.1f ps" $corner $clock $mean]
}
for {set k 0} {$k < 8} {incr k} {
  set pin [get_pins -quiet u_lane$k/rx_clk]
  if {[llength $pin] != 1} {
    error "clock_arrival: no pin u_lane$k/rx_clk"
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    error "clock_arrival: no arrival of rx_clk$k at u_lane$k/rx_clk"
  }
  puts [format "arrival %s: rx_clk%d at the pin of u_lane%d %.1f ps" $corner $k $k $arrival]
}
puts "clock_arrival $corner: done"
