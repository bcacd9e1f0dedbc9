# pjc_top clock helpers

# Return the instances on a net that the net drives, each once
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      dict set loads [[$iterm getInst] getName] [$iterm getInst]
    }
  }
  return [dict values $loads]
}

# Return the output net of an instance
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] has no output"
}

# Return the cell that drives a net, or NULL for a port
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Return the centre of a port's first pin in um
proc port_centre {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

# Move an instance to a point in um, to be legalized later
proc move_to {inst x y} {
  $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
  $inst setPlacementStatus PLACED
}

# Return the clock mux that a clock port feeds, through any buffers the tree builder put before it
proc port_mux {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while 1 {
    set loads [net_loads $net]
    if {[llength $loads] != 1} {
      error "$port reaches [llength $loads] cells before its mux"
    }
    set load [lindex $loads 0]
    if {![string match BUF* [[$load getMaster] getName]]} {
      return $load
    }
    set net [output_net $load]
  }
}

# Remove the buffers between a clock port and its mux, on every branch
proc unbuffer_port {port} {
  set buffers {}
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach load [net_loads $net] {
      if {[string match BUF* [[$load getMaster] getName]]} {
        lappend buffers [$load getName]
        lappend nets [output_net $load]
      }
    }
  }
  if {[llength $buffers]} {
    remove_buffers $buffers
  }
  return [llength $buffers]
}

# Return {pin arrival} of the clock pins given, at one scene, midway between early and late
proc pin_arrivals {clock scene pins} {
  set head "($clock ^) r "
  set found {}
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      dict set found [get_full_name $pin] [expr {($early + $late) / 2}]
    }
  }
  return $found
}

# Return the mean of a dictionary's values
proc mean_of {values} {
  if {![dict size $values]} {
    return 0.0
  }
  expr {[tcl::mathop::+ {*}[dict values $values]] / [dict size $values]}
}

# Return the clock pin groups of the top that the clock targets name
proc top_clock_groups {} {
  set lane_pins [get_pins u_lane*/core_clk]
  set ram_pins [get_pins {u_ram*.u_mem/wclk u_ram*.u_mem/rclk}]
  set est_pins [get_pins -of_objects [get_cells u_est.*] -filter "is_clock == 1"]
  set regfile_pins [get_pins -of_objects [get_cells u_regfile.*] -filter "is_clock == 1"]
  dict create lane_pins $lane_pins srams $ram_pins estimator $est_pins register_file $regfile_pins
}

# Write the clock report of the top: arrivals by group, and each lane pin with the lane's own tree added
proc report_top_clocks {file scenes} {
  set channel [open $file w]
  set groups [top_clock_groups]
  puts $channel [format "%-10s %-16s %-14s %6s %7s %7s %7s %7s" clock scene group pins min mean max spread]
  foreach clock {core_clk axi_clk} {
    foreach scene $scenes {
      set rows [list all [clock_pin_arrivals $clock $scene]]
      dict for {name pins} $groups {
        lappend rows $name [pin_arrivals $clock $scene $pins]
      }
      foreach {name found} $rows {
        if {![dict size $found]} continue
        set times [lsort -real [dict values $found]]
        set line [format "%-10s %-16s %-14s %6d %7.1f %7.1f %7.1f %7.1f" $clock $scene $name [llength $times] \
          [lindex $times 0] [mean_of $found] [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]
        puts $channel $line
        puts $line
      }
    }
  }
  foreach scene $scenes {
    foreach k {0 1 2 3 4 5 6 7} {
      set pin [get_pins u_lane$k/rx_clk]
      set found [pin_arrivals rx_clk$k $scene $pin]
      set line [format "%-10s %-16s %-14s %6d %7.1f" rx_clk$k $scene lane_pin 1 [mean_of $found]]
      puts $channel $line
      puts $line
    }
  }
  close $channel
}

# Return the nets of a clock tree from its root net down through buffers alone, so never behind a gate
proc buffer_tree_nets {root} {
  set found {}
  set nets [list $root]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    lappend found $net
    foreach inst [net_loads $net] {
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [output_net $inst]
      }
    }
  }
  return $found
}

# Put buffers ahead of a clock pin, one at a time, until the pins it clocks reach the mean arrival of the
# reference pins, the gap taken as the mean of both corners. Wires are timed as clock_wires says, and global
# routes are updated for each new buffer. Return the count and the gap at each corner
proc delay_until_met {pin clock late_pins reference_clock reference_pins cell step spacing name} {
  set block [ord::get_db_block]
  set inst [$block findInst [get_full_name [get_cells -of_objects [get_pins $pin]]]]
  lassign [$inst getLocation] x y
  set x [expr {$x / 1000.0}]
  set y [expr {$y / 1000.0}]
  set count 0
  while 1 {
    set gaps {}
    foreach corner {slow fast} {
      lappend gaps [expr {[mean_of [pin_arrivals $reference_clock $corner $reference_pins]] - \
        [mean_of [pin_arrivals $clock $corner $late_pins]]}]
    }
    if {[tcl::mathop::+ {*}$gaps] / 2 < $step / 2} break
    if {$count >= 40} {
      error "delay_until_met: 40 buffers ahead of $pin leave a gap of [join $gaps { and }] ps"
    }
    set x [expr {$x + $spacing}]
    if {$::clock_wires eq "global_routing"} {
      global_route -start_incremental
    }
    set buffer [insert_buffer -buffer_cell $cell -load_pins [list $pin] -location [list $x $y] \
      -buffer_name $name -net_name ${name}_net]
    set pin [get_full_name [get_pins -of_objects $buffer -filter "direction == input"]]
    incr count
    if {$::clock_wires eq "global_routing"} {
      detailed_placement
      global_route -end_incremental -allow_congestion
    }
    estimate_parasitics -$::clock_wires
  }
  return [concat $count $gaps]
}
