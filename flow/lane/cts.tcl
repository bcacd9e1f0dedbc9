# Lane clock tree

source flow/common/asap7.tcl
source flow/common/stage.tcl
source flow/lane/settings.tcl
source flow/lane/reports.tcl

read_kit_corners
open_stage 3_3_place $func_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

# Return the instances on a net, except the one that drives it, each once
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

# Move an instance to a point given in um, to be legalized later
proc move_to {inst x y} {
  global units
  $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $inst setPlacementStatus PLACED
}

# Find the clock roots
# The rx_clk port feeds only the scan mux, and the mux feeds the receive gate and the ungated receive flops.
set rx_mux [net_loads [[$block findBTerm rx_clk] getNet]]
if {[llength $rx_mux] != 1} {
  error "rx_clk drives [llength $rx_mux] cells, where the scan mux alone was expected"
}
set rx_mux [lindex $rx_mux 0]
set rx_root_net [output_net $rx_mux]
set rx_gate [$block findInst $rx_gate_name]
set core_gate [$block findInst $core_gate_name]
set rx_ungated {}
foreach inst [net_loads $rx_root_net] {
  if {$inst ne $rx_gate} {
    lappend rx_ungated $inst
  }
}
puts "Receive root: mux [$rx_mux getName], gate [$rx_gate getName], [llength $rx_ungated] ungated flops"

# Put the receive mux, gate and ungated flops just above the rx_clk pin
# The mux and gate then start the receive tree at the south edge, where the capture flops are, and rx_clk
# does not climb to the middle of the lane and back.
set pin_box [[lindex [[$block findBTerm rx_clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $units}]
set root_y [expr {$core_margin_y + $root_row_offset}]
move_to $rx_mux [expr {$pin_x - 0.5}] $root_y
move_to $rx_gate [expr {$pin_x + 1.0}] $root_y
set column 0
foreach inst $rx_ungated {
  move_to $inst [expr {$pin_x - 4.0 + 2.0 * ($column % 5)}] [expr {$root_y + $kit_row_height * (1 + $column / 5)}]
  incr column
}

# Put the core gate at the centre of its flops
set sum_x 0.0
set sum_y 0.0
set sinks [net_loads [output_net $core_gate]]
foreach inst $sinks {
  lassign [$inst getLocation] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
move_to $core_gate [expr {$sum_x / [llength $sinks] / $units}] [expr {$sum_y / [llength $sinks] / $units}]
puts [format "Core gate at %.1f %.1f um, centre of %d flops" \
  {*}[lmap value [$core_gate getLocation] { expr {double($value) / $units} }] [llength $sinks]]
detailed_placement

# Price clock wires as M5, where the trunks run
set_wire_rc -clock -layer M5

# Build the trees
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter

# Take out the buffers that the builder put between the rx_clk pin and the scan mux
# The pin lies a micron from the mux, so they would only delay the whole receive tree.
set port_buffers {}
set nets [list [[$block findBTerm rx_clk] getNet]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach inst [net_loads $net] {
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend port_buffers [$inst getName]
      lappend nets [output_net $inst]
    }
  }
}
if {[llength $port_buffers]} {
  remove_buffers $port_buffers
}
puts "Removed [llength $port_buffers] buffers between rx_clk and its mux"

# Buffer the clock pins that meet logic, rx_clk and scan_clk at the scan mux, with one strong buffer each
foreach port [bare_ports {}] {
  if {$port in $clock_ports} {
    set cell [expr {$port eq "scan_clk" ? $scan_clk_buffer : $clock_port_buffer}]
    set_dont_touch [get_cells [[buffer_port $port $cell] getName]]
    puts "Buffered clock pin $port"
  }
}

# Mark the scan_clk wire to the scan mux as a clock net
# Functional mode holds scan_clk low, so the wire is otherwise priced as a signal, at about twice its routed delay.
[output_net [$block findInst port_buffer_scan_clk]] setSigType CLOCK
global_connect
detailed_placement

# Report the trees at both corners, with the port budgets counted from their mean arrival
read_constraints_on_tree $func_sdc [file join $reports_dir 4_1_cts.sdc.log]
estimate_parasitics -placement
report_clock_tree [file join $reports_dir 4_1_cts.tree.txt] [lane_clock_groups] {slow fast}
report_stage 4_1_cts
save_stage 4_1_cts
