# Timing views and abstract of the top

source flow/handoff/load.tcl

set level pjc_top
set corner $::env(CORNER)

# Load one corner alone, because a session with several gives every view the slow clock-to-output
read_level_lefs $level
foreach file [level_liberty $level $corner] {
  read_liberty $file
}
open_final $level

# Take the port drivers out of the functional constraints
# The model would count the clock port's driver into every arc.
set channel [open constraints/$level/func.sdc]
set text [read $channel]
close $channel
set drivers {}
set kept {}
foreach line [split $text \n] {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    lappend drivers [string trim $line]
  } else {
    lappend kept $line
  }
}
if {![llength $drivers]} {
  error "constraints/$level/func.sdc sets no port driver"
}
set view_sdc [file join $log_dir $level.func.$corner.view.sdc]
set channel [open $view_sdc w]
puts $channel [join $kept \n]
close $channel
read_constraints_on_tree $view_sdc [file join $log_dir $level.func.$corner.read.log]

# Write the timing view
write_timing_model -library_name ${level}_$corner -cell_name $level [file join $handoff_dir ${level}_$corner.lib]
puts "Wrote [file join $handoff_dir ${level}_$corner.lib]"

# Return the early and late arrival of a clock's rising edge at a pin
proc rise_arrival {clock pin} {
  with_output_to_variable text [list report_arrival -digits 4 [get_pins $pin]]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising $clock arrives at $pin"
  }
  list $early $late
}

