# Lane global placement

source flow/common/asap7.tcl
source flow/common/stage.tcl
source flow/lane/settings.tcl

read_kit
open_stage 2_4_scan $func_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

check_supplies

# Place for timing and routability around the fixed pins
global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_design_area
report_wns
report_tns
save_stage 3_1_global
