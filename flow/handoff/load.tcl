# Hand-off sessions

source flow/common/asap7.tcl
source flow/common/stage.tcl

set final_dir $::env(FINAL_DIR)
set lane_views $::env(LANE_VIEW_DIR)
set handoff_dir $::env(HANDOFF_DIR)
set log_dir [file join $handoff_dir logs]
file mkdir $log_dir
set_thread_count $::env(THREADS)

set sram_lef [file join $kit_dir lef fakeregfile_128x64.lef]
set sram_liberty [file join $kit_dir lib NLDM fakeregfile_128x64.lib]

# Read the kit's LEF, and at the top the SRAM's and the lane's
proc read_level_lefs {level} {
  global kit_tech_lef kit_cell_lefs sram_lef lane_views
  read_lef $kit_tech_lef
  foreach file $kit_cell_lefs {
    read_lef $file
  }
  if {$level eq "pjc_top"} {
    read_lef $sram_lef
    read_lef [file join $lane_views pjc_lane.lef]
  }
}

# Return the Liberty files of a level at one corner
# The SRAM has a typical view only, so every corner takes it.
proc level_liberty {level corner} {
  global sram_liberty lane_views
  set files [kit_liberty $corner]
  if {$level eq "pjc_top"} {
    lappend files $sram_liberty [file join $lane_views pjc_lane_$corner.lib]
  }
  return $files
}

# Return the library names of a level at one corner, for a scene
proc level_libraries {level corner} {
  global kit_corner_names
  set names [lmap library [get_libs *_[dict get $kit_corner_names $corner]_*] { get_name $library }]
  if {$level eq "pjc_top"} {
    lappend names pjc_lane_$corner fakeregfile_128x64
  }
  return $names
}

# Open the final layout with its extracted wires
proc open_final {level} {
  global final_dir handoff_dir kit_rc_script
  puts "Reading [file join $final_dir 6_final.odb]"
  read_db [file join $final_dir 6_final.odb]
  source $kit_rc_script
  read_spef [file join $handoff_dir $level.spef]
}

# Return the commands of a written SDC file, each on one line and without comments
proc sdc_commands {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set commands {}
  foreach line [split [string map [list "\\\n" " "] $text] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
      lappend commands [regsub -all {\s+} $line " "]
    }
  }
  return $commands
}

# Write a hand-off SDC: a title, the units its values are in, and the commands
proc write_handoff_sdc {file title commands} {
  set channel [open $file w]
  puts $channel "# $title"
  puts $channel ""
  puts $channel "set_units -time ps -capacitance fF"
  foreach command $commands {
    puts $channel $command
  }
  close $channel
  puts "Wrote $file, [llength $commands] commands"
}
