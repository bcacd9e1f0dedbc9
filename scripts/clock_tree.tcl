# Clock insertion delay and skew

source scripts/load_design.tcl

set core_insertion_limit 600.0
set core_skew_limit 100.0
set core_insertion_target 540.0
set core_skew_target 60.0
set lane_skew_limit 80.0
set rx_insertion_limit 250.0
set rx_skew_limit 80.0

# Load one corner a run, because a session with several mixes their clock latencies
if {![info exists ::env(CORNER)]} {
  error "CORNER names no corner"
}
set corner $::env(CORNER)
load_design $corner
set_propagated_clock [all_clocks]

# LANES names the lane instances of a top, or is empty for a lane alone
set lanes [expr {[info exists ::env(LANES)] ? $::env(LANES) : ""}]
set passed 0
set failed 0

proc judge {good text} {
  puts "[expr {$good ? "PASS" : "FAIL"}] $::corner: $text"
  incr ::[expr {$good ? "passed" : "failed"}]
}

# Return the rising arrivals at the clock pins of edge-triggered registers of a clock, by pin name
proc clock_pin_arrivals {clock} {
  set arrivals [dict create]
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

# Return the clock arrival at a lane's clock pin: 0 at a port, where the clock is defined, and the earliest
# arrival at the cells that the pin feeds inside a lane of a top, since a hierarchical pin has no arrival
proc pin_arrival {lane name} {
  if {$lane eq ""} {
    return 0.0
  }
  set arrivals {}
  foreach pin [get_pins -quiet $lane/*/* -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [get_full_name $net] eq "$lane/$name"} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  if {![llength $arrivals]} {
    error "clock_tree: $lane/$name feeds no cell"
  }
  return [tcl::mathfunc::min {*}$arrivals]
}

proc spread {values} {
  expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

# Insertion and skew of core_clk, from the block pin
set core [clock_pin_arrivals core_clk]
if {![dict size $core]} {
  judge 0 "core_clk reaches no register"
} else {
  set latencies [dict values $core]
  judge [expr {[tcl::mathfunc::max {*}$latencies] <= $core_insertion_limit}] [format \
    "core_clk insertion: %.0f ps at most over %d registers (limit %.0f)" \
    [tcl::mathfunc::max {*}$latencies] [llength $latencies] $core_insertion_limit]
  if {$lanes ne ""} {
    judge [expr {[spread $latencies] <= $core_skew_limit}] [format \
      "core_clk skew across the hierarchy: %.0f ps (limit %.0f)" [spread $latencies] $core_skew_limit]
  }

  # Print the release's working targets, which sit inside the limits and fail nothing
  set worst [tcl::mathfunc::max {*}$latencies]
  puts [format "target: core_clk insertion %.0f ps, %s the working target of %.0f ps" $worst \
    [expr {$worst <= $core_insertion_target ? "within" : "over"}] $core_insertion_target]
  if {$lanes ne ""} {
    puts [format "target: core_clk skew %.0f ps, %s the working target of %.0f ps" [spread $latencies] \
      [expr {[spread $latencies] <= $core_skew_target ? "within" : "over"}] $core_skew_target]
  }
}
foreach lane [expr {$lanes eq "" ? [list ""] : $lanes}] {
  set values [dict values [dict filter $core key [expr {$lane eq "" ? "*" : "$lane/*"}]]]
  set name [expr {$lane eq "" ? "the lane" : $lane}]
  if {![llength $values]} {
    judge 0 "core_clk reaches no register of $name"
    continue
  }
  judge [expr {[spread $values] <= $lane_skew_limit}] [format \
    "core_clk skew within %s: %.0f ps over %d registers (limit %.0f)" \
    $name [spread $values] [llength $values] $lane_skew_limit]

  # Print the split of the insertion at the lane pin
  # The specification limits only the whole insertion from the block pin, so the split is reported as built
  set pin_arrival [pin_arrival $lane core_clk]
  set inside [expr {[tcl::mathfunc::max {*}$values] - $pin_arrival}]
  if {$lane ne ""} {
    puts [format "split: core_clk reaches the pin of %s at %.0f ps, and its registers %.0f ps after that" \
      $name $pin_arrival $inside]
  } else {
    puts [format "split: core_clk reaches the registers of %s %.0f ps at most after its pin" $name $inside]
  }
}

# Insertion of each rx_clk from its lane pin, and skew at the ADC capture flops
foreach lane [expr {$lanes eq "" ? [list ""] : $lanes}] {
  if {$lane eq ""} {
    set clock rx_clk
    set adc_ports [get_ports {adc_data[*] adc_mark}]
    set name "the lane"
  } else {
    regexp {(\d+)$} $lane -> index
    set clock rx_clk$index
    set adc_ports [get_ports [list adc_data$index\[*\] adc_mark$index]]
    set name $lane
  }
  set arrivals [clock_pin_arrivals $clock]
  if {![dict size $arrivals]} {
    judge 0 "$clock reaches no register of $name"
    continue
  }
  set pin_arrival [pin_arrival $lane rx_clk]
  set latencies [lmap value [dict values $arrivals] { expr {$value - $pin_arrival} }]
  judge [expr {[tcl::mathfunc::max {*}$latencies] <= $rx_insertion_limit}] [format \
    "%s insertion from the pin of %s: %.0f ps at most over %d registers (limit %.0f)" \
    $clock $name [tcl::mathfunc::max {*}$latencies] [llength $latencies] $rx_insertion_limit]

  set capture {}
  set ends [find_timing_paths -from $adc_ports -path_delay max -group_path_count 1000 -endpoint_path_count 1]
  foreach end $ends {
    set clock_pin [get_full_name [[get_cells -of_objects [$end pin]] find_pin CLK]]
    if {[dict exists $arrivals $clock_pin]} {
      lappend capture [dict get $arrivals $clock_pin]
    }
  }
  if {![llength $capture]} {
    judge 0 "no ADC capture flop on $clock in $name"
    continue
  }
  judge [expr {[spread $capture] <= $rx_skew_limit}] [format \
    "%s skew at the %d ADC capture flops of %s: %.0f ps (limit %.0f)" \
    $clock [llength $capture] $name [spread $capture] $rx_skew_limit]
}

puts "clock_tree $corner: $passed passed, $failed failed"
if {$failed || !$passed} {
  exit 1
}
