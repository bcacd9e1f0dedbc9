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
lift_test_controls
puts "eco: [slew_violations] pins over their slew limit with the test controls free"
restore_test_controls

set stage_overflow 0
set stage_violations 0
set wire_source extracted
save_stage $stage
source flow/top/reports.tcl
