# pjc_top clock tree

set stage cts
set stage_input place
source flow/top/load.tcl
source flow/top/clocks.tcl

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

# Tree cells
# Low-threshold buffers bring the trunk across the 470 um die near the 320 ps budget to the lane pins
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set chain_buffer BUFx12f_ASAP7_75t_L
set clock_port_buffer BUFx12f_ASAP7_75t_L
set chain_step 60.0
set trunk_span 40.0

# Delay chains
# Of the cells tried, SLVT buffers 10 um apart scale from the slow to the fast corner as the core tree does, so a
# chain of them keeps two trees together at both corners
set delay_buffer BUFx4_ASAP7_75t_SL
set delay_step 25.0
set delay_spacing 10.0

# Put each clock mux at its port
# The muxes start the core and register trees, so they stand on the west edge beside their pins
set core_mux [port_mux core_clk]
set axi_mux [port_mux axi_clk]
set core_margin [expr {4 * $kit_row_height}]
foreach {port mux} [list core_clk $core_mux axi_clk $axi_mux] {
  lassign [port_centre $port] x y
  move_to $mux [expr {$core_margin + 0.5}] $y
  puts "cts: mux [$mux getName] of $port moved beside its pin at y = $y um"
}
detailed_placement

# Price clock wires as M5, where the trunks run
set_wire_rc -clock -layer M5

# Build the core and register trees
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size 24 -sink_clustering_max_diameter 30 {*}[stage_hook_value cts_options]
foreach port {core_clk axi_clk} {
  puts "cts: [unbuffer_port $port] buffers removed between $port and its mux"
}

# Give each clock port that meets a mux one strong buffer at its pin
set port_buffers {}
foreach port {core_clk axi_clk scan_clk} {
  lappend port_buffers [[buffer_port $port $clock_port_buffer] getName]
}
set_dont_touch [get_cells $port_buffers]
global_connect
detailed_placement

# Widen the trunks and keep them high
# The builder's trunk runs about 470 um along the strip, and on M4 at the default width the global routes made it
# 100 ps slower than the builder's estimate. Every clock net that spans over 40 um gets double width and spacing
# on M6 and M7
create_ndr -name clock_trunk -width *2 -spacing *2
set trunk_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} continue
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - \
    [tcl::mathfunc::min {*}$ys]}]
  if {$span > $trunk_span * 1000} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    lappend trunk_nets [$net getName]
  }
}
stage_hook keep_layers M6-M7 [get_nets $trunk_nets]
puts "cts: [llength $trunk_nets] trunk nets at double width on M6 and M7"

# Carry each rx_clk along the south margin
# A chain of strong buffers every 60 um keeps the edge at the lane's rx_clk pin sharp, and double spacing keeps
# the nets' neighbours off them. The builder's buffers are taken out first
create_ndr -name clock_double_spacing -spacing *2 -width *1
set margin_y [expr {$core_margin + 2 * $kit_row_height}]
set chain_count 0
set repeaters {}
for {set k 0} {$k < 8} {incr k} {
  unbuffer_port rx_clk$k
  set net [[$block findBTerm rx_clk$k] getNet]
  set lane_pin [[$block findInst u_lane$k] findITerm rx_clk]
  set pin_box [$lane_pin getBBox]
  set target_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2000.0}]
  set x [expr {$core_margin + 1.0}]
  while {$x < $target_x} {
    set buffer [insert_buffer -buffer_cell $chain_buffer -net [$net getName] -location [list $x $margin_y] \
      -buffer_name rx_clk${k}_repeater -net_name rx_clk${k}_trunk]
    set net [output_net [$block findInst [get_full_name $buffer]]]
    lappend repeaters $buffer
    assign_ndr -ndr clock_double_spacing -net [$net getName]
    incr chain_count
    set x [expr {$x + $chain_step}]
  }
}
set_dont_touch $repeaters
puts "cts: $chain_count repeaters on the rx_clk nets"
detailed_placement

