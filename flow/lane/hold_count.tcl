# Hold cells that each mode needs

source flow/common/asap7.tcl
source flow/common/stage.tcl
source flow/lane/settings.tcl
source flow/lane/reports.tcl

# Repair the clock tree's database as the flow does, once with the functional mode alone and once with both,
# and count the hold cells without saving
if {[info exists ::env(SHIFT_SDC)]} {
  set shift_sdc $::env(SHIFT_SDC)
}
set modes [dict create func $func_sdc]
if {$::env(MODES) eq "both"} {
  dict set modes scan_shift $shift_sdc
}
read_kit_scenes
open_stage_on_tree 4_1_cts $modes
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
estimate_parasitics -placement

proc hold_cells {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]]} {
      incr count
    }
  }
  return $count
}

repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $cts_setup_margin
set before [hold_cells]
repair_timing -hold -hold_margin $hold_margin
puts "hold_count $::env(MODES): [expr {[hold_cells] - $before}] hold cells"
