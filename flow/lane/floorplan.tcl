# Lane floorplan

source flow/common/asap7.tcl
source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/lane/settings.tcl

read_kit
read_verilog [file join $results_dir 1_synth.v]
link_design $design
read_constraints $func_sdc [file join $reports_dir 2_1_floorplan.sdc.log]

# Size the core for the cell area with scan flops at the starting utilization
set cell_area [scan_cell_area $scan_exclude]
set core_width [expr {$die_width - 2 * $core_margin_x}]
set core_height [expr {$cell_area / $start_utilization / $core_width}]
set die_height [expr {ceil(($core_height + 2 * $core_margin_y) / $die_height_step) * $die_height_step}]
set core_top [expr {$die_height - $core_margin_y}]
puts [format "Cell area with scan flops %.1f um2, die %.3f x %.3f um" $cell_area $die_width $die_height]

initialize_floorplan -site $kit_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] $core_top]
source [file join $kit_dir openRoad make_tracks.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers

source flow/lane/pins.tcl

set utilization [expr {100.0 * $cell_area / ($core_width * ($core_top - $core_margin_y))}]
puts [format "Starting utilization %.1f%%" $utilization]
save_stage 2_1_floorplan
