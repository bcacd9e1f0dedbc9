# pjc_top stage reports

estimate_parasitics -placement

# Report timing at both corners
# Setup counts at the slow corner and hold at both, with the derates and uncertainty of the constraints
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 20 -format end \
    > [file join $reports_dir $stage.$corner.setup_ends.txt]
  report_checks -path_delay max -corner $corner -group_path_count 10 -fields {slew cap fanout} \
    > [file join $reports_dir $stage.$corner.setup_paths.txt]
  report_checks -path_delay min -corner $corner -group_path_count 10 \
    > [file join $reports_dir $stage.$corner.hold_paths.txt]
}
report_failing_paths -format tsv -max_count 40 -file [file join $reports_dir $stage.failing.tsv]
report_design_area
report_wns
report_tns
report_worst_slack -min

# Count the top's own cells
# Taps and the blocks stay out of the count, as sign-off counts placed cells
set cell_count 0
set cell_area 0.0
set units [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  incr cell_count
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}

# Route a copy for the overflow
set congestion [file join $reports_dir $stage.congestion.rpt]
set routable [check_routability -allow_congestion -report_file $congestion]
set overflow 0
if {[file exists $congestion]} {
  set channel [open $congestion]
  set overflow [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}

# Write the stage's row of the run table
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
set row [format "%s,%.1f,%.1f,%.1f,%d,%.1f,%d" \
  $stage $setup_slack $setup_total $hold_slack $overflow $cell_area $cell_count]
set channel [open [file join $reports_dir $stage.row.csv] w]
puts $channel "stage,wns_ps,tns_ps,hold_ps,overflow,area_um2,cells"
puts $channel $row
close $channel
puts "run table: $row (routable $routable)"
