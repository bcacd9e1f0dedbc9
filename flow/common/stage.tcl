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
proc read_constraints {sdc log {mode ""}} {
  log_begin $log
  if {$mode eq ""} {
    read_sdc $sdc
  } else {
    read_sdc -mode $mode $sdc
  }
  log_end
  set channel [open $log]
  set text [read $channel]
  close $channel
  # A fast-corner Liberty arc that its cell lacks (STA-1122) is reported at the first timing update, which
  # reading constraints can start, and a mode with two scenes (STA-1556) is told once per mode, so neither
  # is a fault of the constraints.
  foreach line [split $text \n] {
    if {[regexp {WARNING|ERROR|Warning|Error} $line] && ![regexp {STA-1122|STA-1556} $line]} {
      error "constraints $sdc: $line"
    }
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

# Fail on any timing endpoint that no constraint reaches, and on any other finding of the timer's check,
# in every mode
# An end that only a set_max_delay bounds is constrained, as sign-off counts it: a block's view has no check on
# the falling edge of an asynchronous reset, so such a pin is listed as open although its bound holds.
# An input port that drives nothing is listed as an end too. It has no path to time, so it is only reported
# here, and the sign-off structure check judges it as an unread input.
proc check_constrained {log} {
  set block [ord::get_db_block]
  set failures {}
  set bounded_ends 0
  set channel [open $log w]
  set modes [lmap mode [get_modes] { get_name $mode }]
  foreach mode $modes {
    set_mode $mode
    with_output_to_variable text {
      check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -generated_clocks -loops
    }
    puts $channel "mode $mode"
    puts $channel $text
    set heading ""
    set unread {}
    foreach line [split [string trim $text] \n] {
      if {[regexp {^Warning: (.*)$} $line -> heading]} {
        if {![string match "*unconstrained endpoint*" $heading] && ![string match "*unclocked register*" $heading]} {
          lappend failures "$heading in mode $mode"
        }
        continue
      }
      set name [string trim $line]
      if {$name eq ""} continue
      # Spare flops have their clock tied low by their group's tie cell
      if {[string match "*unclocked register*" $heading] && [regexp {^spare_\d+_dff[^/]*/CLK$} $name]} continue
      if {![string match "*unconstrained endpoint*" $heading]} {
        lappend failures "$name in mode $mode"
        continue
      }
      set bterm [$block findBTerm $name]
      if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && ![llength [[$bterm getNet] getITerms]]} {
        lappend unread $name
        continue
      }
      set end [get_pins -quiet $name]
      if {$end eq ""} {
        set end [get_ports -quiet $name]
      }
      set bounded 0
      foreach side {max_rise max_fall} {
        foreach path_end [find_timing_paths -to $end -path_delay $side] {
          set bounded [expr {$bounded || [$path_end is_path_delay]}]
        }
      }
      if {$bounded} {
        incr bounded_ends
      } else {
        lappend failures "unconstrained end $name in mode $mode"
      }
    }
    if {[llength $unread]} {
      puts "Mode $mode: [llength $unread] input ports drive nothing: [join $unread {, }]"
    }
  }
  close $channel
  set_mode [lindex $modes 0]
  if {[llength $failures]} {
    error "check_setup: [llength $failures] findings, such as [lindex $failures 0], listed in $log"
  }
  puts "Every endpoint is constrained, $bounded_ends of them by set_max_delay alone"
}

# Read the kit's views of the slow and fast corners into one session, for the clock tree
proc read_kit_corners {} {
  global kit_tech_lef kit_cell_lefs kit_dont_use
  read_lef $kit_tech_lef
  foreach file $kit_cell_lefs {
    read_lef $file
  }
  define_corners slow fast
  foreach role {slow fast} {
    foreach file [kit_liberty $role] {
      read_liberty -corner $role $file
    }
  }
  set_dont_use $kit_dont_use
}

# Read the kit's views of the slow and fast corners, which open_stage_on_tree makes into scenes
proc read_kit_scenes {} {
  global kit_tech_lef kit_cell_lefs kit_dont_use
  read_lef $kit_tech_lef
  foreach file $kit_cell_lefs {
    read_lef $file
  }
  foreach role {slow fast} {
    foreach file [kit_liberty $role] {
      read_liberty $file
    }
  }
  set_dont_use $kit_dont_use
}

# Open a stage behind the clock tree and time it in every mode at both corners
# Setup is met at the slow corner and hold at both. The scenes are made before the constraints are read,
# so that the port budgets count from each mode's own mean clock arrival.
proc open_stage_on_tree {name modes} {
  global results_dir reports_dir kit_rc_script
  puts "Reading [file join $results_dir $name.odb]"
  read_db [file join $results_dir $name.odb]
  set slow [lmap library [get_libs *_SS_*] { get_name $library }]
  set fast [lmap library [get_libs *_FF_*] { get_name $library }]
  dict for {mode sdc} $modes {
    set_mode $mode
    define_scene ${mode}_slow -mode $mode -liberty $slow
    define_scene ${mode}_fast -mode $mode -liberty $fast
  }
  set ::clock_tree_built 1
  dict for {mode sdc} $modes {
    read_constraints $sdc [file join $reports_dir $name.$mode.sdc.log] $mode
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode [lindex [dict keys $modes] 0]
  source $kit_rc_script
}

# Read the constraints again once the clock tree stands, so that port budgets count from its mean arrival
proc read_constraints_on_tree {sdc log} {
  set ::clock_tree_built 1
  read_constraints $sdc $log
  set_propagated_clock [all_clocks]
}

# Return {pin arrival} of the rising clock at each register clock pin of one clock at one corner,
# midway between early and late, as the port budgets count it
proc clock_pin_arrivals {clock corner {pins {}}} {
  if {![llength $pins]} {
    set pins [all_registers -rise_clock $clock -edge_triggered -clock_pins]
  }
  set head "($clock ^) r "
  set found {}
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      dict set found [get_full_name $pin] [expr {($early + $late) / 2}]
    }
  }
  return $found
}

