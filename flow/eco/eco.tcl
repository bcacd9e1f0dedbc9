# pjc_top release 1.3 change

set stage 6_final
set stage_input [file normalize $::env(ECO_START)]
set stage_modes [dict create func constraints/pjc_top/func.sdc scan_shift constraints/pjc_top/scan_shift.sdc]
source flow/top/load.tcl
source flow/top/clocks.tcl
source $::env(ECO_PLAN)

set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

# Note every cell's master and place, to compare at the end
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $places
}
set places_before [cell_places]

# Note the supply nets' wires, to compare at the end
proc supply_wires {} {
  set wires {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set boxes {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set shape [$via getName]
        } else {
          set shape [[$box getTechLayer] getName]
        }
        lappend boxes [list $shape [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set wires [$net getName] [lsort $boxes]
  }
  return $wires
}
set supply_before [supply_wires]

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc find_iterm {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $inst_name has no pin $pin"
  }
  return $iterm
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]
}

# Return the unused spares of one kind: output open and every input on the group's tie net
proc free_spares {kind} {
  set spares {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp "^spare_\\d+_[string tolower $kind]\$" [$inst getName]]} continue
    set free 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        set free 0
      }
      if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_low [$net getName]])} {
        set free 0
      }
    }
    if {$free} {
      lappend spares $inst
    }
  }
  return $spares
}

# Start the incremental global route ahead of any change
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental

# Create the new nets, which cells of the plan may read before their driver is connected
foreach cell $eco_cells {
  set output [lindex $cell 3]
  if {[$block findNet $output] ne "NULL"} {
    error "eco: net $output exists already"
  }
  odb::dbNet_create $block $output
}

# Take the nearest free spare to the cells that the plan names for each new cell, and connect it
# Its inputs leave the group's tie net, except those that the plan ties low. The distance to the registers that
# the cell serves is printed with it
set touched {}
set taken {}
set new_cells {}
foreach cell $eco_cells {
  lassign $cell name master pins output near source
  set points [lmap inst_name $near { centre [$block findInst $inst_name] }]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]

  # Put a new cell where the plan says, to be legalized with every other cell held
  if {$source eq "new"} {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] eco_gate_$name]
    $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
    $inst setPlacementStatus PLACED
    lappend new_cells $inst
    set output_net [find_net $output]
    [$inst findITerm Y] connect $output_net
    lappend touched $output_net
    foreach {pin net_name} $pins {
      set net [find_net $net_name]
      [$inst findITerm $pin] connect $net
      lappend touched $net
    }
    puts [format "eco: %-13s new %-20s near (%.1f, %.1f) um" $name $master $x $y]
    continue
  }

  set kind [lindex [split $master x] 0]x1
  set best ""
  set best_distance 1e9
  foreach spare [free_spares $kind] {
    lassign [centre $spare] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$distance < $best_distance} {
      set best $spare
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no free spare $kind for $name"
  }
  lassign [centre $best] spare_x spare_y
  set registers [dict get $eco_serves $name]
  set distances [lmap register $registers {
    lassign [centre [$block findInst $register]] register_x register_y
    expr {abs($register_x - $spare_x) + abs($register_y - $spare_y)}
  }]
  set nearest [tcl::mathfunc::min {*}$distances]
  set farthest [tcl::mathfunc::max {*}$distances]
  puts [format "eco: %-13s on %-18s at (%.1f, %.1f) um, %.1f um from its place; %d registers %.1f to %.1f um away" \
    $name [$best getName] $spare_x $spare_y $best_distance [llength $registers] $nearest $farthest]
  lappend taken [list $name [$best getName] $spare_x $spare_y $best_distance [llength $registers] $nearest $farthest]

  # Lift the spare's dont_touch while it is connected, and set it again after
  $best setDoNotTouch 0
  set output_net [find_net $output]
  [$best findITerm Y] connect $output_net
  lappend touched $output_net
  foreach {pin net_name} $pins {
    if {$net_name eq "1'b0"} continue
    set iterm [$best findITerm $pin]
    lappend touched [$iterm getNet]
    $iterm disconnect
    set net [find_net $net_name]
    $iterm connect $net
    lappend touched $net
  }
  $best setDoNotTouch 1
}

