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

# Load one corner a run, because a session with several mixes their clock latencies
if {![info exists ::env(CORNER)]} {
  error "CORNER names no corner"
}
set corner $::env(CORNER)
load_design $corner

# Clocks are propagated on a layout with its tree, and ideal before it
set clocks [expr {[info exists ::env(CLOCKS)] ? $::env(CLOCKS) : "propagated"}]
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}
puts "gray_bus $corner: [llength [get_cells -hierarchical *]] instances, $clocks clocks"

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
      puts "FAIL $corner: $name: [llength $sink_pins] synchronizer flops, not $bus_width"
      incr failed
      continue
    }
    # Pair each synchronizer flop with the launch flop of the same bit
    set launch_pins [dict create]
    foreach cell [get_cells -quiet $prefix$sources] {
      if {[regexp {\[(\d+)\]} [get_full_name $cell] -> bit]} {
        dict set launch_pins $bit [$cell find_pin CLK]
      }
    }

    # Take the latest arrival at each D pin, which only its own launch flop drives, because a path search
    # takes minutes a bit on the flat top
    set delays {}
    set arrivals {}
    foreach sink $sink_pins {
      if {![regexp {\[(\d+)\]} [get_full_name $sink] -> bit] || ![dict exists $launch_pins $bit]} {
        break
      }
      set arrival [tcl::mathfunc::max [get_property $sink arrival_max_rise] [get_property $sink arrival_max_fall]]
      lappend delays [expr {$arrival - [clock_arrival [dict get $launch_pins $bit]]}]
      lappend arrivals [expr {$arrival - [clock_arrival $sink]}]
    }
    if {[llength $delays] != $bus_width} {
      puts "FAIL $corner: $name: [dict size $launch_pins] launch flops for its $bus_width synchronizer flops"
      incr failed
      continue
    }
    set delay [tcl::mathfunc::max {*}$delays]
    set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    set good [expr {$delay <= $delay_limit && $spread <= $spread_limit}]
    puts [format "%s %s: %s: delay %.0f ps (limit %.0f), spread %.0f ps (limit %.0f)" \
      [expr {$good ? "PASS" : "FAIL"}] $corner $name $delay $delay_limit $spread $spread_limit]
    incr [expr {$good ? "passed" : "failed"}]
    flush stdout
  }
}
puts "gray_bus $corner: $passed passed, $failed failed"
if {$failed || !$passed} {
  exit 1
}
