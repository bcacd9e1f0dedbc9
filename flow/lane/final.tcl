# Lane fill and final reports

source flow/common/asap7.tcl
source flow/common/stage.tcl
source flow/lane/settings.tcl
source flow/lane/reports.tcl

read_kit_scenes
open_stage_on_tree 5_3_eco $lane_modes

# Fill every gap in the rows and give the fillers their supplies
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

# Fail on a port that meets logic without a buffer
set bare [bare_ports $constant_ports]
if {[llength $bare]} {
  error "[llength $bare] ports meet logic without a buffer, such as [lindex $bare 0]"
}

# Save before extraction, which drops the router's patches
save_stage 6_final

# Check antennas, which the kit's LEF gives no rules for, so that a changed LEF is noticed
check_antennas -report_file [file join $reports_dir 6_final.antenna.rpt]

# Report timing, the trees and the area on extracted wires
extract_stage 6_final
check_constrained [file join $reports_dir 6_final.check.txt]
report_clock_tree [file join $reports_dir 6_final.tree.txt] [lane_clock_groups] {func_slow func_fast}
foreach corner [lmap scene [sta::scenes] { $scene name }] {
  report_checks -path_delay max -scene $corner -group_path_count 10 -fields {slew cap fanout} \
    > [file join $reports_dir 6_final.setup_$corner.txt]
  report_checks -path_delay min -scene $corner -group_path_count 10 -fields {slew cap fanout} \
    > [file join $reports_dir 6_final.hold_$corner.txt]
}
report_design_area
report_stage 6_final

# Fail on a slew or load over its limit in any scene
set electrical [file join $reports_dir 6_final.electrical.txt]
report_check_types -max_slew -max_capacitance -violators > $electrical
set channel [open $electrical]
set violations [regexp -all -line {VIOLATED} [read $channel]]
close $channel
if {$violations} {
  error "$violations slew or load violations, listed in $electrical"
}
puts "Every slew and load is within its limit"
