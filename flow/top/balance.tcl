# pjc_top clock balance on the routed, extracted wires

# The clock stage sets the trunks' delay cells on global routes, which missed the extracted wires by up to
# 70 ps on the release 1.1 layout (runs/r12_release.rst). This stage measures every trunk, tap and the two chain
# heads on the routed top's extracted wires at both corners, adds or takes out delay cells, routes the nets
# that changed, and measures again.

set stage balance
set stage_input route
set stage_modes [dict create func constraints/pjc_top/func.sdc scan_shift constraints/pjc_top/scan_shift.sdc]
source flow/top/load.tcl
source flow/top/clocks.tcl
source flow/top/trunks.tcl

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
set delay_buffer BUFx4_ASAP7_75t_SL
set rounds 2
set shift_budget 45.0
set shift_budget_range 25.0
set shift_view_lag 5.0

# Scenes of the functional mode, where the clock targets stand
set corner_scene {slow func_slow fast func_fast}
proc scene_mean {pins corner} {
  mean_of [pin_arrivals core_clk [dict get $::corner_scene $corner] $pins]
}

# Return the cells of a delay chain, named by its prefix and a number, from the source end to the pin it feeds
# The chain stands between the net of its first cell's input and the pin. Each cell drives the next alone
proc delay_chain {pin_iterm pattern} {
  set cells {}
  set net [$pin_iterm getNet]
  while 1 {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp "^${pattern}\[0-9\]*$" [$driver getName]]} break
    if {[llength [net_loads $net]] != 1} {
      error "balance: [$driver getName] drives [llength [net_loads $net]] cells, not one"
    }
    set cells [linsert $cells 0 $driver]
    set net [[$driver findITerm A] getNet]
  }
  return $cells
}

# Take a buffer out of a chain: its loads go to its input net, and both nets lose their wires
proc take_out {inst} {
  set in [[$inst findITerm A] getNet]
  set out [[$inst findITerm Y] getNet]
  foreach iterm [$out getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $in
    }
  }
  lappend ::touched_nets [$in getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out
}

# Put count delay cells ahead of a pin, from a point in um and one step apart
proc put_in {iterm count start step name} {
  lassign $start x y
  lassign $step dx dy
  set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  for {set i 0} {$i < $count} {incr i} {
    set buffer [insert_buffer -buffer_cell $::delay_buffer -load_pins [list $pin] -location [list $x $y] \
      -buffer_name $name -net_name ${name}_net]
    set inst [$::block findInst [get_full_name $buffer]]
    lappend ::new_cells [$inst getName]
    lappend ::touched_nets [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]
    set pin "[$inst getName]/A"
    set x [expr {$x + $dx}]
    set y [expr {$y + $dy}]
  }
}

# Change a chain by count cells: add ahead of the pin under a name, or take out from the source end the
# cells that the pattern names. Return the change made, which taking out bounds by the chain's length
proc change_chain {iterm pattern name count start step} {
  if {$count > 0} {
    put_in $iterm $count $start $step $name
    return $count
  }
  set chain [delay_chain $iterm $pattern]
  set count [expr {max($count, -[llength $chain])}]
  foreach inst [lrange $chain 0 [expr {-$count - 1}]] {
    take_out $inst
  }
  return $count
}

# Delay of one delay cell and its wire at each corner, the mean over the trunks' chains as routed
proc cell_unit {corner} {
  set scene [dict get $::corner_scene $corner]
  set steps {}
  foreach inst [$::block getInsts] {
    if {![regexp {_(delay|balance)[0-9]*[0-9]$} [$inst getName]] || [[$inst getMaster] getName] ne $::delay_buffer} continue
    set from [get_pins "[$inst getName]/A"]
    set loads [net_loads [[$inst findITerm Y] getNet]]
    if {[llength $loads] != 1} continue
    set next [lindex $loads 0]
    set to_name [expr {[string match BUF* [[$next getMaster] getName]] ? "A" : "CLK"}]
    set to [get_pins -quiet "[$next getName]/$to_name"]
    if {![llength $to]} continue
    set a [pin_arrivals core_clk $scene $from]
    set b [pin_arrivals core_clk $scene $to]
    if {[dict size $a] && [dict size $b]} {
      lappend steps [expr {[mean_of $b] - [mean_of $a]}]
    }
  }
  if {[llength $steps] < 4} {
    error "balance: only [llength $steps] delay cells timed at the $corner corner"
  }
  expr {[tcl::mathop::+ {*}$steps] / [llength $steps]}
}

# Cells to add (positive) or take out for a gap, judged at the slow corner
# The insertion and the skew are largest there. The top's SLVT trunks and the lanes' trees scale apart between
# the corners by about 7 ps, so a count from both corners' mean took out cells that the slow corner needed
proc cells_for {gaps units} {
  expr {int(round([lindex $gaps 0] / [lindex $units 0]))}
}

