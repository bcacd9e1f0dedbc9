# pjc_top fill and final reports

set stage 6_final
set stage_input eco
set stage_modes [dict create func constraints/pjc_top/func.sdc scan_shift constraints/pjc_top/scan_shift.sdc]
source flow/top/load.tcl
source flow/top/clocks.tcl

# Fill every gap in the rows and give the fillers their supplies
set fill_cells [concat {*}[lmap flavor {R L SL} { list FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor }]]
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

# Save before extraction, which drops the router's patches
save_stage $stage

# Write the netlist for sign-off, flat timing and power, without taps and fill
set physical_cells [concat $kit_tap_cell $fill_cells]
write_verilog -remove_cells $physical_cells [file join $results_dir $stage.v]
puts "Wrote [file join $results_dir $stage.v]"

# Check antennas, which the kit's LEF gives no rules for, so that a changed LEF is noticed
check_antennas -report_file [file join $reports_dir $stage.antenna.rpt]

# Report timing and the trees on extracted wires
extract_stage $stage
report_top_clocks [file join $reports_dir $stage.tree.txt] {func_slow func_fast}
set stage_overflow 0
set stage_violations 0
set wire_source extracted
source flow/top/reports.tcl
