# pjc_top global route

set stage grt
set stage_input repair
set stage_modes [dict create func constraints/pjc_top/func.sdc scan_shift constraints/pjc_top/scan_shift.sdc]
source flow/top/load.tcl

set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5

# Route globally and stop on any overflow
set congestion_report [file join $reports_dir grt.congestion.rpt]
global_route -congestion_report_file $congestion_report
estimate_parasitics -global_routing
report_stage grt_routed

# Repair what the routes cost, and route the changed nets again
set setup_margin 10
set hold_margin 10
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report
check_placement -verbose

set stage_overflow 0
set wire_source global_routing
save_stage $stage
source flow/top/reports.tcl
