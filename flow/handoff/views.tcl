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

# Write the view's constraints
# The drivers come back first, so that the clock arrivals below are the block's own. The model holds the
# block's clock trees and derates, so derates stay out, as do exceptions that end inside the block. A budget
# counted from a register of the block becomes a delay at the port: an input's latest arrival takes the
# register's late clock arrival and its earliest the early one, and an output's required times the reverse.
foreach command $drivers {
  eval $command
}
set written [file join $log_dir $level.func.$corner.written.sdc]
write_sdc -digits 4 $written
set commands {}
set resolved 0
set dropped 0
foreach command [sdc_commands $written] {
  set name [lindex [split $command] 0]
  set inner [regexp {get_(pins|cells|nets|lib_cells)} [regsub {\-reference_pin \[get_pins \{[^\}]*\}\]} $command ""]]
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
    set_max_delay - set_false_path {
      if {$inner} {
        incr dropped
      } else {
        lappend commands $command
      }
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
puts "Port budgets resolved at the $corner corner: $resolved, commands left to the model: $dropped"

# Write the abstract once, with every layer in use blocked over the die
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $handoff_dir $level.lef]
  puts "Wrote [file join $handoff_dir $level.lef]"
}
