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
set channel_limit 12.0
set core_margin [expr {4 * $row_height}]
set south_rows 8
set east_margin 6.0
set halo 0.54
set strip_floor 15.0
if {[info exists ::env(STRIP_FLOOR)]} {
  set strip_floor $::env(STRIP_FLOOR)
}

# Lay out the lane row
# The pitch is the largest on the x step that keeps each channel within 12 um
set lane_pitch [snap_down [expr {$lane_width + $channel_limit}] $x_step]
set channel_width [expr {$lane_pitch - $lane_width}]
set first_lane_x [snap_down [expr {$core_margin + $channel_limit}] $x_step]
set lane_y [snap_up [expr {$core_margin + $south_rows * $row_height}] $y_step]
set lane_top [expr {$lane_y + $lane_height}]
set core_right [expr {$first_lane_x + ($lane_count - 1) * $lane_pitch + $lane_width + $east_margin}]
set core_width [snap_up [expr {$core_right - $core_margin}] $site_width]
set core_right [expr {$core_margin + $core_width}]

# Size the north strip
# The strip holds all of the top's logic, since the channels are kept for buffers. At 52% it would need only a
# few um, but it also carries every wire along the row. With the lanes' chain ports on the north edge and the
# designed clock trunks, an 11 um strip overflowed at global routing, and 13 um routed but its trees came out
# with 102 to 121 ps of skew, because their balance on global routes no longer matched the extracted wires.
# At 15 um the layout routes and meets every clock limit, so the strip is at least 15 um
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
puts [format "floorplan: channel %.3f um, strip %.3f um (%.3f um at 52%%), die %.3f x %.3f um" \
  $channel_width [expr {$core_top - $lane_top}] $strip_derived $die_width $die_height]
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
