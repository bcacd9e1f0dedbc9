# pjc_top timing ECO on the routed database

set stage eco
set stage_input balance
set stage_modes [dict create func constraints/pjc_top/func.sdc scan_shift constraints/pjc_top/scan_shift.sdc]
source flow/top/load.tcl

set_routing_layers -signal M2-M7 -clock M4-M7

# Margins on extracted wires
# Sign-off's own extraction read setup up to 22 ps and hold up to 16 ps worse than the router's on the same
# layout, and flat timing with the lanes' netlists read the lanes' outputs into the estimator 26 ps worse, so
# the routed top is held to these margins
set setup_margin 30
set hold_margin 35

# Lift and restore the case analysis of the test controls
# Both modes hold scan_en and scan_mode constant, so the timer drops the slew on their buffer trees, which
# sign-off still holds to the limit. The values restored are those of the modes' constraints
proc lift_test_controls {} {
  foreach mode {func scan_shift} {
    set_mode $mode
    unset_case_analysis [get_ports {scan_en scan_mode}]
  }
  set_mode func
}
proc restore_test_controls {} {
  foreach {mode value} {func 0 scan_shift 1} {
    set_mode $mode
    set_case_analysis $value [get_ports {scan_en scan_mode}]
  }
  set_mode func
}
proc slew_violations {} {
  with_output_to_variable text {
    report_check_types -max_slew -violators
  }
  regexp -all {VIOLATED} $text
}

# Time on extracted wires
extract_stage $stage
report_stage eco_routed

# Repair the slew of the test controls' trees with their case analysis lifted
# This comes ahead of the timing repair, whose rounds then take back what the new buffers cost elsewhere. A margin
# of 10% covers sign-off's extraction, which read one lane's scan_en pin 1 ps over its limit without it
set slew_margin 10
lift_test_controls
set slew_misses [slew_violations]
if {$slew_misses} {
  global_route -start_incremental
  repair_design -slew_margin $slew_margin
  detailed_placement
  global_route -end_incremental
  route_detail M2 M7 [file join $reports_dir eco.drc.rpt]
  extract_stage $stage
}
puts "eco: $slew_misses pins over their slew limit with the test controls free, before the repair"
restore_test_controls

# Repair where the routed layout misses or comes within the margins, routing the changed nets again
# A single round of repair and routing left new detours that missed by up to 200 ps, so the router's own routed
# repair runs where it is given, which routes, extracts and judges each round and takes bad ones back
set missed 0
foreach scene [lmap scene [sta::scenes] { $scene name }] {
  if {[worst_slack -max -scene $scene] < $setup_margin || [worst_slack -min -scene $scene] < $hold_margin} {
    set missed 1
  }
}
if {$missed} {
  if {[stage_hook routed_repair $setup_margin $hold_margin [file join $reports_dir eco.drc.rpt]] eq ""} {
    global_route -start_incremental
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    global_route -end_incremental
  }
  route_detail M2 M7 [file join $reports_dir eco.drc.rpt]
  extract_stage $stage
} else {
  puts "eco: timing is met with the margins on the routed wires"
}
# Delay the lanes' core-chain scan inputs by one buffer each
# Their ports count from the mean core_clk arrival, which a register near the mean stands for. Flat with the
# lanes' netlists, hold then takes that register's early arrival against the late arrival of a lane's first
# scan flop, over some 330 ps of shared trunk at FF with no reconvergence credit, so these 16 paths read
# -0.2 to +1.3 ps at FF there (run record r15). The top's own timing, with the lanes as views, does not see
# the lanes' clock paths behind their pins, and its repair left them so. One buffer ahead of each lane pin gives
# them about 15 ps
set block [ord::get_db_block]
set chain_buffer BUFx4_ASAP7_75t_R
set chain_cells {}
set chain_nets {}
global_route -start_incremental
for {set k 0} {$k < 8} {incr k} {
  foreach index {0 1} {
    set iterm [[$block findInst u_lane$k] findITerm "scan_in\[$index\]"]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    set y [expr {[$box yMax] / 1000.0 + 1.0}]
    set buffer [insert_buffer -buffer_cell $chain_buffer -load_pins [list "u_lane$k/scan_in\[$index\]"] \
      -location [list $x $y] -buffer_name lane_chain_delay -net_name lane_chain_delay_net]
    set inst [$block findInst [get_full_name $buffer]]
    lappend chain_cells [$inst getName]
    lappend chain_nets [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]
  }
}
set held {}
foreach inst [$block getInsts] {
  if {[$inst getName] ni $chain_cells && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach name [lsort -unique $chain_nets] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
route_detail M2 M7 [file join $reports_dir eco.drc.rpt]
extract_stage $stage
set_dont_touch [get_cells $chain_cells]
puts "eco: [llength $chain_cells] buffers ahead of the lanes' core-chain scan inputs"

lift_test_controls
puts "eco: [slew_violations] pins over their slew limit with the test controls free"
restore_test_controls

set stage_overflow 0
set stage_violations 0
set wire_source extracted
save_stage $stage
source flow/top/reports.tcl
