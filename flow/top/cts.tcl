# pjc_top clock tree

set stage cts
set stage_input place
source flow/top/load.tcl
source flow/top/clocks.tcl
source flow/top/trunks.tcl

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

# Tree cells
# The trunks take strong SLVT buffers up to 120 um apart. The builder's local trees below their taps take the usual set
set trunk_buffer BUFx16f_ASAP7_75t_SL
set trunk_step 120.0
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set core_root_buffer BUFx12f_ASAP7_75t_SL
set chain_buffer BUFx12f_ASAP7_75t_L
set clock_port_buffer BUFx12f_ASAP7_75t_L
set chain_step 60.0

# Delay chains
# Of the cells tried, SLVT buffers 10 um apart scale from the slow to the fast corner as the trunks do, so a
# chain of them keeps two trees together at both corners
set delay_buffer BUFx4_ASAP7_75t_SL
set delay_step 25.0
set delay_spacing 10.0


# Put each clock mux at its port, and the root gates beside the core_clk mux
set core_mux [port_mux core_clk]
set axi_mux [port_mux axi_clk]
set core_margin [expr {4 * $kit_row_height}]
set root_x [expr {$core_margin + 0.5}]
foreach {port mux} [list core_clk $core_mux axi_clk $axi_mux] {
  lassign [port_centre $port] x y
  move_to $mux $root_x $y
  puts "cts: mux [$mux getName] of $port moved beside its pin at y = $y um"
}
lassign [port_centre core_clk] root_x_pin root_y
# Take the mux's SLVT twin, since every core_clk path passes it
set mux_master [string map {_75t_R _75t_SL _75t_L _75t_SL} [[$core_mux getMaster] getName]]
$core_mux swapMaster [[ord::get_db] findMaster $mux_master]
set est_gate [$block findInst u_est_gate.u_icg]
set ram_gate [$block findInst u_ram_gate.u_icg]

# Take strong twins of the root gates, which each drive a whole trunk
foreach gate [list $est_gate $ram_gate] {
  $gate swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
}
move_to $est_gate [expr {$root_x + 2.0}] [expr {$root_y + $kit_row_height}]
move_to $ram_gate [expr {$root_x + 2.0}] [expr {$root_y - $kit_row_height}]

# Give each clock port that meets a mux one strong buffer at its pin
set port_buffers {}
foreach port {core_clk axi_clk scan_clk} {
  lappend port_buffers [[buffer_port $port $clock_port_buffer] getName]
}
set_dont_touch [get_cells $port_buffers]
global_connect
detailed_placement

# Find the taps and the trunks' rows
# Every trunk has a tap above each lane's core_clk pin, the scan trunk above each scan_clk pin. The trunks
# stand in rows of their own at the bottom of the strip
set core_taps {}
set scan_taps {}
for {set k 0} {$k < 8} {incr k} {
  foreach {pin list} {core_clk core_taps scan_clk scan_taps} {
    set box [[[$block findInst u_lane$k] findITerm $pin] getBBox]
    lappend $list [expr {([$box xMin] + [$box xMax]) / 2000.0}]
  }
}
set lane_top [expr {[[[$block findInst u_lane0] getBBox] yMax] / 1000.0}]
proc trunk_row {index} {
  expr {$::lane_top + 0.54 + (1 + 3 * $index) * $::kit_row_height}
}
# Buffer the mux once, because its AND-OR stack is slow into the trunks' and gates' load
set core_root [insert_buffer -buffer_cell $core_root_buffer -net [[output_net $core_mux] getName] \
  -location [list [expr {$root_x + 1.0}] $root_y] -buffer_name core_clock_root -net_name core_clock_root_net]
detailed_placement
set core_net [output_net [$block findInst [get_full_name $core_root]]]
set est_net [output_net $est_gate]
set ram_net [output_net $ram_gate]
set scan_net [output_net [$block findInst [lindex $port_buffers 2]]]

# Build the lane trunk and move each lane's core_clk pin to its tap
lassign [build_trunk lane $trunk_buffer $core_net $root_x $core_taps [trunk_row 0] $trunk_step] lane_taps trunk_nets
for {set k 0} {$k < 8} {incr k} {
  move_pin [[$block findInst u_lane$k] findITerm core_clk] [$block findNet [lindex $lane_taps $k]]
}

# Build the scan trunk and move each lane's scan_clk pin to its tap
lassign [build_trunk scan $trunk_buffer $scan_net $root_x $scan_taps [trunk_row 1] $trunk_step] scan_tap_nets nets
lappend trunk_nets {*}$nets
for {set k 0} {$k < 8} {incr k} {
  move_pin [[$block findInst u_lane$k] findITerm scan_clk] [$block findNet [lindex $scan_tap_nets $k]]
}

