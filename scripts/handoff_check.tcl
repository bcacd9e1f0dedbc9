# Integrator's check of the hand-off views

source flow/common/asap7.tcl

proc fail {message} {
  puts "FAIL handoff: $message"
  exit 1
}

foreach name {STEP HANDOFF_DIR WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not given"
  }
}
set step $::env(STEP)
set handoff_dir $::env(HANDOFF_DIR)
set work $::env(WORK)
file mkdir $work
set sram_liberty [file join $kit_dir lib NLDM fakeregfile_128x64.lib]

# Return a hand-off file, which must be there and hold something
proc handoff_file {name} {
  set file [file join $::handoff_dir $name]
  if {![file exists $file] || [file size $file] == 0} {
    fail "$file is missing or empty"
  }
  return $file
}

# Run a reading command and fail on an error or on any warning that it gives
# The openroad logger takes its warnings past log_begin, so there they are copied from the logger instead.
proc read_clean {what log script} {
  set logger [expr {[info commands ::utl::teeFileBegin] ne ""}]
  if {$logger} {
    utl::teeFileBegin $log
  } else {
    log_begin $log
  }
  set failed [catch {uplevel 1 $script} message]
  if {$logger} {
    utl::teeFileEnd
  } else {
    log_end
  }
  if {$failed} {
    fail "$what: $message"
  }
  set channel [open $log]
  set findings [lsearch -all -inline -regexp [split [read $channel] \n] {(?i)warning|error}]
  close $channel
  if {[llength $findings]} {
    foreach line [lrange $findings 0 9] {
      puts "  > $line"
    }
    fail "$what gave [llength $findings] warnings, listed in $log"
  }
  puts "handoff: $what read without a warning"
}

# Port groups timed on both sides of the boundary
# A port may read at most the optimism better in the view than flat, and at most the pessimism worse. Outputs
# read worse because their budgets lose at the port the credit of the clock path shared with the reference
# register, core_clk budgets because flat timing counts them from a lane's register, and some paths because
# the router's timer, which writes the view, reads them lower than OpenSTA.
set groups {
  s_axi_in input {s_axi_*}
  adc_in input {adc_data* adc_mark*}
  s_axi_out output {s_axi_*}
  eq_out output {eq_data* eq_valid*}
}
set optimism 5.0
set pessimism 75.0

# Reset ports whose release bound the view's constraints restate by clock
set resets {core_rst_n axi_rst_n}

# Return the setup or hold slack of a port, which is that of the worst path through it, or INF where none is timed
proc port_slack {port side} {
  set slack [get_property $port slack_$side]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    return INF
  }
  return $slack
}

# Return the setup or hold slack of the worst path from a port to the registers of one clock, or INF
proc release_slack {port clock side} {
  set path [find_timing_paths -from $port -to [get_clocks $clock] -path_delay $side]
  if {$path eq ""} {
    return INF
  }
  set slack [get_property $path slack]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    return INF
  }
  return $slack
}

