# pjc_top floorplan

set stage floorplan
source flow/top/load.tcl
source flow/common/scan.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[$db getTech] getDbUnitsPerMicron]

proc microns {value} {
  expr {double($value) / $::dbu}
}

proc snap_down {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}

proc snap_up {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}

# Measure the blocks and the site
set lane_master [$db findMaster pjc_lane]
set lane_width [microns [$lane_master getWidth]]
set lane_height [microns [$lane_master getHeight]]
set ram_master [$db findMaster fakeregfile_128x64]
set ram_width [microns [$ram_master getWidth]]
set ram_height [microns [$ram_master getHeight]]
set site [[$db findMaster $kit_tap_cell] getSite]
set site_name [$site getName]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

set lane_count [llength [get_cells u_lane*]]

# Measure the top's own cells, with their flops as scan flops
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[scan_twin $master] ne "NULL"} {
    set master [scan_twin $master]
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  incr cell_count
}
puts [format "floorplan: %d lanes of %.3f x %.3f um, top cells %d, %.1f um2 with scan flops" \
  $lane_count $lane_width $lane_height $cell_count $cell_area]

# Margins and steps
# Snap the lanes' origins to 0.576 um in x and 0.192 um in y, the common steps of the vertical (M3, M5, M7)
# and horizontal (M4, M6) track pitches, so the lanes' pins stay on the top's tracks
set x_step 0.576
set y_step 0.192
set utilization 0.52
set south_rows 8
set halo 0.54
set strip_floor 15.0
if {[info exists ::env(STRIP_FLOOR)]} {
  set strip_floor $::env(STRIP_FLOOR)
}

# Core margins
# Four rows (1.08 um) between the die edge and the core on every side. The west edge takes the clock, reset,
# AXI4-Lite, rx_clk and top chain ports on M4 and M6, the south edge the ADC ports and the north edge the
# equalizer and lane chain ports on M5; each port's pin and its wire to the port buffer in the first row stand
# in the margin, and the pin placer keeps the same distance from every corner. The east edge has no port, but
# its margin closes the M5 and M7 straps' ends and the east margin's nets, which turn at lane 7's east edge,
# are kept inside the core
set core_margin [expr {4 * $row_height}]

# Read a routing layer's pitch, width and spacing in um
proc layer_rules {name} {
  set layer [[ord::get_db_tech] findLayer $name]
  list [microns [$layer getPitch]] [microns [$layer getWidth]] [microns [$layer getSpacing]]
}
lassign [layer_rules M3] m3_pitch m3_width m3_spacing
lassign [layer_rules M5] m5_pitch m5_width m5_spacing
lassign [layer_rules M7] m7_pitch m7_width m7_spacing

# Vertical tracks of a pin gap of this width, between the SRAM's obstruction (M1 to M4) and the lane's (M1 to
# M6): M3 keeps its spacing to both, M5 only to the lane's
proc gap_tracks {gap} {
  set m3 [expr {int(floor(($gap - 2 * ($::m3_spacing + $::m3_width / 2)) / $::m3_pitch + 1e-6)) + 1}]
  set m5 [expr {int(floor(($gap - ($::m5_spacing + $::m5_width / 2)) / $::m5_pitch + 1e-6)) + 1}]
  expr {max($m3, 0) + max($m5, 0)}
}

