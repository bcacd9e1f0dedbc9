# Lane clock pins in scan shift

source scripts/load_design.tcl

# Load one corner a run with the shift constraints, flat across the lanes
if {![info exists ::env(CORNER)] || ![info exists ::env(LANES)]} {
  error "clock_shift: CORNER and LANES must be set"
}
set corner $::env(CORNER)
load_design $corner
set_propagated_clock [all_clocks]

# Read the lanes' shift budget from their constraints
# The lane states how much later core_clk must reach its core_clk pin than its scan_clk pin, and within what
set budget {}
set channel [open $::env(LANE_SHIFT_SDC)]
foreach line [split [read $channel] \n] {
  if {[regexp {^set (shift_lead|shift_tolerance) ([0-9.]+)} $line -> name value]} {
    dict set budget $name $value
  }
}
close $channel
if {![dict exists $budget shift_lead] || ![dict exists $budget shift_tolerance]} {
  error "clock_shift: no shift_lead and shift_tolerance in $::env(LANE_SHIFT_SDC)"
}
set lead [dict get $budget shift_lead]
set tolerance [dict get $budget shift_tolerance]

set passed 0
set failed 0
proc judge {good text} {
  puts "[expr {$good ? "PASS" : "FAIL"}] $::corner: $text"
  incr ::[expr {$good ? "passed" : "failed"}]
}

# Return the earliest arrival at the cells that a lane pin feeds, since a hierarchical pin has no arrival
proc pin_arrival {lane name} {
  set arrivals {}
  foreach pin [get_pins -quiet $lane/*/* -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [get_full_name $net] eq "$lane/$name"} {
      set value [get_property $pin arrival_max_rise]
      if {$value ne "" && $value > -1e9} {
        lappend arrivals $value
      }
    }
  }
  if {![llength $arrivals]} {
    error "clock_shift: no clock arrival behind $lane/$name"
  }
  return [tcl::mathfunc::min {*}$arrivals]
}

# Print both pins of every lane and judge their offset against the budget
foreach lane $::env(LANES) {
  set core [pin_arrival $lane core_clk]
  set scan [pin_arrival $lane scan_clk]
  set offset [expr {$core - $scan}]
  puts [format "shift: %s core_clk pin %.0f ps, scan_clk pin %.0f ps, offset %.0f ps" $lane $core $scan $offset]
  judge [expr {abs($offset - $lead) <= $tolerance}] [format \
    "%s shift offset %.0f ps (budget %.0f ps within %.0f ps)" $lane $offset $lead $tolerance]
}

puts "clock_shift $corner: $passed passed, $failed failed"
if {$failed || !$passed} {
  exit 1
}
