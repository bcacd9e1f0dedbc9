# pjc_top design loading

source flow/common/asap7.tcl
source flow/common/stage.tcl

set build $::env(TOP_BUILD)
set results_dir $build
set reports_dir [file join $build reports]
set lane_views $::env(LANE_VIEW_DIR)
file mkdir $reports_dir
set_thread_count $::env(THREADS)

# Read the physical views
read_lef $kit_tech_lef
foreach file $kit_cell_lefs {
  read_lef $file
}
read_lef [file join $kit_dir lef fakeregfile_128x64.lef]
read_lef [file join $lane_views pjc_lane.lef]

# Read the timing views
# Time setup at the slow corner and hold at both, because the fast corner is where hold fails
define_corners slow fast
foreach corner {slow fast} {
  foreach file [kit_liberty $corner] {
    read_liberty -corner $corner $file
  }
  read_liberty -corner $corner [file join $kit_dir lib NLDM fakeregfile_128x64.lib]
  set lane_liberty [file join $lane_views pjc_lane_$corner.lib]
  if {[file exists $lane_liberty]} {
    read_liberty -corner $corner $lane_liberty
  } else {
    puts "load: no $lane_liberty yet, so paths through the lanes are not timed"
  }
}
set_dont_use $kit_dont_use

# Read the design
if {[info exists stage_input]} {
  read_db [file join $results_dir $stage_input.odb]
} else {
  read_verilog $::env(TOP_NETLIST)
  link_design pjc_top
}
read_constraints constraints/pjc_top/func.sdc [file join $reports_dir $stage.sdc.log]
source $kit_rc_script
