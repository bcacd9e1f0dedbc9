# pjc_top placement

set stage place
set stage_input floorplan
source flow/top/load.tcl
source flow/common/scan.tcl
source flow/common/spares.tcl

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

# Swap the top's flops for scan flops
# The reset synchronizers' flops have an asynchronous reset and no scan twin, so they stay out of the chains
swap_scan_flops {} scan_en
global_connect
check_supplies

# Keep a unit's registers in a box of the strip; its logic follows them by wire length
proc keep_in_region {name pattern box} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}$box
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      $group addInst $inst
      incr count
    }
  }
  puts "place: $count registers of $name kept in their region"
}

# Lay out the strip as the plan has it
# The register file goes to the west end, next to the AXI4-Lite pins, east of the wrap registers (below) and
# clear of lane 0's equalizer ports, which cross the strip on M5 from 34 um on. The deskew controller, the enable
# sequencer and the delay-matching control each drive all eight lanes or SRAMs, so they go to the centre, with
# the estimator round them; left alone they follow their settings to the register file
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set strip_bottom 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set strip_bottom [expr {max($strip_bottom, [[$inst getBBox] yMax])}]
  }
}
set unit_width [expr {round(30.0 * $units)}]
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set lane0_west [[[$block findInst u_lane0] getBBox] xMin]
set register_width [expr {round(20.0 * $units)}]
keep_in_region register_file {^u_regfile\.} \
  [list $lane0_west $strip_bottom [expr {$lane0_west + $register_width}] [$core yMax]]
keep_in_region control {^u_(deskew|sequencer|dm_ctrl)\.} \
  [list [expr {$centre - $unit_width / 2}] $strip_bottom [expr {$centre + $unit_width / 2}] [$core yMax]]

