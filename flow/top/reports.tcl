# pjc_top stage reports

# Time on the stage's own wires
# A stage sets wire_source to global_routing or extracted once it has them, and extracted parasitics are read already
if {![info exists wire_source]} {
  set wire_source placement
}
if {![info exists report_scenes]} {
  set report_scenes {slow fast}
}
if {$wire_source ne "extracted"} {
  estimate_parasitics -$wire_source
}

# Report timing in every scene
# Setup counts at the slow corner and hold at both, with the derates and uncertainty of the constraints
foreach scene $report_scenes {
  report_checks -path_delay max -scene $scene -group_path_count 20 -format end \
    > [file join $reports_dir $stage.$scene.setup_ends.txt]
  report_checks -path_delay max -scene $scene -group_path_count 10 -fields {slew cap fanout} \
    > [file join $reports_dir $stage.$scene.setup_paths.txt]
  report_checks -path_delay min -scene $scene -group_path_count 10 -fields {slew cap fanout} \
    > [file join $reports_dir $stage.$scene.hold_paths.txt]
}
stage_hook failing_paths [file join $reports_dir $stage.failing.tsv]
report_design_area
report_stage $stage

# Count the top's own cells
# Taps, fill and the blocks stay out of the count, as sign-off counts placed cells
set cell_count 0
set cell_area 0.0
set units [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match FILLER* [$master getName]]} {
    continue
  }
  incr cell_count
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}

# Count the overflow on a routed copy where the stage has no global route of its own
if {![info exists stage_overflow]} {
  set stage_overflow [stage_hook overflow [file join $reports_dir $stage.congestion.rpt]]
}
if {![info exists stage_violations]} {
  set stage_violations ""
}

# Write the stage's row of the run table
# Setup is the worst of the slow scenes, and hold the worst of all
set setup_slack 1e9
set setup_total 0.0
set hold_slack 1e9
foreach scene $report_scenes {
  if {[string match *slow $scene]} {
    set setup_slack [expr {min($setup_slack, [worst_slack -max -scene $scene])}]
    set setup_total [expr {min($setup_total, [total_negative_slack -max -scene $scene])}]
  }
  set hold_slack [expr {min($hold_slack, [worst_slack -min -scene $scene])}]
}
set row [format "%s,%.1f,%.1f,%.1f,%s,%s,%.1f,%d" \
  $stage $setup_slack $setup_total $hold_slack $stage_overflow $stage_violations $cell_area $cell_count]
set channel [open [file join $reports_dir $stage.row.csv] w]
puts $channel "stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells"
puts $channel $row
close $channel
puts "run table: $row"
