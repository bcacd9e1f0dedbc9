# Lane placement

source flow/common/asap7.tcl
source flow/common/stage.tcl
source flow/lane/settings.tcl
source flow/common/spares.tcl

read_kit
open_stage 3_2_stitch $func_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

# Give every data port a buffer at its pin, so that the top meets one known cell on each
# Repairs keep these buffers, because the port budgets and the top's timing views count on them.
foreach port [bare_ports [concat $clock_ports $constant_ports]] {
  set_dont_touch [get_cells [[buffer_port $port $port_buffer] getName]]
}
global_connect

# Spread the spare groups over the core
# Two columns of 13 groups, each group in the middle of its cell of the grid
set core [[ord::get_db_block] getCoreArea]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set spare_columns 2
set spare_rows 13
set spare_locations {}
for {set row 0} {$row < $spare_rows} {incr row} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    set x [expr {([$core xMin] + ([$core dx] * (2 * $column + 1)) / (2 * $spare_columns)) / double($units)}]
    set y [expr {([$core yMin] + ([$core dy] * (2 * $row + 1)) / (2 * $spare_rows)) / double($units)}]
    lappend spare_locations [list $x $y]
  }
}
place_spare_groups $spare_locations

# Buffer long and heavy nets, the scan enable among them, then legalize
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement -verbose

# Report timing at the slow corner with derates and uncertainty, before the clock tree
estimate_parasitics -placement
check_constrained [file join $reports_dir 3_3_place.check.txt]
report_design_area
report_wns
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -format end > [file join $reports_dir 3_3_place.endpoints.txt]
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} > [file join $reports_dir 3_3_place.paths.txt]
save_stage 3_3_place
