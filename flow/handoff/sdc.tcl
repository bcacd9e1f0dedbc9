# Stand-alone constraints of a level

source flow/handoff/load.tcl

set level $::env(LEVEL)
set corners {slow typ fast}
set modes [dict create func constraints/$level/func.sdc scan_shift constraints/$level/scan_shift.sdc]

# Read every corner's views and the final layout
read_level_lefs $level
set libraries {}
foreach corner $corners {
  foreach file [level_liberty $level $corner] {
    if {$file ni $libraries} {
      lappend libraries $file
    }
  }
}
foreach file $libraries {
  read_liberty $file
}
open_final $level

# Make a scene of each mode at each corner
dict for {mode sdc} $modes {
  set_mode $mode
  foreach corner $corners {
    define_scene ${mode}_$corner -mode $mode -liberty [level_libraries $level $corner]
  }
}

# Read each mode on the built trees, so that every port budget is resolved to a register of this layout
# that lies nearest the mean clock arrival at all three corners
set ::clock_tree_built 1
dict for {mode sdc} $modes {
  read_constraints $sdc [file join $log_dir $level.$mode.read.log] $mode
  set_mode $mode
  set_propagated_clock [all_clocks]
}

# Write each mode with its values resolved
# The driver is named without its library, so that a session of any corner finds the cell.
dict for {mode sdc} $modes {
  set written [file join $log_dir $level.$mode.written.sdc]
  write_sdc -mode $mode -digits 4 $written
  set commands {}
  foreach command [sdc_commands $written] {
    lappend commands [regsub {^(set_driving_cell) -library \S+} $command {\1}]
  }
  write_handoff_sdc [file join $handoff_dir $level.$mode.sdc] \
    "$level $mode mode, with the port budgets resolved on the final layout" $commands
}
