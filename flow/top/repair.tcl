# pjc_top timing repair behind the clock tree

set stage repair
set stage_input cts
set stage_modes [dict create func constraints/pjc_top/func.sdc scan_shift constraints/pjc_top/scan_shift.sdc]
source flow/top/load.tcl

set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_stage repair_start

# Repair slew and load, then setup in both modes at both corners
# Hold waits for the global routes, which time the clock trunks as they will be built
set setup_margin 15
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose
check_supplies

save_stage $stage
source flow/top/reports.tcl