# The trunks' tap nets: the nets of the trunk buffers that drive no other trunk buffer or delay cell
proc trunk_taps {name} {
  set taps {}
  foreach inst [$::block getInsts] {
    if {![regexp "^${name}_trunk_\[0-9\]+$" [$inst getName]]} continue
    set net [output_net $inst]
    set inner 0
    foreach load [net_loads $net] {
      if {[regexp "^${name}_(trunk_|balance|delay)" [$load getName]]} {
        set inner 1
      }
    }
    if {!$inner} {
      lappend taps [$net getName]
    }
  }
  lsort -dictionary $taps
}

# The CLK pins of the two chain heads, which the sign-off holds within 5% of the period of their mean
proc chain_heads {} {
  set heads {}
  foreach port {scan_in[32] scan_in[33]} {
    set nets [list [[$::block findBTerm $port] getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
          lappend nets [output_net $inst]
        } elseif {[[$iterm getMTerm] getName] eq "SI"} {
          lappend heads [$inst findITerm CLK]
        }
      }
    }
  }
  if {[llength $heads] != 2} {
    error "balance: found [llength $heads] heads of the top's core_clk chains, not 2"
  }
  return $heads
}

# Measure every group at both corners and write one line for each
proc measure {label} {
  global lane_latency report
  set result [dict create]
  set lane_pins [get_pins u_lane*/core_clk]
  foreach corner {slow fast} {
    dict set result target $corner [expr {[scene_mean $lane_pins $corner] + [dict get $lane_latency $corner]}]
  }
  set line [format "balance %s: target (lanes' pins plus the lane's latest register) %.1f ps (slow) %.1f ps (fast)" \
    $label [dict get $result target slow] [dict get $result target fast]]
  puts $line
  puts $report $line
  foreach name {register estimator sram} {
    set taps [trunk_taps $name]
    set groups [tap_sinks $taps]
    dict set result $name taps $taps
    dict set result $name groups $groups
    foreach corner {slow fast} {
      dict set result $name mean $corner [scene_mean [concat {*}$groups] $corner]
      set means {}
      foreach group $groups {
        lappend means [expr {[llength $group] ? [scene_mean $group $corner] : "none"}]
      }
      dict set result $name taps_mean $corner $means
    }
    set line [format "balance %s: %s trunk, %d sinks, mean %.1f ps (slow) %.1f ps (fast); taps (slow) %s" $label $name \
      [llength [concat {*}$groups]] [dict get $result $name mean slow] [dict get $result $name mean fast] \
      [join [lmap value [dict get $result $name taps_mean slow] { expr {$value eq "none" ? $value : [format %.1f $value]} }] " "]]
    puts $line
    puts $report $line
  }
  set heads [chain_heads]
  dict set result heads $heads
  foreach corner {slow fast} {
    lassign [lmap iterm $heads { scene_mean [get_pins "[[$iterm getInst] getName]/CLK"] $corner }] first second
    dict set result heads_at $corner [list $first $second]
  }
  set regfile_core [get_pins -of_objects [get_cells u_regfile.*] -filter "is_clock == 1"]
  set axi_pins [all_registers -clock axi_clk -clock_pins]
  foreach corner {slow fast} {
    set scene [dict get $::corner_scene $corner]
    dict set result axi_gap $corner [expr {[mean_of [pin_arrivals core_clk $scene $regfile_core]] - \
      [mean_of [pin_arrivals axi_clk $scene $axi_pins]]}]
  }
  set line [format "balance %s: chain heads %s at %.1f and %.1f ps (slow), %.1f and %.1f ps (fast); axi_clk %.1f ps (slow) %.1f ps (fast) ahead of the register file's core_clk" \
    $label [join [lmap iterm $heads { [$iterm getInst] getName }] " and "] {*}[dict get $result heads_at slow] \
    {*}[dict get $result heads_at fast] [dict get $result axi_gap slow] [dict get $result axi_gap fast]]
  puts $line
  puts $report $line
  return $result
}

set lane_latency [dict create slow [lane_tree_latency [file join $lane_views pjc_lane_slow.lib]] \
  fast [lane_tree_latency [file join $lane_views pjc_lane_fast.lib]]]
set report [open [file join $reports_dir balance.txt] w]
set lift 5.0

# Return the index of the group that holds a pin, or -1
proc group_of {groups pin} {
  set name [get_full_name $pin]
  set k 0
  foreach group $groups {
    foreach member $group {
      if {[get_full_name $member] eq $name} {
        return $k
      }
    }
    incr k
  }
  return -1
}

