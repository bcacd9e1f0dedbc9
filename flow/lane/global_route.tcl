# Lane global route

source flow/common/asap7.tcl
source flow/common/stage.tcl
source flow/lane/settings.tcl

read_kit_scenes
open_stage_on_tree 4_2_repair $lane_modes
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5

# Route globally and stop on any overflow
global_route -congestion_report_file [file join $reports_dir 5_1_grt.congestion.rpt]
estimate_parasitics -global_routing
report_stage 5_1_grt_routed

# Repair what the routes cost, and route the changed nets again
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file [file join $reports_dir 5_1_grt.congestion.rpt]
check_placement -verbose

estimate_parasitics -global_routing
report_stage 5_1_grt
report_checks -path_delay max -scene func_slow -group_path_count 10 -fields {slew cap fanout} \
  > [file join $reports_dir 5_1_grt.paths.txt]
save_stage 5_1_grt