switch -- $step {
  flat {
    # Time the final layout flat, as the flat timing does: the top's netlist with the lanes' under each instance,
    # each with its parasitics, and the top's constraints with the helper that resolves them
    set corner $::env(CORNER)
    set figures_file $::env(FIGURES)
    source scripts/load_design.tcl
    set top_netlist [handoff_file pjc_top.v]
    set lane_netlist [handoff_file pjc_lane.v]
    set top_spef [handoff_file pjc_top.spef]
    set lane_spef [handoff_file pjc_lane.spef]
    set ::env(NETLIST) [list $top_netlist $lane_netlist]
    set ::env(DESIGN) pjc_top
    set ::env(SDC) constraints/pjc_top/func.sdc
    set ::env(MACRO_LIBS) $sram_liberty
    set spefs [list . $top_spef]
    foreach lane {0 1 2 3 4 5 6 7} {
      lappend spefs u_lane$lane $lane_spef
    }
    set ::env(SPEF) $spefs
    if {[catch {load_design $corner} message]} {
      fail "flat $corner: $message"
    }
    set_propagated_clock [all_clocks]
    puts "handoff: flat top at the $corner corner, [llength [get_cells -hierarchical *]] instances"

    # Every net with a load must have its parasitics
    # Unread inputs and unused outputs have no wire, so the SPEF has nothing for them.
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation \
      -> unannotated names partial]} {
      fail "flat $corner: the parasitic annotation report cannot be read"
    }
    set loaded {}
    foreach name [split [string trim $names] \n] {
      set name [string trim $name]
      set pin [get_pins -quiet $name]
      set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
      if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend loaded $name
      }
    }
    puts "handoff: $unannotated drivers without parasitics, [llength $loaded] of them with a load;\
      $partial partly annotated"
    if {[llength $loaded] || $partial} {
      fail "flat $corner: nets without parasitics in the hand-off SPEF, such as [lindex $loaded 0]"
    }

    # Write the slacks of every port of the groups that meets logic, since an unread input has no path
    set channel [open $figures_file w]
    set count 0
    foreach {group direction patterns} $groups {
      set timed 0
      foreach port [get_ports -quiet -filter "direction == $direction" $patterns] {
        set name [get_full_name $port]
        if {$direction eq "input"} {
          set net [get_nets -quiet $name]
          if {$net eq "" || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            continue
          }
        }
        set max [port_slack $port max]
        set min [port_slack $port min]
        puts $channel [list $group $name $max $min]
        incr timed [expr {$max ne "INF"}]
        incr count
      }
      if {!$timed} {
        fail "flat $corner: no port of $group has a timed path"
      }
    }

    # Write the release slack of each reset at each clock that it releases, the worst over the registers of that
    # clock which the port reaches
    foreach reset $resets {
      set found {}
      foreach end [get_fanout -from [get_ports $reset] -endpoints_only -flat] {
        foreach pin [get_pins -of_objects [get_cells -of_objects $end]] {
          if {![get_property $pin is_register_clock]} continue
          foreach clock [get_property $pin clocks] {
            set clock [get_name $clock]
            foreach side {max min} {
              set slack [port_slack $end $side]
              if {![dict exists $found $clock $side] || [dict get $found $clock $side] eq "INF" ||
                ($slack ne "INF" && $slack < [dict get $found $clock $side])} {
                dict set found $clock $side $slack
              }
            }
          }
        }
      }
      if {![dict size $found]} {
        fail "flat $corner: $reset releases no register"
      }
      dict for {clock slacks} $found {
        puts $channel [list reset $reset $clock [dict get $slacks max] [dict get $slacks min]]
        incr count
      }
      puts "handoff: clocks whose registers $reset releases: [dict keys $found]"
    }
    close $channel
    puts "handoff: flat slacks of $count ports and reset clocks written to $figures_file"
  }

  view {
    # Time the top as one cell of its abstract and timing view, in a wrapper whose ports are the top's
    set corner $::env(CORNER)
    set figures_file $::env(FIGURES)
    if {![file exists $figures_file]} {
      fail "no flat figures in $figures_file"
    }
    set lef [handoff_file pjc_top.lef]
    set liberty [handoff_file pjc_top_$corner.lib]
    set sdc [handoff_file pjc_top_$corner.sdc]
    read_lef $kit_tech_lef
    foreach file $kit_cell_lefs {
      read_lef $file
    }
    read_clean "the top's LEF" [file join $work lef.$corner.log] { read_lef $lef }
    foreach file [kit_liberty $corner] {
      read_liberty $file
    }
    read_clean "the top's $corner Liberty" [file join $work liberty.$corner.log] { read_liberty $liberty }

    # Write the wrapper, one port for each signal pin of the abstract, with buses whole
    set master [[ord::get_db] findMaster pjc_top]
    if {$master eq "NULL"} {
      fail "the LEF holds no macro pjc_top"
    }
    set ports {}
    set bits {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set name [$mterm getName]
      set direction [string tolower [$mterm getIoType]]
      if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
        dict lappend bits $base $bit
        dict set ports $base $direction
      } else {
        dict set ports $name $direction
      }
    }
    set declarations {}
    set connections {}
    dict for {name direction} $ports {
      set range ""
      if {[dict exists $bits $name]} {
        set indices [lsort -integer [dict get $bits $name]]
        set range "\[[lindex $indices end]:[lindex $indices 0]\] "
      }
      lappend declarations "  $direction $range$name;"
      lappend connections "    .$name\($name\)"
    }
    set wrapper [file join $work wrapper.v]
    set channel [open $wrapper w]
    puts $channel "module pjc_top_wrapper ([join [dict keys $ports] {, }]);"
    puts $channel [join $declarations \n]
    puts $channel "  pjc_top u_top (\n[join $connections ",\n"]\n  );"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    link_design pjc_top_wrapper
    puts "handoff: wrapper with [dict size $ports] ports round one pjc_top"

    read_clean "the top's $corner constraints" [file join $work sdc.$corner.log] { read_sdc $sdc }

    # Compare every port with its flat slacks
    set channel [open $figures_file]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    set worst {}
    set failures {}
    set released {}
    foreach line $lines {
      if {[lindex $line 0] eq "reset" && [llength $line] == 5} {
        lassign $line group name clock flat_max flat_min
        set group $name
        dict set released $name $clock 1
      } elseif {[llength $line] == 4} {
        lassign $line group name flat_max flat_min
        set clock ""
      } else {
        fail "$figures_file: cannot read the line '$line'"
      }
      set port [get_ports -quiet $name]
      if {$port eq ""} {
        fail "the wrapper has no port $name"
      }
      if {$clock ne "" && [get_clocks -quiet $clock] eq ""} {
        fail "the view's constraints have no clock $clock"
      }
      set label [expr {$clock eq "" ? $name : "$name at $clock"}]
      foreach side {max min} reference [list $flat_max $flat_min] {
        if {$clock eq ""} {
          set slack [port_slack $port $side]
        } else {
          set slack [release_slack $port $clock $side]
        }
        if {$reference eq "INF" || $slack eq "INF"} {
          if {$reference ne $slack} {
            lappend failures "$label $side: flat $reference, view $slack"
          }
          continue
        }
        if {![string is double -strict $reference]} {
          fail "$figures_file: cannot read the slack '$reference' of $label"
        }
        set difference [expr {$slack - $reference}]
        set good [expr {$difference <= $optimism && $difference >= -$pessimism}]
        if {!$good} {
          lappend failures [format "%s %s: flat %.2f, view %.2f" $label $side $reference $slack]
        }
        set key [list $group $side]
        if {![dict exists $worst $key]} {
          dict set worst $key [list $reference $slack $difference $difference 0]
        }
        lassign [dict get $worst $key] worst_flat worst_view low high compared
        dict set worst $key [list [expr {min($worst_flat, $reference)}] [expr {min($worst_view, $slack)}] \
          [expr {min($low, $difference)}] [expr {max($high, $difference)}] [incr compared]]
      }
    }
    # Fail on a clock that a reset releases in the view but not in flat timing
    foreach reset $resets {
      if {![dict exists $released $reset]} {
        fail "$figures_file: no flat release slack of $reset"
      }
      foreach clock [all_clocks] {
        set clock [get_name $clock]
        if {![dict exists $released $reset $clock] && [release_slack [get_ports $reset] $clock max] ne "INF"} {
          lappend failures "$reset at $clock max: timed in the view, not flat"
        }
      }
    }

    # Print the worst of each group and each reset
    # A reset has no hold check on either side, so only its setup row is printed.
    puts [format "handoff: %-10s %-4s %6s %10s %10s %19s" group side count "worst flat" "worst view" "view - flat"]
    set rows {}
    foreach {group direction patterns} $groups {
      lappend rows $group {max min}
    }
    foreach reset $resets {
      lappend rows $reset max
    }
    foreach {group sides} $rows {
      foreach side $sides {
        if {![dict exists $worst [list $group $side]]} {
          fail "$corner: no timed $side path of $group to compare"
        }
        lassign [dict get $worst [list $group $side]] worst_flat worst_view low high compared
        puts [format "handoff: %-10s %-4s %6d %10.2f %10.2f %8.2f to %7.2f" $group $side $compared $worst_flat \
          $worst_view $low $high]
      }
    }
    if {[llength $failures]} {
      foreach failure [lrange $failures 0 9] {
        puts "  > $failure"
      }
      fail "$corner: [llength $failures] port slacks of the view lie outside $optimism ps better and $pessimism ps\
        worse than flat timing"
    }
    puts "PASS handoff: the $corner view times [llength $lines] ports and reset clocks within $optimism ps better\
      and $pessimism ps worse than flat timing"
  }

  sdc {
    # Read a level's constraints into its netlist, with no helper, and time it on the hand-off parasitics
    set level $::env(LEVEL)
    set mode $::env(MODE)
    set netlist [handoff_file $level.v]
    set spef [handoff_file $level.spef]
    set sdc [handoff_file $level.$mode.sdc]
    foreach file [kit_liberty slow] {
      read_liberty $file
    }
    if {$level eq "pjc_top"} {
      read_liberty $sram_liberty
      read_clean "the lane's slow Liberty" [file join $work $level.lane_liberty.log] {
        read_liberty [handoff_file pjc_lane_slow.lib]
      }
    }
    read_verilog $netlist
    link_design $level
    read_spef $spef
    read_clean "$level $mode constraints" [file join $work $level.$mode.log] { read_sdc $sdc }
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    if {![string is double -strict $setup] || ![string is double -strict $hold]} {
      fail "$level $mode: no worst slack"
    }
    puts [format "PASS handoff: %s %s constraints read alone, slow corner setup %.1f ps, hold %.1f ps" \
      $level $mode $setup $hold]
  }

  default {
    fail "STEP $step is not flat, view or sdc"
  }
}
