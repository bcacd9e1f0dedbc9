# pjc_top design loading

source flow/common/asap7.tcl
source flow/common/stage.tcl

set build $::env(TOP_BUILD)
set results_dir $build
set reports_dir [file join $build reports]
set lane_views $::env(LANE_VIEW_DIR)
file mkdir $reports_dir
set_thread_count $::env(THREADS)

# Read the router's own settings, where the make include names them
# Stages ask for them by name, and a setting that is not there is left out
if {[info exists ::env(TOP_HOOKS)] && $::env(TOP_HOOKS) ne ""} {
  source $::env(TOP_HOOKS)
}
proc stage_hook_value {name} {
  if {[info exists ::stage_hooks] && [dict exists $::stage_hooks $name]} {
    return [dict get $::stage_hooks $name]
  }
  return {}
}
proc stage_hook {name args} {
  if {[info commands ::hook_$name] ne ""} {
    return [::hook_$name {*}$args]
  }
  return {}
}

# Read the physical views
read_lef $kit_tech_lef
foreach file $kit_cell_lefs {
  read_lef $file
}
read_lef [file join $kit_dir lef fakeregfile_128x64.lef]
read_lef [file join $lane_views pjc_lane.lef]

# Read the timing views
# Stages before the clock tree time setup at the slow corner and hold at both, in the functional mode. Stages
# behind it name their modes in stage_modes and get a scene for each mode at each corner
set lane_libraries {}
foreach corner {slow fast} {
  set lane_liberty [file join $lane_views pjc_lane_$corner.lib]
  if {[file exists $lane_liberty]} {
    dict set lane_libraries $corner $lane_liberty
  } else {
    puts "load: no $lane_liberty yet, so paths through the lanes are not timed"
  }
}
set ram_liberty [file join $kit_dir lib NLDM fakeregfile_128x64.lib]
if {[info exists stage_modes]} {
  foreach corner {slow fast} {
    foreach file [kit_liberty $corner] {
      read_liberty $file
    }
    read_liberty [dict get $lane_libraries $corner]
  }
  read_liberty $ram_liberty
} else {
  define_corners slow fast
  foreach corner {slow fast} {
    foreach file [kit_liberty $corner] {
      read_liberty -corner $corner $file
    }
    read_liberty -corner $corner $ram_liberty
    if {[dict exists $lane_libraries $corner]} {
      read_liberty -corner $corner [dict get $lane_libraries $corner]
    }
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

# Read the constraints
# The SRAM has a typical view only, so both corners' scenes take it
if {[info exists stage_modes]} {
  set corner_libraries [dict create \
    slow [concat [lmap library [get_libs *_SS_*] { get_name $library }] pjc_lane_slow fakeregfile_128x64] \
    fast [concat [lmap library [get_libs *_FF_*] { get_name $library }] pjc_lane_fast fakeregfile_128x64]]
  set report_scenes {}
  dict for {mode sdc} $stage_modes {
    set_mode $mode
    foreach corner {slow fast} {
      define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_libraries $corner]
      lappend report_scenes ${mode}_$corner
    }
  }
  set ::clock_tree_built 1
  dict for {mode sdc} $stage_modes {
    read_constraints $sdc [file join $reports_dir $stage.$mode.sdc.log] $mode
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode [lindex [dict keys $stage_modes] 0]
} else {
  set report_scenes {slow fast}
  read_constraints constraints/pjc_top/func.sdc [file join $reports_dir $stage.sdc.log]
}
source $kit_rc_script
stage_hook design_loaded