# Return the delay from a lane's clock pin to its latest register, as the lane's view gives it at the pin's slew
proc lane_tree_delay {pin} {
  global lane_views corner
  set name [get_name [get_property $pin liberty_port]]
  set channel [open [file join $lane_views pjc_lane_$corner.lib]]
  set text [read $channel]
  close $channel

  # Find the pin's group and its latest tree delay on a rising clock
  set start [string first "pin(\"$name\")" $text]
  set ends [lmap group {pin bus} { string first "\n    $group\(" $text [expr {$start + 1}] }]
  set end [tcl::mathfunc::min {*}[lmap at $ends { expr {$at < 0 ? [string length $text] : $at} }]]
  if {$start < 0 || ![regexp {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} \
    [string range $text $start $end] -> template values]} {
    error "the lane's view gives no clock tree delay at $name"
  }
  set pattern {lu_table_template\(%s\)\s*\{\s*variable_1 : input_net_transition;\s*index_1\("([^"]*)"\)}
  set pattern [format $pattern $template]
  if {![regexp $pattern $text -> index]} {
    error "the lane's view has no slew index for $template"
  }
  set slews [split $index ,]
  set delays [split $values ,]

  # Interpolate at the pin's slew, and hold the last value beyond the table
  set slew [get_property $pin slew_max_rise]
  set last [expr {[llength $slews] - 1}]
  if {$slew >= [lindex $slews $last]} {
    return [lindex $delays $last]
  }
  for {set i 1} {$i < $last && $slew > [lindex $slews $i]} {incr i} {}
  set low [lindex $slews $i-1]
  set share [expr {($slew - $low) / ([lindex $slews $i] - $low)}]
  expr {[lindex $delays $i-1] + $share * ([lindex $delays $i] - [lindex $delays $i-1])}
}

# Return the clock insertion at the registers that a port releases, the largest of each clock
# A register's insertion is the early arrival at its clock pin, the one that the model subtracts in its checks.
# Inside a lane the lane's latest clock tree delay is added to the arrival at its pin, because the lane's view
# gives no earlier bound that holds for its reset synchronizers.
proc release_insertions {port} {
  set found {}
  foreach end [get_fanout -from [get_ports $port] -endpoints_only -flat] {
    set instance [get_cells -of_objects $end]
    with_output_to_variable text [list report_edges -to $end]
    foreach {-> related} [regexp -all -inline -line {^(\S+) -> \S+ (?:setup|recovery)$} $text] {
      foreach pin [get_pins -of_objects $instance] {
        if {[get_name $pin] ne $related} continue
        foreach clock [get_property $pin clocks] {
          set clock [get_name $clock]
          set insertion [lindex [rise_arrival $clock [get_full_name $pin]] 0]
          if {[get_property $instance ref_name] eq "pjc_lane"} {
            set insertion [expr {$insertion + [lane_tree_delay $pin]}]
          }
          if {![dict exists $found $clock] || $insertion > [dict get $found $clock]} {
            dict set found $clock $insertion
          }
        }
      }
    }
  }
  if {![dict size $found]} {
    error "$port releases no register of a clock"
  }
  return $found
}

# Write the view's constraints
# The drivers come back first, so that the clock arrivals below are the block's own. The model holds the
# block's clock trees and derates, so derates stay out, as do exceptions that end inside the block. A budget
# counted from a register of the block becomes a delay at the port: an input's latest arrival takes the
# register's late clock arrival and its earliest the early one, and an output's required times the reverse.
# A reset bound that ignores clock latency is split by clock and loses that clock's insertion at the block's
# synchronizers, because the model checks the reset pin against the clock pin with that insertion taken off.
foreach command $drivers {
  eval $command
}
set written [file join $log_dir $level.func.$corner.written.sdc]
write_sdc -digits 4 $written
set commands {}
set resolved 0
set dropped 0
set restated 0
foreach command [sdc_commands $written] {
  set name [lindex [split $command] 0]
  set inner [regexp {get_(pins|cells|nets|lib_cells)} [regsub {\-reference_pin \[get_pins \{[^\}]*\}\]} $command ""]]
  if {$name in {set_max_delay set_min_delay set_false_path set_multicycle_path} && $inner} {
    puts "Left out of the view: [string range $command 0 119]"
    incr dropped
    continue
  }
  if {[regexp {^set_max_delay -ignore_clock_latency -from (\[.*\]) ([-0-9.]+)$} $command -> from bound]} {
    if {[regexp {\-to |\-through } $from]} {
      error "$written: no rule for $command"
    }
    foreach {-> port} [regexp -all -inline {get_ports \{([^\}]*)\}} $from] {
      dict for {clock insertion} [release_insertions $port] {
        set limit [expr {$bound - $insertion}]
        if {$limit <= 0} {
          error "$port: the insertion of $clock, $insertion ps, exceeds the bound of $bound ps"
        }
        set command "set_max_delay -ignore_clock_latency -from \[get_ports {%s}\] -to \[get_clocks {%s}\] %.4f"
        lappend commands [format $command $port $clock $limit]
        puts [format "Release bound of %s at %s: %.1f ps less %.1f ps insertion, %.1f ps" $port $clock $bound \
          $insertion $limit]
        incr restated
      }
    }
    continue
  }
  switch -- $name {
    current_design - set_timing_derate {
      incr dropped
    }
    set_driving_cell {
      lappend commands [regsub {^(set_driving_cell) -library \S+} $command {\1}]
    }
    create_clock - set_clock_uncertainty - set_propagated_clock - set_case_analysis - set_load {
      if {$inner} {
        error "$written: $command names an object inside the block"
      }
      lappend commands $command
    }
    set_false_path {
      lappend commands $command
    }
    set_input_delay - set_output_delay {
      if {$inner} {
        error "$written: $command names an object inside the block"
      }
      if {[regexp {^(\S+) ([-0-9.]+) (.*)-reference_pin \[get_pins \{([^\}]*)\}\] (.*)$} $command -> \
        name value before pin after]} {
        if {![regexp {\-clock \[get_clocks \{([^\}]*)\}\]} $command -> clock]} {
          error "$written: $command names no clock"
        }
        if {[string match "* -min *" $command]} {
          set side min
        } elseif {[string match "* -max *" $command]} {
          set side max
        } else {
          error "$written: $command gives one budget for both sides"
        }
        lassign [rise_arrival $clock $pin] early late
        if {$name eq "set_input_delay"} {
          set value [expr {$value + ($side eq "max" ? $late : $early)}]
        } else {
          set value [expr {$value - ($side eq "max" ? $early : $late)}]
        }
        set command [format "%s %.4f %s%s" $name $value $before $after]
        incr resolved
      }
      lappend commands $command
    }
    default {
      error "$written: no rule for $name in a view's constraints"
    }
  }
}
write_handoff_sdc [file join $handoff_dir ${level}_$corner.sdc] \
  "$level functional mode at the $corner corner, for the timing view ${level}_$corner" $commands
puts "Port budgets resolved at the $corner corner: $resolved, release bounds restated by clock: $restated,\
  commands left to the model: $dropped"

# Write the abstract once, with every layer in use blocked over the die
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $handoff_dir $level.lef]
  puts "Wrote [file join $handoff_dir $level.lef]"
}
