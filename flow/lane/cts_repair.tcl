# Lane timing repair behind the clock tree

source flow/common/asap7.tcl
source flow/common/stage.tcl
source flow/lane/settings.tcl
source flow/lane/reports.tcl

read_kit_scenes
open_stage_on_tree 4_1_cts $lane_modes
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_stage 4_2_repair_start

# Repair slew and load, setup, then hold in both modes at both corners, and legalize
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
check_constrained [file join $reports_dir 4_2_repair.check.txt]
report_clock_tree [file join $reports_dir 4_2_repair.tree.txt] [lane_clock_groups] {func_slow func_fast}
report_stage 4_2_repair
save_stage 4_2_repair