# Build the register, estimator and SRAM trunks and move each register to the tap nearest it
# An SRAM goes to the tap of its lane, which is the tap of the channel it stands in
set local_nets {}
foreach {name root row} [list register $core_net 2 estimator $est_net 3 sram $ram_net 4] {
  set loads {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ni [list $est_gate $ram_gate]} {
      lappend loads $iterm
    }
  }
  lassign [build_trunk $name $trunk_buffer $root $root_x $core_taps [trunk_row $row] $trunk_step] taps nets
  lappend trunk_nets {*}$nets
  foreach iterm $loads {
    set inst [$iterm getInst]
    if {[regexp {^u_ram([0-7])[.]} [$inst getName] -> k]} {
      move_pin $iterm [$block findNet [lindex $taps $k]]
    } elseif {![string match *_trunk_* [$inst getName]] && ![string match *_tap* [$inst getName]]} {
      move_pin $iterm [$block findNet [lindex $taps [nearest_tap $inst $core_taps]]]
    }
  }
  dict set tap_groups $name $taps
}

# Take out the taps that no register is near, with the trunk buffers that led only to them
puts "cts: [prune_trunk $trunk_nets] trunk buffers without loads removed"
puts "cts: [llength $trunk_nets] trunk nets before pruning"
set trunk_nets [lmap net $trunk_nets { expr {[$block findNet $net] ne "NULL" ? $net : [continue]} }]
dict for {name taps} $tap_groups {
  set kept {}
  foreach tap $taps {
    if {[$block findNet $tap] ne "NULL"} {
      lappend kept $tap
    }
  }
  dict set tap_groups $name $kept
  lappend local_nets {*}$kept
}
global_connect
detailed_placement

# Space the trunks and keep them on M6 along the strip and M7 across it
# The kit allows no M6 or M7 width between the minimum and 0.16 um, so the rule keeps the minimum width and asks
# for double spacing, which global routing reserves
create_ndr -name clock_trunk -width *1 -spacing *2
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net $net
}
stage_hook keep_layers M6-M7 [get_nets $trunk_nets]
puts "cts: [llength $trunk_nets] trunk nets at double spacing on M6 and M7"

# Price clock wires as M5, where the local trees run
set_wire_rc -clock -layer M5

# Build the local trees below the taps and the register tree after the axi_clk mux
lappend local_nets [[output_net $axi_mux] getName]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -clk_nets $local_nets \
  -sink_clustering_size 24 -sink_clustering_max_diameter 30 {*}[stage_hook_value cts_options]
global_connect
detailed_placement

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

# Time the trees on global routes
# The balance below is judged on routed trunks, so a trial global route comes first
set ::clock_tree_built 1
read_constraints constraints/pjc_top/func.sdc [file join $reports_dir $stage.sdc.log]
set_propagated_clock [all_clocks]

# Price the wires as extracted in the strip
# Extracted, the trunks in the strip had 1.5 times the layer model's capacitance and 1.25 times its
# resistance, from their neighbours at the default spacing, so the balance below is judged on those values
lassign [kit_layer_rc $kit_rc_script] layer_resistance layer_capacitance
foreach layer {M2 M3 M4 M5 M6 M7} {
  set_layer_rc -layer $layer -resistance [expr {[dict get $layer_resistance $layer] * 1.25}] \
    -capacitance [expr {[dict get $layer_capacitance $layer] * 1.5}]
}
proc report_trunk {wires} {
  foreach corner {slow fast} {
    set found [pin_arrivals core_clk $corner [get_pins u_lane*/core_clk]]
    puts [format "cts: lanes' core_clk pins on %s wires at the %s corner: mean %.1f ps, %.1f to %.1f ps" $wires \
      $corner [mean_of $found] [tcl::mathfunc::min {*}[dict values $found]] [tcl::mathfunc::max {*}[dict values $found]]]
  }
}
estimate_parasitics -placement
report_trunk placement
global_route -allow_congestion
set clock_wires global_routing
estimate_parasitics -$clock_wires
report_trunk global_route

# Balance the trunks on global routes
# Each tap of the register, estimator and SRAM trunks gets delay cells until its registers meet the latest
# tap's mean. Each trunk then gets them at its root until its registers' mean reaches the lanes' pins plus the
# lane's latest internal insertion, less the trunk's lead, so no top register launches into a lane ahead of the
# latest lane's mean.
# The estimator's and SRAMs' cells stand ahead of their gates, so that each gate's clock comes later and its
# enable, launched from the register trunk, keeps most of the cycle
set lane_pins [get_pins u_lane*/core_clk]
set lane_latency [dict create slow [lane_tree_latency [file join $lane_views pjc_lane_slow.lib]] \
  fast [lane_tree_latency [file join $lane_views pjc_lane_fast.lib]]]
