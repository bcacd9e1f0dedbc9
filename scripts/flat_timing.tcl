# Flat timing across the hierarchy

# Take the inputs from the environment and stop on any that is missing
foreach name {TOP_NETLIST TOP_SPEF LANE_NETLIST LANE_SPEF MODE CORNER SDC LANE_SDC REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL flat timing: $name is not given"
    exit 1
  }
}
foreach name {TOP_NETLIST TOP_SPEF LANE_NETLIST LANE_SPEF SDC LANE_SDC} {
  if {![file readable $::env($name)]} {
    puts "FAIL flat timing: $name $::env($name) is missing"
    exit 1
  }
}
set mode $::env(MODE)
set corner $::env(CORNER)
puts "flat timing: $mode at the $corner corner"

source flow/common/asap7.tcl

# Read the cells of one corner, and the SRAM, whose typical view serves both
foreach file [kit_liberty $corner] {
  read_liberty $file
}
read_liberty [file join $kit_dir lib NLDM fakeregfile_128x64.lib]

# Link the top with the lanes' netlist in place of their views
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design pjc_top
set lane_instances [lsort [lmap cell [get_cells -filter "ref_name == pjc_lane" *] { get_full_name $cell }]]
if {[llength $lane_instances] != 8} {
  puts "FAIL flat timing: [llength $lane_instances] lane instances, not 8"
  exit 1
}
puts "flat timing: linked pjc_top with [llength $lane_instances] lanes"

# Read the parasitics, the lanes' own under each instance
read_spef $::env(TOP_SPEF)
foreach lane $lane_instances {
  read_spef -path $lane $::env(LANE_SPEF)
}
puts "flat timing: parasitics of the top and of each lane read"

# Read the top's constraints as built, with the clock trees standing and the lanes flat
set ::clock_tree_built 1
set ::flat_netlist 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Bound the lanes' own crossings
# The lane's functional constraints hold them between the Crossings and Reset headings. They are read again
# inside each lane, so that the crossings keep their bounds and lose their hold checks here too
if {$mode eq "func"} {
  set channel [open $::env(LANE_SDC)]
  set text [read $channel]
  close $channel
  set first [string first "\n# Crossings\n" $text]
  set last [string first "\n# Reset\n" $text]
  if {$first < 0 || $last < $first} {
    puts "FAIL flat timing: no crossings section in $::env(LANE_SDC)"
    exit 1
  }
  set crossings [string range $text $first $last]
  foreach lane $lane_instances {
    current_instance $lane
    eval $crossings
  }
  current_instance
  puts "flat timing: the lanes' crossing bounds applied in [llength $lane_instances] lanes"
}

# Report the worst paths and the figures
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_total [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
set channel [open $::env(REPORT) w]
puts $channel [format "mode %s corner %s setup %.1f tns %.1f hold %.1f tns %.1f" \
  $mode $corner $setup $setup_total $hold $hold_total]
close $channel
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} >> $::env(REPORT)
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} >> $::env(REPORT)
report_check_types -violators >> $::env(REPORT)

# Setup counts at the slow corner only, hold at both
set verdict PASS
if {$hold < 0 || ($corner eq "slow" && $setup < 0)} {
  set verdict FAIL
}
puts [format "%s flat timing: %s %s setup %.1f ps (tns %.1f), hold %.1f ps (tns %.1f)" \
  $verdict $mode $corner $setup $setup_total $hold $hold_total]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