# Move the loads that the plan names to the new nets
foreach move $eco_moves {
  lassign $move inst_name pin net_name
  set iterm [find_iterm $inst_name $pin]
  lappend touched [$iterm getNet]
  $iterm disconnect
  set net [find_net $net_name]
  $iterm connect $net
  lappend touched $net
}

# Legalize the new cells in the rows' free sites, with every other cell held, and fill the rows again
set fill_cells [concat {*}[lmap flavor {R L SL} { list FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor }]]
if {[llength $new_cells]} {
  remove_fillers
  set held {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] < 0} {
      dict set held [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name status} $held {
    [$block findInst $name] setPlacementStatus $status
  }
  foreach inst $new_cells {
    lassign [centre $inst] new_x new_y
    set registers [dict get $eco_serves [string range [$inst getName] 9 end]]
    set distances [lmap register $registers {
      lassign [centre [$block findInst $register]] register_x register_y
      expr {abs($register_x - $new_x) + abs($register_y - $new_y)}
    }]
    puts [format "eco: %-22s placed at (%.1f, %.1f) um; %d registers %.1f to %.1f um away" [$inst getName] \
      $new_x $new_y [llength $registers] [tcl::mathfunc::min {*}$distances] [tcl::mathfunc::max {*}$distances]]
  }
  filler_placement $fill_cells
  global_connect
}

# Route the touched nets again from scratch
set rerouted {}
foreach net $touched {
  dict set rerouted [$net getName] $net
}
foreach net [dict values $rerouted] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $rerouted] nets to route again: [lsort [dict keys $rerouted]]"
global_route -end_incremental -congestion_report_file [file join $reports_dir eco.congestion.rpt]
route_detail M2 M7 [file join $reports_dir eco.drc.rpt]

# Show that no cell was moved, removed or resized, and count the new cells and the fill that made room
set places_after [cell_places]
set changed 0
set added 0
set fill_changed 0
foreach name [lsort -unique [concat [dict keys $places_before] [dict keys $places_after]]] {
  if {[dict exists $places_before $name] && [dict exists $places_after $name] && \
      [dict get $places_before $name] eq [dict get $places_after $name]} continue
  if {[string match FILLER* $name]} {
    incr fill_changed
  } elseif {![dict exists $places_before $name] && [string match eco_* $name]} {
    incr added
  } else {
    puts "eco: cell $name changed"
    incr changed
  }
}
if {$changed} {
  error "eco: $changed cells were removed, moved or resized"
}
puts "eco: [dict size $places_after] cells, $added added, $fill_changed fill cells changed, none moved, removed or resized"

# Show that the supply nets' wires are as they were
set supply_after [supply_wires]
if {$supply_after ne $supply_before} {
  error "eco: the supply nets' wires changed"
}
puts "eco: [tcl::mathop::+ {*}[lmap {net boxes} $supply_after { llength $boxes }]] supply wire shapes unchanged"

# Write the spares taken
set channel [open [file join $reports_dir eco.spares.tsv] w]
puts $channel "cell\tspare\tx_um\ty_um\tfrom_place_um\tregisters\tnearest_um\tfarthest_um"
foreach row $taken {
  puts $channel [join [lmap value $row { expr {[string is double $value] ? [format %.1f $value] : $value} }] \t]
}
close $channel

# Save before extraction, which drops the router's patches
check_placement -verbose
check_supplies
save_stage $stage

# Write the netlist for sign-off, flat timing and power, without taps and fill
write_verilog -remove_cells [concat $kit_tap_cell $fill_cells] [file join $results_dir $stage.v]

# Report timing and the trees on extracted wires
check_antennas -report_file [file join $reports_dir $stage.antenna.rpt]
extract_stage $stage
report_top_clocks [file join $reports_dir $stage.tree.txt] {func_slow func_fast}
set stage_overflow 0
set stage_violations 0
set wire_source extracted
source flow/top/reports.tcl