# The last cell of the axi_clk delay chain, which drives the whole axi_clk tree
proc axi_tree_root {} {
  set found {}
  foreach inst [$::block getInsts] {
    if {![regexp {^axi_clock_delay[0-9]*$} [$inst getName]]} continue
    set inner 0
    foreach load [net_loads [output_net $inst]] {
      if {[string match axi_clock_delay* [$load getName]]} {
        set inner 1
      }
    }
    if {!$inner} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "balance: [llength $found] ends of the axi_clk delay chain, not one"
  }
  lindex $found 0
}

proc log {text} {
  puts $text
  puts $::report $text
}

# The trunks' cells are kept from repair as built. This stage edits them, and keeps them again after
set kept_cells {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend kept_cells [$inst getName]
  }
}
unset_dont_touch [get_cells $kept_cells]

# A delay chain ahead of a pin runs west along the row
proc tap_chain {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  list [expr {$x / 1000.0 - 5.0}] [expr {$y / 1000.0}]
}

extract_stage $stage
set state [measure routed]
for {set round 1} {$round <= $rounds} {incr round} {
  set units [list [cell_unit slow] [cell_unit fast]]
  log [format "balance round %d: a delay cell with its wire takes %.1f ps (slow) and %.1f ps (fast)" $round {*}$units]
  set ::touched_nets {}
  set ::new_cells {}
  set changes 0
  set shifts [dict create]
  global_route -start_incremental

  # Each trunk to the target at its root, then each tap to the target with what the root moved
  # A trunk's root cells move all its taps alike, so the root takes the mean over the taps and the taps the rest
  foreach name {register estimator sram} column {1 2 3} {
    set gaps [lmap corner {slow fast} {
      expr {[dict get $state target $corner] - [dict get $trunk_lead $name $corner] - \
        [dict get $state $name mean $corner]}
    }]
    set root_pin [[$block findInst [dict get {register register_trunk_1 estimator u_est_gate.u_icg
      sram u_ram_gate.u_icg} $name]] findITerm [dict get {register A estimator CLK sram CLK} $name]]
    lassign [[$root_pin getInst] getLocation] x y
    set made [change_chain $root_pin ${name}_delay ${name}_delay [cells_for $gaps $units] \
      [list [expr {$x / 1000.0 - 2.0 * $column}] [expr {$y / 1000.0}]] {0.0 -5.0}]
    set root_shift [lmap unit $units { expr {$made * $unit} }]
    log [format "balance round %d: %s trunk %.1f ps (slow) %.1f ps (fast) from the target, %+d cells at its root" \
      $round $name {*}$gaps $made]
    incr changes [expr {abs($made)}]
    set k 0
    foreach tap [dict get $state $name taps] group [dict get $state $name groups] {
      set made 0
      if {[llength $group]} {
        set tap_gaps [lmap corner {slow fast} index {0 1} {
          expr {[dict get $state target $corner] - [dict get $trunk_lead $name $corner] \
            - [lindex [dict get $state $name taps_mean $corner] $k] - [lindex $root_shift $index]}
        }]
        set tap_input [[net_driver [$block findNet $tap]] findITerm A]
        lassign [[$tap_input getInst] getLocation] x y
        set made [change_chain $tap_input ${name}_balance\[0-9\] ${name}_balance$k [cells_for $tap_gaps $units] \
          [list [expr {$x / 1000.0 - 5.0}] [expr {$y / 1000.0}]] {-5.0 0.0}]
        if {$made} {
          log [format "balance round %d: %s tap %d %.1f ps (slow) %.1f ps (fast) from the target, %+d cells" \
            $round $name $k {*}$tap_gaps $made]
        }
        incr changes [expr {abs($made)}]
      }
      dict set shifts $name $k [lmap unit $units shift $root_shift { expr {$shift + $made * $unit} }]
      incr k
    }
  }

  # Bring the chain heads within a cell of each other, from their arrivals with the shifts above
  set heads [dict get $state heads]
  set expected {}
  foreach corner {slow fast} index {0 1} {
    set at {}
    foreach iterm $heads arrival [dict get $state heads_at $corner] {
      set pin [get_pins "[[$iterm getInst] getName]/CLK"]
      set shift 0.0
      foreach name {register estimator sram} {
        set k [group_of [dict get $state $name groups] $pin]
        if {$k >= 0} {
          set shift [lindex [dict get $shifts $name $k] $index]
        }
      }
      lappend at [expr {$arrival + $shift}]
    }
    lappend expected $at
  }
  set gaps [lmap at $expected { expr {[lindex $at 0] - [lindex $at 1]} }]
  set early [expr {[lindex $gaps 0] > 0 ? 1 : 0}]
  set count [expr {abs([cells_for $gaps $units])}]
  set made [change_chain [lindex $heads $early] head_delay head_delay $count \
    [tap_chain [lindex $heads $early]] {-5.0 0.0}]
  log [format "balance round %d: chain heads %.1f ps (slow) %.1f ps (fast) apart as expected, %+d cells ahead of %s" \
    $round {*}$gaps $made [[[lindex $heads $early] getInst] getName]]
  incr changes $made

  # The axi_clk tree follows the register file's core_clk, as the clock stage set it
  set regfile_pins [get_pins -of_objects [get_cells u_regfile.*] -filter "is_clock == 1"]
  set gaps {}
  foreach corner {slow fast} index {0 1} {
    # The register file's axi_clk registers stand in no tap's group and are left out
    set moved {}
    foreach pin $regfile_pins {
      set k [group_of [dict get $state register groups] $pin]
      if {$k >= 0} {
        lappend moved [lindex [dict get $shifts register $k] $index]
      }
    }
    if {![llength $moved]} {
      error "balance: no register of the register file stands in the register trunk's taps"
    }
    lappend gaps [expr {[dict get $state axi_gap $corner] + [tcl::mathop::+ {*}$moved] / [llength $moved]}]
  }
  set axi_root [axi_tree_root]
  lassign [$axi_root getLocation] x y
  set made [change_chain [$axi_root findITerm A] axi_clock_delay axi_clock_delay [cells_for $gaps $units] \
    [list [expr {$x / 1000.0}] [expr {$y / 1000.0 - 1.0}]] {0.0 -1.0}]
  log [format "balance round %d: axi_clk %.1f ps (slow) %.1f ps (fast) ahead of the register file as expected, %+d cells" \
    $round {*}$gaps $made]
  incr changes [expr {abs($made)}]

  # Centre each lane's shift offset in its budget at both corners
  # In scan shift a lane's core_clk pin must see scan_clk 45 ps within 25 ps after its scan_clk pin. The lane
  # trunk and the scan trunk part by a few ps between the two halves of the row, which put lane 4 at 70 ps at
  # SS on the narrowed floorplan, so a lane whose offset sits clearly nearer an edge of the budget than it
  # would with delay cells ahead of its scan_clk pin gets them. The flat check reads each pin at the first cell
  # inside the lane, which the lane's view leaves out, and read the offsets 4.7 to 6.3 ps larger than this
  # stage at both corners, so the budget is judged here that much earlier
  for {set k 0} {$k < 8} {incr k} {
    set lane [$block findInst u_lane$k]
    set offsets [lmap corner {slow fast} {
      set scene scan_shift_$corner
      expr {[mean_of [pin_arrivals scan_clk $scene [get_pins u_lane$k/core_clk]]] - \
        [mean_of [pin_arrivals scan_clk $scene [get_pins u_lane$k/scan_clk]]]}
    }]
    set pin [$lane findITerm scan_clk]
    set have [llength [delay_chain $pin scan_offset$k]]
    set best 0
    set best_margin -1e9
    for {set n [expr {-$have}]} {$n <= 2} {incr n} {
      set margin [tcl::mathfunc::min {*}[lmap offset $offsets unit $units {
        expr {$shift_budget_range - abs($offset + $shift_view_lag - $n * $unit - $shift_budget)}
      }]]
      if {$margin > $best_margin + 2.0 || ($n == 0 && $margin >= $best_margin - 2.0)} {
        set best $n
        set best_margin $margin
      }
    }
    set box [$pin getBBox]
    set made [change_chain $pin scan_offset$k scan_offset$k $best \
      [list [expr {([$box xMin] + [$box xMax]) / 2000.0 - 5.0}] [expr {[$box yMax] / 1000.0 + 1.0}]] {-5.0 0.0}]
    log [format "balance round %d: lane %d shift offset %.1f ps (slow) %.1f ps (fast), %+d cells ahead of its scan_clk pin" \
      $round $k {*}$offsets $made]
    incr changes [expr {abs($made)}]
  }

  if {!$changes} {
    global_route -end_incremental
    log "balance round $round: nothing to change"
    break
  }

  # Place the new cells with every other cell held, and route the changed nets again
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getName] ni $::new_cells && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  lappend kept_cells {*}$::new_cells
  foreach name [lsort -unique $::touched_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  route_detail M2 M7 [file join $reports_dir balance.drc.rpt]
  extract_stage $stage
  set state [measure "round $round"]
}
close $report
set kept_cells [lmap name $kept_cells { expr {[$block findInst $name] ne "NULL" ? $name : [continue]} }]
set_dont_touch [get_cells $kept_cells]
puts "balance: [llength $kept_cells] cells kept as built"
report_stage balance
set stage_overflow 0
set stage_violations 0
set wire_source extracted
save_stage $stage
source flow/top/reports.tcl
