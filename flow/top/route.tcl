# pjc_top detailed route

set stage route
set stage_input grt
set stage_modes [dict create func constraints/pjc_top/func.sdc scan_shift constraints/pjc_top/scan_shift.sdc]
source flow/top/load.tcl

set_routing_layers -signal M2-M7 -clock M4-M7

# Route on the top's layers and stop on any violation left
route_detail M2 M7 [file join $reports_dir route.drc.rpt]

save_stage $stage
