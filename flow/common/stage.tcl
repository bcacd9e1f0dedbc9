# Stage procedures

# Read the kit's views of one corner
proc read_kit {{role slow}} {
  global kit_tech_lef kit_cell_lefs kit_dont_use
  read_lef $kit_tech_lef
  foreach file $kit_cell_lefs {
    read_lef $file
  }
  foreach file [kit_liberty $role] {
    read_liberty $file
  }
  set_dont_use $kit_dont_use
}

# Read constraints and stop on any warning, so that a name that matches nothing fails the stage
proc read_constraints {sdc log} {
  log_begin $log
  read_sdc $sdc
  log_end
  set channel [open $log]
  set text [read $channel]
  close $channel
  if {[regexp -line {^.*(WARNING|ERROR|Warning|Error).*$} $text line]} {
    error "constraints $sdc: $line"
  }
}

# Open the database of an earlier stage with its wire values, and its constraints if one is named
proc open_stage {name {sdc ""}} {
  global results_dir reports_dir kit_rc_script
  puts "Reading [file join $results_dir $name.odb]"
  read_db [file join $results_dir $name.odb]
  if {$sdc ne ""} {
    read_constraints $sdc [file join $reports_dir $name.sdc.log]
  }
  source $kit_rc_script
}

# Write the stage's database and DEF
proc save_stage {name} {
  global results_dir
  puts "Writing [file join $results_dir $name.odb]"
  write_db [file join $results_dir $name.odb]
  write_def [file join $results_dir $name.def]
}

# Fail where a cell's supply pin has no net
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
      }
    }
  }
  if {$open} {
    error "$open supply pins are unconnected"
  }
  puts "Every supply pin is connected"
}

# Fail on any timing endpoint that no constraint reaches
proc check_constrained {log} {
  check_setup -unconstrained_endpoints -no_clock -multiple_clock -generated_clocks -loops > $log
  set channel [open $log]
  set text [string trim [read $channel]]
  close $channel
  if {$text ne ""} {
    error "check_setup: [lindex [split $text \n] 0]"
  }
  puts "Every endpoint is constrained"
}
