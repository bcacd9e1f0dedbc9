# Lane placement

source flow/common/asap7.tcl
source flow/common/stage.tcl
source flow/lane/settings.tcl

read_kit
open_stage 3_2_stitch $func_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

# Give every data port a buffer at its pin, so that the top meets one known cell on each
# Repairs keep these buffers, because the port budgets and the top's timing views count on them.
foreach port [bare_ports [concat $clock_ports $constant_ports]] {
  set_dont_touch [get_cells [[buffer_port $port $port_buffer] getName]]
}
global_connect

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
