# pjc_top clock trunks

# Lead of each trunk on the clock target, in ps at each corner
# Lane k launches its dm_wdata words about 215 ps after its core_clk pin at FF, and the SRAM needs 50 ps of
# hold. With the SRAMs' clock at the target every one of those paths came within the ECO's hold margin, and
# their hold buffers need rows, which the pin gaps beside the SRAMs do not have. The SRAM trunk therefore runs
# ahead; the address and enable paths into the SRAMs kept more than 100 ps of setup at SS without it
set trunk_lead [dict create register {slow 0.0 fast 0.0} estimator {slow 0.0 fast 0.0} sram {slow 45.0 fast 30.0}]

# Return a new placed cell at a point in um, its input on one net and its output on a new net
proc trunk_cell {master name net x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  set out [odb::dbNet_create $block ${name}_net]
  $out setSigType CLOCK
  [$inst findITerm Y] connect $out
  return $out
}

# Drive a net from one point to another through evenly spaced buffers, the first at the start
# Return the net that arrives at the end
proc trunk_leg {master prefix net from to y step} {
  upvar #0 trunk_count count
  set length [expr {abs($to - $from)}]
  set pieces [expr {max(1, int(ceil($length / $step - 1e-6)))}]
  for {set i 0} {$i < $pieces} {incr i} {
    set x [expr {$from + ($to - $from) * $i / double($pieces)}]
    set net [trunk_cell $master ${prefix}_[incr count] $net $x $y]
    lappend ::trunk_scratch $net
  }
  return $net
}

# Build a balanced binary trunk from a root net at root_x to a tap at each x of taps, all at one height
# Each node's net feeds one buffer for each half below it, and the last buffers drive the taps' nets from the
# nodes next to them, so every tap sees the same cells and the same wire length
proc build_trunk {name master root_net root_x taps y step} {
  set ::trunk_count 0
  set ::trunk_scratch {}
  set centre [expr {([lindex $taps 0] + [lindex $taps end]) / 2.0}]
  set arrived [trunk_leg $master ${name}_trunk $root_net $root_x $centre $y $step]
  set nodes [list [list $arrived $centre $taps]]
  while {[llength [lindex $nodes 0 2]] > 1} {
    set next {}
    foreach node $nodes {
      lassign $node net x group
      set half [expr {[llength $group] / 2}]
      foreach part [list [lrange $group 0 [expr {$half - 1}]] [lrange $group $half end]] {
        set target [expr {([lindex $part 0] + [lindex $part end]) / 2.0}]
        lappend next [list [trunk_leg $master ${name}_trunk $net $x $target $y $step] $target $part]
      }
    }
    set nodes $next
  }
  set tap_nets [lmap node $nodes { lindex $node 0 }]
  set inner [lmap net $::trunk_scratch { expr {$net in $tap_nets ? [continue] : $net} }]
  puts [format "trunks: %s has %d buffers to %d taps" $name $::trunk_count [llength $tap_nets]]
  return [list [lmap net $tap_nets { $net getName }] [lmap net $inner { $net getName }]]
}