puts [format "cts: lane's latest internal insertion %.1f ps (slow) and %.1f ps (fast)" \
  [dict get $lane_latency slow] [dict get $lane_latency fast]]

# Put the roots' delay chains in columns down the top of channel 0, which holds no logic, and a tap's chain
# along the strip west of its tap buffer
set root_chain_step {0.0 -5.0}
proc root_chain {column} {
  list [expr {$::root_x + 0.5 + 2.0 * $column}] [expr {$::lane_top - 1.0}]
}
proc tap_chain {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  list [expr {$x / 1000.0 - 5.0}] [expr {$y / 1000.0}]
}

# Bring every tap of the other trunks to its trunk's latest tap, then the trunk to the target
foreach name {register estimator sram} {
  set taps [dict get $tap_groups $name]
  set groups [tap_sinks $taps]
  set tap_target [dict create \
    slow [tcl::mathfunc::max {*}[lmap group $groups { group_mean $group slow }]] \
    fast [tcl::mathfunc::max {*}[lmap group $groups { group_mean $group fast }]]]
  for {set k 0} {$k < [llength $taps]} {incr k} {
    set ::group [lindex $groups $k]
    if {![llength $::group]} {
      error "cts: tap [lindex $taps $k] of the $name trunk clocks nothing"
    }
    set tap_input [[net_driver [$block findNet [lindex $taps $k]]] findITerm A]
    set result [delay_until_closed $tap_input {corner {
      expr {[dict get $::tap_target $corner] - [group_mean $::group $corner]}
    }} $delay_buffer $delay_step [tap_chain $tap_input] {-5.0 0.0} ${name}_balance$k]
    puts [format "cts: %s tap %d, %d delay buffers, %.1f ps (slow) and %.1f ps (fast) short of the latest" \
      $name $k {*}$result]
  }
  set ::group [concat {*}$groups]
  set root_pin [[$block findInst [dict get {register register_trunk_1 estimator u_est_gate.u_icg
    sram u_ram_gate.u_icg} $name]] findITerm [dict get {register A estimator CLK sram CLK} $name]]
  set result [delay_until_closed $root_pin {corner {
    expr {[group_mean $::lane_pins $corner] + [dict get $::lane_latency $corner] - \
      [dict get $::trunk_lead $::name $corner] - [group_mean $::group $corner]}
  }} $delay_buffer $delay_step [root_chain [dict get {register 1 estimator 2 sram 3} $name]] $root_chain_step \
    ${name}_delay]
  puts [format "cts: %d delay buffers ahead of the %s trunk, %.1f ps (slow) and %.1f ps (fast) short of the target" \
    [lindex $result 0] $name [lindex $result 1] [lindex $result 2]]
}

# Bring the heads of the top's two core_clk chains together
# Their scan_in ports are the top's only core_clk ports with a functional budget, and the sign-off holds such
# registers within 5% of the period of their mean. They stand in different taps' trees, so the earlier one gets
# delay cells ahead of its clock pin
set heads {}
foreach port {scan_in[32] scan_in[33]} {
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend nets [output_net $inst]
      } elseif {[[$iterm getMTerm] getName] eq "SI"} {
        lappend heads [$inst findITerm CLK]
      }
    }
  }
}
if {[llength $heads] != 2} {
  error "cts: found [llength $heads] heads of the top's core_clk chains, not 2"
}
set head_pins [lmap iterm $heads { get_pins "[[$iterm getInst] getName]/CLK" }]
proc head_gap {corner} {
  lassign [lmap pin $::head_pins { mean_of [pin_arrivals core_clk $corner $pin] }] first second
  expr {$first - $second}
}
set early [expr {[head_gap slow] > 0 ? 1 : 0}]
set ::head_sign [expr {$early ? 1 : -1}]
set result [delay_until_closed [lindex $heads $early] {corner {
  expr {$::head_sign * [head_gap $corner]}
}} $delay_buffer $delay_step [tap_chain [lindex $heads $early]] {-5.0 0.0} head_delay]
puts [format "cts: %d delay buffers ahead of %s, the heads %.1f ps (slow) and %.1f ps (fast) apart" \
  [lindex $result 0] [[[lindex $heads $early] getInst] getName] [lindex $result 1] [lindex $result 2]]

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

# Keep the trunks and their delay cells as built
set kept_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^(lane|scan|register|estimator|sram|head)_(trunk_|tap|delay|balance)|^core_clock_root} [$inst getName]]} {
    lappend kept_cells [$inst getName]
  }
}
set_dont_touch [get_cells $kept_cells]
puts "cts: [llength $kept_cells] trunk and delay cells kept as built"

# Report the trees at both corners
estimate_parasitics -$clock_wires
report_top_clocks [file join $reports_dir $stage.tree.txt] {slow fast}
set wire_source $clock_wires
save_stage $stage
source flow/top/reports.tcl
