# Lane detailed route

source flow/common/asap7.tcl
source flow/common/stage.tcl
source flow/lane/settings.tcl

read_kit_scenes
open_stage_on_tree 5_1_grt $lane_modes
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route on the lane's layers and stop on any violation left
route_detail M2 M6 [file join $reports_dir 5_2_route.drc.rpt]

save_stage 5_2_route
