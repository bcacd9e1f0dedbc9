# Lane timing ECO on the routed database

source flow/common/asap7.tcl
source flow/common/stage.tcl
source flow/lane/settings.tcl

read_kit_scenes
open_stage_on_tree 5_2_route $lane_modes
set_routing_layers -signal $signal_layers -clock $clock_layers

# Time on extracted wires
extract_stage 5_3_eco
report_stage 5_3_eco_routed

# Repair only where the routed layout misses, then route the changed nets again
set missed 0
foreach scene [lmap scene [sta::scenes] { $scene name }] {
  if {[worst_slack -max -scene $scene] < 0 || [worst_slack -min -scene $scene] < 0} {
    set missed 1
  }
}
if {$missed} {
  global_route -start_incremental
  repair_timing -setup -setup_margin 0
  repair_timing -hold -hold_margin $eco_hold_margin
  detailed_placement
  global_route -end_incremental
  route_detail M2 M6 [file join $reports_dir 5_3_eco.drc.rpt]
  extract_stage 5_3_eco
  report_stage 5_3_eco
} else {
  puts "Timing is met on the routed wires, so the ECO changes nothing"
}

save_stage 5_3_eco