# Report the latency and spread of each clock's register pins at each corner, and of a named group of them
proc report_clock_tree {file groups scenes} {
  set channel [open $file w]
  puts $channel [format "%-10s %-10s %-28s %7s %7s %7s %7s %7s" clock corner group pins min mean max spread]
  foreach clock [lmap clock [all_clocks] { get_name $clock }] {
    foreach corner $scenes {
      set rows [list all [clock_pin_arrivals $clock $corner]]
      dict for {name pins} $groups {
        lappend rows $name [clock_pin_arrivals $clock $corner $pins]
      }
      foreach {name found} $rows {
        if {![dict size $found]} continue
        set times [lsort -real [dict values $found]]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set line [format "%-10s %-10s %-28s %7d %7.1f %7.1f %7.1f %7.1f" $clock $corner $name [llength $times] \
          [lindex $times 0] $mean [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]
        puts $channel $line
        puts $line
      }
    }
  }
  close $channel
}

# Write the stage's row of the run table: slack of both corners, cell count and cell area without taps and fill
proc report_stage {name} {
  global reports_dir
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set cells 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match FILLER* [$master getName]]} {
      continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
  }
  set row [format "stage %s cells %d area %.1f" $name $cells $area]
  foreach scene [lmap scene [sta::scenes] { $scene name }] {
    append row [format " | %s setup %.1f tns %.1f hold %.1f tns %.1f" $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
  set channel [open [file join $reports_dir $name.summary.txt] w]
  puts $channel $row
  close $channel
  puts $row
}

# Extract the routed wires into the stage's SPEF and time with them
proc extract_stage {name} {
  global results_dir kit_rcx_rules
  if {![info exists ::extraction_corner]} {
    define_process_corner -ext_model_index 0 X
    set ::extraction_corner X
  }
  extract_parasitics -ext_model_file $kit_rcx_rules
  set spef [file join $results_dir $name.spef]
  write_spef $spef
  read_spef $spef
}

# Route in detail between two layers and fail on any violation that the router leaves
proc route_detail {bottom top drc_report args} {
  detailed_route -output_drc $drc_report -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1 {*}$args
  set channel [open $drc_report]
  set violations [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  puts "Router violations: $violations"
  if {$violations} {
    error "$violations router violations, listed in $drc_report"
  }
}

# Put a buffer of the given cell between a port and the cells on its net, placed at the pin
# The port keeps its net, whose name a netlist gives the port, and the cells move to a new net behind the
# buffer. A new net on the port side would leave an inner net under the port's name, which a netlist
# reader takes for the port.
proc buffer_port {name cell} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set label [regsub -all {[][]} $name _]
  set inner [odb::dbNet_create $block port_net_$label]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] port_buffer_$label]
  if {[$bterm getIoType] eq "OUTPUT"} {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  } else {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Return the ports whose net meets anything but one buffer or inverter, except the named ones
proc bare_ports {skip} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $skip} continue
    set bare 0
    foreach iterm [$net getITerms] {
      if {![regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]] || [llength [$net getITerms]] > 1} {
        set bare 1
      }
    }
    if {$bare} {
      lappend found [$bterm getName]
    }
  }
  return $found
}
