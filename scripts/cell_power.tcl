# Standard-cell power of one activity file

source scripts/load_design.tcl

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "typ"}]

# Take the top's constraints in their flat form, because the lanes come in as netlists. In their block form
# they name the lanes' hierarchical pins, on which the power report crashes.
set ::flat_netlist 1
load_design $corner
set_propagated_clock [all_clocks]

# Annotate the activity of the simulation, whose design sits under SCOPE
set activity $::env(ACTIVITY)
if {[string match *.saif $activity]} {
  read_saif -scope $::env(SCOPE) $activity
} else {
  read_vcd -scope $::env(SCOPE) $activity
}
report_activity_annotation

# Add up sequential, combinational and clock power, leaving the macros out
# design_power gives internal, switching, leakage and total for the design, sequential, combinational,
# clock, macro and pad groups in turn
set groups [sta::design_power [sta::cmd_scene]]
if {[llength $groups] != 24} {
  error "cell_power: the power report has [llength $groups] figures, not 24"
}
set cells [expr {[lindex $groups 7] + [lindex $groups 11] + [lindex $groups 15]}]
puts [format "cell_power: %.4f mW in standard cells, %.4f mW in macros, %s corner" \
  [expr {$cells * 1e3}] [expr {[lindex $groups 19] * 1e3}] $corner]