# Count the distinct nets on an SRAM's pins that turn onto vertical tracks in its pin gap
# The 128 data pins face the lane's pins and cross the gap straight on M4. The 64 mask pins share one tie net
# (place.tcl), so they count once
set ram_inst ""
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $ram_master} {
    set ram_inst $inst
    break
  }
}
set gap_nets {}
foreach iterm [$ram_inst getITerms] {
  set pin [[$iterm getMTerm] getName]
  if {[$iterm getNet] eq "NULL" || [regexp {^(rdata_out|wdata_in)\[} $pin]} continue
  if {[[$iterm getNet] getSigType] in {POWER GROUND}} continue
  if {[regexp {^wmask_in\[} $pin]} {
    lappend gap_nets mask_tie
  } else {
    lappend gap_nets [[$iterm getNet] getName]
  }
}
set gap_nets [llength [lsort -unique $gap_nets]]

# Channels
# A channel holds its SRAM, the clearance to the lane or core edge on its west and the pin gap to its own lane.
# The clearance is one 0.192 um step of the block origins. Nothing of the two blocks meets across it: the lane's
# metal stays 0.216 um inside its edge, and the SRAM has no layout of its own and its grid's straps end inside
# it. A channel is the smallest multiple of the lanes' x step whose pin gap has a vertical track for every net
# that turns there
set ram_clearance $y_step
set channel_width [snap_up [expr {$ram_width + $ram_clearance}] $x_step]
while {[gap_tracks [expr {$channel_width - $ram_width - $ram_clearance}]] < $gap_nets} {
  set channel_width [expr {$channel_width + $x_step}]
}
puts [format "floorplan: pin gap %.3f um with %d vertical tracks for %d nets" \
  [expr {$channel_width - $ram_width - $ram_clearance}] [gap_tracks [expr {$channel_width - $ram_width - $ram_clearance}]] \
  $gap_nets]

# SRAM 0's and SRAM 7's read data also feed the wrap buses, so 48 nets of each also run along their pin gaps.
# Their channels take one more x step, and those nets may also turn on M5 over the SRAM's pin edge
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $ram_master} continue
  regexp {^u_ram(\d+)\W} [$inst getName] -> k
  set branches($k) 0
  foreach iterm [$inst getITerms] {
    if {[regexp {^rdata_out\[} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL" &&
        [llength [[$iterm getNet] getITerms]] > 2} {
      incr branches($k)
    }
  }
  set channel($k) [expr {$channel_width + ($branches($k) ? $x_step : 0.0)}]
}

# Channel 0
# Both wrap buses also run north through channel 0, past SRAM 0's M7 straps: lane 0's west inputs from the wrap
# registers in the strip, and SRAM 0's read data, which lane 7 takes as its east inputs. Their nets run along the
# strip on M6 and turn on M5 or M7 (place.tcl), whose free tracks are counted against them once the grid stands
# (below)
set wrap_nets 0
foreach pin [get_pins [list {u_lane0/nb_west_in[*]} "u_lane[expr {$lane_count - 1}]/nb_east_in\[*\]"]] {
  if {[llength [get_nets -quiet -of_objects $pin]]} {
    incr wrap_nets
  }
}
set first_lane_x [snap_up [expr {$core_margin + $channel(0)}] $x_step]
set lane_x(0) $first_lane_x
for {set k 1} {$k < $lane_count} {incr k} {
  set lane_x($k) [expr {$lane_x([expr {$k - 1}]) + $lane_width + $channel($k)}]
}

# East margin
# Lane 7's connected east pins (its east outputs are open) reach it there on M5 or M7: the nets at the two
# layers' combined track density, plus room for one M7 strap with its spacing, plus the spacing to lane 7's
# edge. The straps that fall there are counted against the nets once the grid stands (below)
set east_nets 0
foreach pin [get_pins "u_lane[expr {$lane_count - 1}]/nb_east_in\[*\]"] {
  if {[llength [get_nets -quiet -of_objects $pin]]} {
    incr east_nets
  }
}
set east_margin [expr {$east_nets / (1.0 / $m5_pitch + 1.0 / $m7_pitch) + 0.544 + 2 * $m7_spacing + \
  $m5_spacing + $m5_width / 2}]

# Lay out the lane row
set lane_y [snap_up [expr {$core_margin + $south_rows * $row_height}] $y_step]
set lane_top [expr {$lane_y + $lane_height}]
proc core_right_edge {last_lane_x east} {
  set right [expr {$last_lane_x + $::lane_width + $east}]
  expr {$::core_margin + [snap_up [expr {$right - $::core_margin}] $::site_width]}
}
set last [expr {$lane_count - 1}]
set core_right [core_right_edge $lane_x($last) $east_margin]
set core_width [expr {$core_right - $core_margin}]
puts [format "floorplan: channel 0 %.3f um, channels 1 to %d %s um, east margin %.3f um for %d nets" \
  [expr {$first_lane_x - $core_margin}] $last [join [lmap k [lrange [lsort -integer [array names channel]] 1 end] {
  format %.3f $channel($k) }] " "] [expr {$core_right - $lane_x($last) - $lane_width}] $east_nets]

# The largest built strip that keeps a die of this width within an area, and that die's area
proc built_strip {die_width area} {
  set core_height [expr {floor(($area / $die_width - 2 * $::core_margin) / $::row_height + 1e-6) * $::row_height}]
  set strip [expr {$::core_margin + $core_height - $::lane_top}]
  list $strip [expr {$die_width * ($core_height + 2 * $::core_margin)}]
}

# Compare the widths of the outline recovery with the release 1.1 layout, by the same rules
set goal_area 0.0
set limits [open signoff/pjc_top.limits.toml]
if {![regexp {figure = "die_area_um2"\s*\nmax = ([0-9.]+)} [read $limits] -> goal_area]} {
  error "floorplan: no die_area_um2 goal in signoff/pjc_top.limits.toml"
}
close $limits
puts "floorplan: candidates for the ${goal_area} um2 outline (channel 0, channels, east margin; die width; strip; area)"
foreach {ch0 ch east} {11.52 11.52 6.0  10.368 9.792 3.8  9.792 9.792 2.0  10.368 9.216 3.8  10.368 9.216 2.0} {
  set width [expr {[core_right_edge [expr {[snap_up [expr {$core_margin + $ch0}] $x_step] + \
    ($lane_count - 1) * ($lane_width + $ch)}] $east] + $core_margin}]
  lassign [built_strip $width $goal_area] strip area
  puts [format "floorplan:   %6.3f %6.3f %5.3f  %8.3f um  %6.3f um  %8.1f um2" $ch0 $ch $east $width $strip $area]
}

# Size the north strip
# The strip holds all of the top's logic, since the channels are kept for buffers. At 52% it would need only a
# few um, but it also carries every wire along the row. At the outline's width, strips of 15, 14.5 and 14 um
# routed; 14 um came out with 89 ps of skew across the hierarchy on the extracted wires and 15 um with 73 ps,
# so the strip is at least 15 um
set strip_height [expr {$cell_area / $utilization / $core_width + $halo}]
set strip_derived $strip_height
if {$strip_height < $strip_floor} {
  set strip_height $strip_floor
}
set core_height [snap_up [expr {$lane_top + $strip_height - $core_margin}] $row_height]
set core_top [expr {$core_margin + $core_height}]
set die_width [expr {$core_right + $core_margin}]
set die_height [expr {$core_top + $core_margin}]
set strip_area [expr {$core_width * ($core_top - $lane_top - $halo)}]
puts [format "floorplan: strip %.3f um (%.3f um at 52%%), die %.3f x %.3f um" \
  [expr {$core_top - $lane_top}] $strip_derived $die_width $die_height]
puts [format "floorplan: top cells fill %.1f%% of the strip" [expr {100 * $cell_area / $strip_area}]]

# Make the die, rows and tracks
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source [file join $kit_dir openRoad make_tracks.tcl]

# Place the blocks
source flow/top/macros.tcl

# Cut the rows and insert taps
source flow/top/taps.tcl

# Keep the channels for buffers
# Soft blockages over the channels and the east margin keep the global placer's logic in the strip, as the plan
# has it. Repairs can still put buffers there, next to the SRAM pins and the lanes' edge pins
set channel_edges [list $core_margin]
foreach k [lsort -integer [array names lane_x]] {
  lappend channel_edges $lane_x($k) [expr {$lane_x($k) + $lane_width}]
}
lappend channel_edges $core_right
# Each blockage covers whole rows, from the row that the lane row's bottom edge cuts to the one its top edge cuts
set channel_bottom [expr {$core_margin + [snap_down [expr {$lane_y - $core_margin}] $row_height]}]
set channel_top [expr {$core_margin + [snap_up [expr {$lane_top - $core_margin}] $row_height]}]
foreach {left right} $channel_edges {
  set blockage [odb::dbBlockage_create $block [expr {round($left * $dbu)}] [expr {round($channel_bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($channel_top * $dbu)}]]
  $blockage setSoft
}
puts "floorplan: [expr {[llength $channel_edges] / 2}] channels kept for buffers"

# Place the pins
source flow/top/pins.tcl

# Build the power grid
source flow/top/grid.tcl

# Count the free tracks where the channels' and margins' nets turn
# A track of a layer is free at height y if a wire of the layer's width on it keeps the kit's spacing to wide
# metal (0.072 um on M3 to M7) from every supply shape there and from the obstructions at the stretch's two
# edges (left and right, in um)
set wide_spacing 0.072
proc free_tracks {layer_name left right y} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set half [expr {[$layer getWidth] / 2 + round($::wide_spacing * $::dbu)}]
  set left [expr {round($left * $::dbu)}]
  set right [expr {round($right * $::dbu)}]
  set y [expr {round($y * $::dbu)}]
  if {![info exists ::supply_boxes($layer_name)]} {
    set ::supply_boxes($layer_name) {}
    foreach net_name {VDD VSS} {
      foreach swire [[$::block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [$box getTechLayer] ne $layer} continue
          lappend ::supply_boxes($layer_name) [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        }
      }
    }
  }
  set blocked {}
  foreach box $::supply_boxes($layer_name) {
    lassign $box x0 x1 y0 y1
    if {$y0 > $y || $y1 < $y || $x1 + $half <= $left || $x0 - $half >= $right} continue
    lappend blocked [list [expr {$x0 - $half}] [expr {$x1 + $half}]]
  }
  set count 0
  foreach x [[$::block findTrackGrid $layer] getGridX] {
    if {$x - $half < $left || $x + $half > $right} continue
    set free 1
    foreach span $blocked {
      if {$x > [lindex $span 0] && $x < [lindex $span 1]} {
        set free 0
        break
      }
    }
    incr count $free
  }
  return $count
}
set short_stretches 0
proc turn_tracks {what nets stretches heights} {
  set tracks {}
  foreach y $heights {
    set count 0
    foreach {layers left right} $stretches {
      foreach layer $layers {
        incr count [free_tracks $layer $left $right $y]
      }
    }
    lappend tracks $count
  }
  set fewest [lindex [lsort -integer $tracks] 0]
  set layers [lsort -unique [concat {*}[lmap {layers left right} $stretches { set layers }]]]
  puts [format "floorplan: %s: %d free %s tracks at the narrowest of %s um, for %d nets" $what $fewest [join $layers +] \
    [join [lmap y $heights { format %.1f $y }] /] $nets]
  if {$fewest < $nets} {
    incr ::short_stretches
  }
}
set ram0_box [[$block findInst [$ram_inst getName]] getBBox]
set ram_band [list [microns [expr {[$ram0_box yMin] + 100}]] [microns [expr {([$ram0_box yMin] + [$ram0_box yMax]) / 2}]] \
  [microns [expr {[$ram0_box yMax] - 100}]] [expr {[microns [$ram0_box yMax]] + 1.0}] [expr {$lane_y + $lane_height - 1.0}]]
# Where an SRAM's read data leave the gap northwards too, they may turn on M5 over the SRAM's pin edge
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $ram_master} continue
  regexp {^u_ram(\d+)\W} [$inst getName] -> k
  set box [$inst getBBox]
  set bottom [microns [$box yMin]]
  set heights [list [expr {$bottom + 21.5}] [expr {$bottom + 26.0}] [expr {$bottom + 32.0}]]
  if {$branches($k)} {
    lappend heights [expr {$bottom + 3.0}] [expr {$bottom + 7.0}]
  }
  set stretches [list {M3 M5} [microns [$box xMax]] $lane_x($k)]
  if {$branches($k) == 0} {
    turn_tracks "pin gap of SRAM $k" $gap_nets $stretches $heights
  } else {
    lappend stretches M5 [expr {[microns [$box xMax]] - 2.5}] [microns [$box xMax]]
    turn_tracks "pin gap of SRAM $k and M5 over its pin edge" [expr {$gap_nets + $branches($k)}] $stretches $heights
  }
}
turn_tracks "channel 0" $wrap_nets [list {M5 M7} $core_margin $lane_x(0)] $ram_band
set last [expr {$lane_count - 1}]
turn_tracks "east margin" $east_nets [list {M5 M7} [expr {$lane_x($last) + $lane_width}] $core_right] \
  [list [expr {$lane_y + 1.0}] [expr {$lane_y + 20.0}] [expr {$lane_y + 51.0}] [expr {$lane_y + 65.0}] \
  [expr {$lane_y + 78.0}] [expr {$lane_y + 110.0}]]
if {$short_stretches} {
  error "floorplan: $short_stretches stretches have fewer free tracks than nets"
}

# Keep M6 and M7 signal wires out of the south margin
# The margin is 2 um of rows under the lane row, which the ADC wires cross on M5 and the rx_clk chains run along
# on M4. Left open up to the lanes, the global router sent the wrap nets along it on M6, far over its tracks, so
# they cross the die in the strip
foreach layer {M6 M7} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] 0 0 \
    [expr {round($die_width * $dbu)}] [expr {round($lane_y * $dbu)}]
}
puts "floorplan: M6 and M7 kept out of the south margin"

save_stage floorplan