# Move an input pin to another net
proc move_pin {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# Return the index of the tap nearest an instance along the strip
proc nearest_tap {inst taps} {
  lassign [$inst getLocation] x
  set x [expr {$x / 1000.0}]
  set best 0
  for {set k 1} {$k < [llength $taps]} {incr k} {
    if {abs([lindex $taps $k] - $x) < abs([lindex $taps $best] - $x)} {
      set best $k
    }
  }
  return $best
}

# Return the latest internal core_clk insertion of the lane at the slow corner, from its Liberty view
# The value is the max_clock_tree_path of the core_clk pin at a 20 ps input slew
proc lane_tree_latency {liberty} {
  set channel [open $liberty]
  set text [read $channel]
  close $channel
  set start [string first {pin("core_clk")} $text]
  set arc [string first max_clock_tree_path $text [expr {max($start, 0)}]]
  set table [string first cell_rise( $text [expr {max($arc, 0)}]]
  if {$start < 0 || $arc < 0 || $table < 0} {
    error "lane_tree_latency: no max_clock_tree_path of core_clk in $liberty"
  }
  set template [string range $text [expr {$table + 10}] [expr {[string first ) $text $table] - 1}]]
  set values [lindex [split [string range $text [string first values( $text $table] end] {"}] 1]
  set header [string first "lu_table_template($template)" $text]
  set index [lindex [split [string range $text [string first index_1( $text $header] end] {"}] 1]
  set slews [split $index ,]
  set delays [split $values ,]
  if {$header < 0 || [llength $slews] != [llength $delays] || [llength $slews] < 2} {
    error "lane_tree_latency: cannot read the table of core_clk in $liberty"
  }
  for {set i 1} {$i < [llength $slews]} {incr i} {
    if {[lindex $slews $i] >= 20.0} {
      set s0 [lindex $slews [expr {$i - 1}]]
      set s1 [lindex $slews $i]
      set d0 [lindex $delays [expr {$i - 1}]]
      set d1 [lindex $delays $i]
      return [expr {$d0 + ($d1 - $d0) * (20.0 - $s0) / ($s1 - $s0)}]
    }
  }
  error "lane_tree_latency: slews of $liberty end below 20 ps"
}

# Return the clock pins below each tap net, one list per tap, as timing pins
# The builder's trees are buffers alone, so the registers and SRAMs at their ends are the first cells that
# are not buffers
proc tap_sinks {tap_nets} {
  set owner [dict create]
  set k 0
  foreach tap $tap_nets {
    foreach net [buffer_tree_nets [[ord::get_db_block] findNet $tap]] {
      foreach inst [net_loads $net] {
        if {![string match BUF* [[$inst getMaster] getName]]} {
          dict set owner [string map {\\ {}} [$inst getName]] $k
        }
      }
    }
    incr k
  }
  set groups [lrepeat [llength $tap_nets] {}]
  set pins [concat [all_registers -clock core_clk -edge_triggered -clock_pins] \
    [get_pins {u_ram*.u_mem/wclk u_ram*.u_mem/rclk}]]
  foreach pin $pins {
    set name [string map {\\ {}} [get_full_name $pin]]
    set inst [string range $name 0 [expr {[string last / $name] - 1}]]
    if {[dict exists $owner $inst]} {
      set k [dict get $owner $inst]
      lset groups $k [concat [lindex $groups $k] [list $pin]]
    }
  }
  return $groups
}

# Put a chain of count delay cells ahead of an input pin, from a point in um and one step apart along a line
proc insert_delays {iterm count cell start step name} {
  lassign $start x y
  lassign $step dx dy
  set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  global_route -start_incremental
  for {set i 0} {$i < $count} {incr i} {
    set buffer [insert_buffer -buffer_cell $cell -load_pins [list $pin] -location [list $x $y] \
      -buffer_name $name -net_name ${name}_net]
    set pin [get_full_name [get_pins -of_objects $buffer -filter "direction == input"]]
    set x [expr {$x + $dx}]
    set y [expr {$y + $dy}]
  }
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -$::clock_wires
}

# Return the mean over both corners of a gap that a script computes at each corner
proc corner_gap {script} {
  set gaps {}
  foreach corner {slow fast} {
    lappend gaps [apply $script $corner]
  }
  return $gaps
}

# Add delay cells ahead of a pin in rounds until a gap, recomputed after each round, is within half a cell, or
# with at_least until it is not positive at either corner. Each round's cells continue the line from start
# Return the cells added and the gaps left at the slow and fast corners
proc delay_until_closed {iterm gap_script cell unit start step name {at_least 0}} {
  set added 0
  for {set round 0} {$round < 5} {incr round} {
    set gaps [corner_gap $gap_script]
    if {$at_least} {
      set count [expr {int(ceil([tcl::mathfunc::max {*}$gaps] / $unit - 0.1))}]
    } else {
      set count [expr {int(round(([lindex $gaps 0] + [lindex $gaps 1]) / 2 / $unit))}]
    }
    if {$count <= 0} break
    set from [list [expr {[lindex $start 0] + $added * [lindex $step 0]}] \
      [expr {[lindex $start 1] + $added * [lindex $step 1]}]]
    insert_delays $iterm $count $cell $from $step $name
    incr added $count
  }
  return [concat $added [corner_gap $gap_script]]
}

# Mean arrival of a group of clock pins at a corner
proc group_mean {pins corner} {
  mean_of [pin_arrivals core_clk $corner $pins]
}

# Remove the buffers of a trunk that drive nothing, from its empty taps upwards
proc prune_trunk {nets} {
  set removed 0
  set block [ord::get_db_block]
  while 1 {
    set idle {}
    foreach inst [$block getInsts] {
      if {![regexp {_(trunk|tap)[0-9_]} [$inst getName]]} continue
      set out [[$inst findITerm Y] getNet]
      if {$out eq "NULL" || [llength [net_loads $out]] == 0} {
        lappend idle $inst
      }
    }
    if {![llength $idle]} break
    foreach inst $idle {
      set out [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      if {$out ne "NULL"} {
        odb::dbNet_destroy $out
      }
      incr removed
    }
  }
  return $removed
}

# Return the kit's wire resistance and capacitance per um of each routing layer, from its RC script
proc kit_layer_rc {script} {
  set channel [open $script]
  set text [read $channel]
  close $channel
  set resistance {}
  set capacitance {}
  foreach {-> layer r c} [regexp -all -inline -line \
    {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $text] {
    dict set resistance $layer $r
    dict set capacitance $layer $c
  }
  if {![dict exists $resistance M7]} {
    error "kit_layer_rc: no layer values in $script"
  }
  list $resistance $capacitance
}
