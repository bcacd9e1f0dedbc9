# Gray pointer bus latency and spread

source scripts/load_design.tcl

set delay_limit 700.0
set spread_limit 120.0

# Buses of a lane, as its functional constraints bound them: name, launch flops, first synchronizer flops
set buses {
  write {u_eb.write_gray*} {u_eb.u_write_sync.meta*}
  read {u_eb.read_gray*} {u_eb.u_read_sync.meta*}
}
set bus_width 6

load_design slow

# Clocks are propagated on a layout with its tree, and ideal before it
set clocks [expr {[info exists ::env(CLOCKS)] ? $::env(CLOCKS) : "propagated"}]
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}
puts "gray_bus: [llength [get_cells -hierarchical *]] instances, $clocks clocks"

# Return the clock arrival at the flop of a pin, which is 0 for ideal clocks
proc clock_arrival {pin} {
  if {$::clocks ne "propagated"} {
    return 0.0
  }
  set cell [get_cells -of_objects $pin]
  return [get_property [$cell find_pin CLK] arrival_max_rise]
}

# LANES names the lane instances of a top, or is empty for a lane alone
set lanes [expr {[info exists ::env(LANES)] ? $::env(LANES) : ""}]
set passed 0
set failed 0

# Measure each bus from the launch clock pin to the synchronizer's D pin, and the spread of the arrivals at
# the synchronizer flops, each counted from its own clock edge
foreach lane [expr {$lanes eq "" ? [list ""] : $lanes}] {
  set prefix [expr {$lane eq "" ? "" : "$lane/"}]
  foreach {bus sources sinks} $buses {
    set name [string trimleft "$prefix$bus" /]
    set sink_pins [get_pins -quiet $prefix$sinks/D]
    if {[llength $sink_pins] != $bus_width} {
      puts "FAIL $name: [llength $sink_pins] synchronizer flops, not $bus_width"
      incr failed
      continue
    }
    set delays {}
    set arrivals {}
    foreach sink $sink_pins {
      set ends [find_timing_paths -from [get_cells $prefix$sources] -to $sink -path_delay max]
      if {[llength $ends] == 0} {
        puts "FAIL $name: no path to [get_full_name $sink]"
        incr failed
        continue
      }
      set path [[lindex $ends 0] path]
      set arrival [sta::time_sta_ui [$path arrival]]
      set launch [clock_arrival [[$path start_path] pin]]
      lappend delays [expr {$arrival - $launch}]
      lappend arrivals [expr {$arrival - [clock_arrival $sink]}]
    }
    if {[llength $delays] != $bus_width} continue
    set delay [tcl::mathfunc::max {*}$delays]
    set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    set good [expr {$delay <= $delay_limit && $spread <= $spread_limit}]
    puts [format "%s %s: delay %.0f ps (limit %.0f), spread %.0f ps (limit %.0f)" \
      [expr {$good ? "PASS" : "FAIL"}] $name $delay $delay_limit $spread $spread_limit]
    incr [expr {$good ? "passed" : "failed"}]
  }
}
puts "gray_bus: $passed passed, $failed failed"
if {$failed || !$passed} {
  exit 1
}
