# Lane netlist of a stage

source flow/common/asap7.tcl
source flow/common/stage.tcl
source flow/lane/settings.tcl

read_kit
set stage $::env(STAGE)
open_stage $stage

# Write the logic cells alone, without taps and row-end caps
write_verilog -remove_cells [list $kit_tap_cell] [file join $results_dir $stage.v]
puts "Wrote [file join $results_dir $stage.v]"