# Carry scan_clk along the bottom of the strip to the lanes' scan_clk pins
# In scan_shift each lane's rx_clk tree runs on its scan_clk pin, which functional mode holds at 0, so the builder
# leaves this net alone. One buffer stands above each lane's pin and drives it and the next buffer; the clock
# muxes beside the port stay on the port's net
set lane_pins {}
for {set k 0} {$k < 8} {incr k} {
  lappend lane_pins u_lane$k/scan_clk
}
set lane_top [expr {[[[$block findInst u_lane0] getBBox] yMax] / 1000.0}]
set scan_repeaters {}
while {[llength $lane_pins]} {
  set lane [lindex [split [lindex $lane_pins 0] /] 0]
  set pin_box [[[$block findInst $lane] findITerm scan_clk] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2000.0}]
  set buffer [insert_buffer -buffer_cell $chain_buffer -load_pins $lane_pins -location [list $x [expr {$lane_top + 0.6}]] \
    -buffer_name scan_clk_repeater -net_name scan_clk_trunk]
  lappend scan_repeaters $buffer
  set lane_pins [lrange $lane_pins 1 end]
}
set_dont_touch $scan_repeaters
puts "cts: [llength $scan_repeaters] repeaters on scan_clk to the lanes"
detailed_placement

# Time the trees on global routes
# The balance below is judged on routed trunks, so a trial global route comes first
set ::clock_tree_built 1
read_constraints constraints/pjc_top/func.sdc [file join $reports_dir $stage.sdc.log]
set_propagated_clock [all_clocks]
global_route -allow_congestion
set clock_wires global_routing
estimate_parasitics -$clock_wires

# Bring the SRAMs' clock to the flops' mean arrival
# The builder puts the SRAMs on one macro tree with the lanes' clock pins, so they can come before or after the
# top's flops. Where they come after, their gate moves up the core tree one buffer at a time, and a chain of small
# buffers ahead of the gate then delays them, as a branch, to the flops' mean arrival
set flop_pins [all_registers -clock core_clk -edge_triggered -clock_pins]
set ram_clock_pins [get_pins {u_ram*.u_mem/wclk u_ram*.u_mem/rclk}]
set ram_gate [$block findInst u_ram_gate.u_icg]
set tree_nets [buffer_tree_nets [output_net $core_mux]]
for {set level 0} {$level < 3} {incr level} {
  set late [expr {[mean_of [pin_arrivals core_clk slow $ram_clock_pins]] - [mean_of [pin_arrivals core_clk slow $flop_pins]]}]
  set gate_net [[$ram_gate findITerm CLK] getNet]
  set driver [net_driver $gate_net]
  if {$late < $delay_step / 2 || $driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} break
  set parent_net [[$driver findITerm A] getNet]
  if {$parent_net ni $tree_nets} break
  global_route -start_incremental
  [$ram_gate findITerm CLK] disconnect
  [$ram_gate findITerm CLK] connect $parent_net
  global_route -end_incremental -allow_congestion
  estimate_parasitics -$clock_wires
  puts [format "cts: SRAMs %.1f ps after the flops, their gate moved up to %s" $late [$parent_net getName]]
}
set result [delay_until_met u_ram_gate.u_icg/CLK core_clk $ram_clock_pins core_clk $flop_pins \
  $delay_buffer $delay_step $delay_spacing ram_clock_delay]
puts [format "cts: %d delay buffers ahead of the SRAM gate, flops later by %.1f ps (slow) and %.1f ps (fast)" {*}$result]

# Delay the register tree to meet the core tree at the register file
# axi_clk is timed against core_clk in one period, and its small tree comes about 280 ps ahead of the core tree's
# flops there. A chain of the same buffers after the axi_clk mux, ahead of all its loads, closes the gap
set regfile_core [get_pins -of_objects [get_cells u_regfile.*] -filter "is_clock == 1"]
set axi_pins [all_registers -clock axi_clk -clock_pins]
lassign [lmap value [$axi_mux getLocation] { expr {$value / 1000.0} }] mux_x mux_y
set axi_root [insert_buffer -buffer_cell $delay_buffer -net [[output_net $axi_mux] getName] \
  -location [list [expr {$mux_x + 1.0}] $mux_y] -buffer_name axi_clock_delay -net_name axi_clock_delay_net]
set axi_root_pin [get_full_name [get_pins -of_objects $axi_root -filter "direction == input"]]
set result [delay_until_met $axi_root_pin axi_clk $axi_pins core_clk $regfile_core \
  $delay_buffer $delay_step $delay_spacing axi_clock_delay]
puts [format "cts: %d delay buffers after the axi_clk mux, core tree later by %.1f ps (slow) and %.1f ps (fast)" {*}$result]
detailed_placement
check_placement -verbose

# Report the trees at both corners
estimate_parasitics -$clock_wires
report_top_clocks [file join $reports_dir $stage.tree.txt] {slow fast}
set wire_source $clock_wires
save_stage $stage
source flow/top/reports.tcl