# Space out the wrap registers of lane 0
# SRAM 7's read data reach lane 0 through two registers, in three hops across the die. Left to the placer, the
# second register stood far from lane 0 and its hop missed by 57 ps on the routed wires. So the first is kept
# halfway along the strip and the second at the west end, over channel 0, where its outputs turn south to lane
# 0's west pins. Kept east of the register file instead, at 31 to 51 um, the second register's outputs ran back
# west along the strip on M6 beside its inputs, across lane 0's equalizer ports, and a 13 um strip overflowed
# there
set wrap_width [expr {round(20.0 * $units)}]
keep_in_region wrap_stage {^west_wrap_stage\\?\[} \
  [list [expr {$centre - $unit_width / 2 - $wrap_width}] $strip_bottom [expr {$centre - $unit_width / 2}] [$core yMax]]
keep_in_region wrap {^west_wrap\\?\[} [list [$core xMin] $strip_bottom $lane0_west [$core yMax]]

# Route the wrap paths and the lanes' chain inputs high
# Lane 7's east samples come from SRAM 0 at the far west, and lane 0's west samples from SRAM 7 through two
# registers, each in one cycle across the die. The lanes' chain inputs all enter on the west edge and are timed in
# functional mode too, within the 30% budgets at both levels. Give those nets M6 and M7, whose lower resistance
# needs fewer repeaters
set high_nets {}
# Only the data nets of the wrap flops, since their scan enables share the scan_en tree; the nets that leave
# an SRAM's pins or reach lane 0's west pins follow below
foreach pin [get_pins -of_objects [get_cells {west_wrap\[*}] -filter "name == D || name == QN"] {
  lappend high_nets [get_nets -of_objects $pin]
}
foreach pin [get_pins {u_lane*/scan_in[*]}] {
  lappend high_nets [get_nets -of_objects $pin]
}
set high_nets [lsort -unique $high_nets]
stage_hook keep_layers M6-M7 $high_nets
puts "place: [llength $high_nets] wrap and lane chain input nets kept to M6 and M7"

# The wrap buses also take M5 for their vertical stretches: lane 7's east inputs in the 2 um east margin,
# where M7 alone holds too few tracks beside its strap, and SRAM 0's and SRAM 7's read data for their turn out
# of the pin gaps, over their SRAMs. Along the strip they still run on M6
set wrap_bus_nets {}
foreach pin [concat [get_pins {u_lane7/nb_east_in* u_lane0/nb_west_in*}] \
  [get_pins -of_objects [get_cells {west_wrap_stage*}] -filter "name == D"]] {
  lappend wrap_bus_nets [get_nets -of_objects $pin]
}
set wrap_bus_nets [lsort -unique $wrap_bus_nets]
stage_hook keep_layers M5-M7 $wrap_bus_nets
puts "place: [llength $wrap_bus_nets] nets of the wrap buses kept to M5 to M7"

# Keep the lanes' write data nets to the SRAMs as single wires
# The pin gaps have no rows, so a hold buffer on one of them stands above or below the SRAM and its net runs
# there and back in the gap, on tracks that the gap does not have. The SRAM trunk's lead keeps their hold
set write_nets {}
foreach pin [get_pins {u_ram*.u_mem/wdata_in*}] {
  lappend write_nets [get_nets -of_objects $pin]
}
set_dont_touch $write_nets
puts "place: [llength $write_nets] SRAM write data nets kept from the repairs"

# Place for timing and routability
# The top's cells fill about a fifth of the strip. A density near the plan's 52% keeps each unit together and
# leaves the rest of the strip to the nets that cross it
set place_density 0.55
global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement

# Tie each SRAM's mask pins to one tie cell of its own, above the SRAM
# The pin gap has no rows, so the tie stands in the channel's first row over the SRAM, and its one net runs
# down the gap to the 64 pins. The tie and its net are kept from the repairs, which would give every pin a
# tie of its own
set tie_master [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_R]
set mask_ties 0
foreach ram [$block getInsts] {
  if {[[$ram getMaster] getName] ne "fakeregfile_128x64"} continue
  regexp {^u_ram(\d+)\W} [$ram getName] -> k
  set net [odb::dbNet_create $block u_ram${k}_mask_high]
  foreach iterm [$ram getITerms] {
    if {[regexp {^wmask_in\[} [[$iterm getMTerm] getName]]} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  set tie [odb::dbInst_create $block $tie_master u_ram${k}_mask_tie]
  [$tie findITerm H] connect $net
  set box [$ram getBBox]
  $tie setLocation [expr {[$box xMax] - [$tie_master getWidth]}] [expr {[$box yMax] + round(0.54 * $units)}]
  $tie setPlacementStatus PLACED
  set_dont_touch [get_cells u_ram${k}_mask_tie]
  set_dont_touch [get_nets u_ram${k}_mask_high]
  incr mask_ties
}
global_connect
puts "place: $mask_ties SRAM mask ties, one over each SRAM"

# Spread the spare groups over the strip and the channels
# Nine groups stand along the strip, about 45 um apart and clear of the units' boxes, and one in the lower
# part of each channel, halfway between the margin and the SRAM
set spare_locations {}
set strip_y [expr {double([$core yMax] + $strip_bottom) / 2 / $units}]
foreach x {60 105 150 180 270 315 360 405 445} {
  lappend spare_locations [list [expr {double([$core xMin]) / $units + $x}] $strip_y]
}
set west [$core xMin]
for {set k 0} {$k < 8} {incr k} {
  set lane_box [[$block findInst u_lane$k] getBBox]
  set x [expr {double($west + [$lane_box xMin]) / 2 / $units}]
  set y [expr {double([$lane_box yMin]) / $units + 24.0}]
  lappend spare_locations [list $x $y]
  set west [$lane_box xMax]
}
place_spare_groups $spare_locations

# Stitch the top's chains by location
# scan_in[32] and [33] take the core tree's flops, west half and east half, and scan_in[34] the axi_clk tree's
set scan_band 2.16
stitch_chains core_clk {scan_in[32] scan_in[33]} {scan_out[32] scan_out[33]} $scan_band
stitch_chains axi_clk {scan_in[34]} {scan_out[34]} $scan_band

# Gate each chain end with scan_mode
# scan_out must stay low in functional mode, so an AND gate stands between each chain's last flop and its port.
# A lane's stitched chain drives its scan_out pin in both modes, so its gate stands at the port. That also keeps
# the far lanes' chain wires, which cross the die, out of the functional mode's timing. The chain end moves to a
# net of its own, so that the port's net, which the netlist names after the port, has the gate as its one driver
proc gate_scan_output {port_name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  set port_net [$port getNet]
  set index [string map {"scan_out\[" "" "\]" ""} $port_name]
  set chain_end [odb::dbNet_create $block scan_chain_end_$index]
  set driver NULL
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
    $iterm disconnect
    $iterm connect $chain_end
  }
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_R] scan_out_gate_$index]
  [$gate findITerm A] connect $chain_end
  [$gate findITerm B] connect [[$block findBTerm scan_mode] getNet]
  [$gate findITerm Y] connect $port_net
  if {$driver ne "NULL" && ![[$driver getMaster] isBlock]} {
    $gate setLocation {*}[$driver getLocation]
  } else {
    set box [[lindex [$port getBPins] 0] getBBox]
    set core [$block getCoreArea]
    $gate setLocation [$core xMin] [expr {max([$core yMin], [$box yMin])}]
  }
  $gate setPlacementStatus PLACED
}
for {set index 0} {$index < 35} {incr index} {
  gate_scan_output scan_out\[$index\]
}
global_connect

# Check the constraints now that every SI pin is driven
source flow/top/constrained.tcl

# Buffer the ports, then repair slew, load and long nets, the scan enable among them
# The chain outputs are constant in functional mode, so the port buffering passes them by and they get one here.
# The clock ports get theirs with the trees
buffer_ports
set clock_ports {core_clk axi_clk scan_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 rx_clk4 rx_clk5 rx_clk6 rx_clk7}
foreach port [bare_ports [concat $clock_ports {scan_en scan_mode}]] {
  buffer_port $port BUFx4_ASAP7_75t_R
}
global_connect
repair_design
detailed_placement

# Repair setup ahead of the clock tree
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose
check_supplies

save_stage place
source flow/top/reports.tcl
