# pjc_top detailed route

set stage route
set stage_input grt
set stage_modes [dict create func constraints/pjc_top/func.sdc scan_shift constraints/pjc_top/scan_shift.sdc]
source flow/top/load.tcl

set_routing_layers -signal M2-M7 -clock M4-M7

# Route on the top's layers
set drc_report [file join $reports_dir route.drc.rpt]
detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# Route again where violations are left, and stop on any that remain
# The router ends a call with the violations at pins and supply wires that it does not move within that call.
# On the narrowed floorplan the first call left 84 of them, at the lanes' north pins and in the south margin, and
# a second call, starting from those wires, cleared them all
set channel [open $drc_report]
set first_violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "Router violations after the first call: $first_violations"
if {$first_violations} {
  route_detail M2 M7 $drc_report
}

save_stage $stage
