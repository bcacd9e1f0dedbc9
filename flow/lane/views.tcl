# Lane views for the top

source flow/common/asap7.tcl
source flow/common/stage.tcl
source flow/lane/settings.tcl

# Load one corner alone, because a session with several gives every view the slow clock-to-output
set role $::env(CORNER)
set views_dir [file join $results_dir views]
file mkdir $views_dir
read_kit $role

# Leave the port drivers out of the constraints, since the top times the lane with its own
set ::sdc_views 1
open_stage 6_final
read_constraints_on_tree $func_sdc [file join $reports_dir views_$role.sdc.log]

# Time the routed wires as extracted
read_spef [file join $results_dir 6_final.spef]

write_timing_model -library_name pjc_lane_$role -cell_name $design [file join $views_dir pjc_lane_$role.lib]
puts "Wrote [file join $views_dir pjc_lane_$role.lib]"

# Block every routing layer of the lane, so that the top keeps to M7 and above over it
if {$role eq "slow"} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  foreach layer {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  write_abstract_lef -bloat_occupied_layers [file join $views_dir pjc_lane.lef]
  puts "Wrote [file join $views_dir pjc_lane.lef]"
}
