# pjc_top taps

tapcell -distance 25 -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell \
  -halo_width_x $halo -halo_width_y $halo

# Clear the pin gaps
# Remove the rows between each SRAM and its lane, where the two rows of pins face each other on M4. Rails there
# would bring grid vias from M2 to M5 right across those M4 tracks
set tap_master [$db findMaster $kit_tap_cell]
set gap_rows {}
foreach ram [$block getInsts] {
  if {[$ram getMaster] ne $ram_master} continue
  regexp {^u_ram(\d+)\W} [$ram getName] -> k
  set gap_left [[$ram getBBox] xMax]
  set gap_right [[[$block findInst u_lane$k] getBBox] xMin]
  set gap_bottom [[$ram getBBox] yMin]
  set gap_top [[$ram getBBox] yMax]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < $gap_left || [$box xMax] > $gap_right} continue
    if {[$box yMax] <= $gap_bottom || [$box yMin] >= $gap_top} continue
    lappend gap_rows $row
  }
}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $tap_master} continue
  lassign [$inst getLocation] x y
  foreach row $gap_rows {
    set box [$row getBBox]
    if {$y == [$box yMin] && $x >= [$box xMin] && $x < [$box xMax]} {
      odb::dbInst_destroy $inst
      break
    }
  }
}
foreach row $gap_rows {
  odb::dbRow_destroy $row
}
set cleared_rows [llength $gap_rows]

# Tap the channel rows
# The channel rows are pieces of about 10 um. Walk every row piece and add a tap wherever a
# stretch of it lies more than 25 um from one, so no piece relies on the tap inserter's handling of short rows
set tap_reach [expr {round(25.0 * $dbu)}]
set site_step [$site getWidth]
set tap_width [$tap_master getWidth]
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $tap_master} continue
  lassign [$inst getLocation] x y
  dict lappend taps_by_row $y $x
}
set added_taps 0
set short_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set left [$box xMin]
  set right [$box xMax]
  set y [$box yMin]
  if {$right - $left < round(14.0 * $dbu)} {
    incr short_rows
  }
  set row_taps {}
  if {[dict exists $taps_by_row $y]} {
    foreach x [dict get $taps_by_row $y] {
      if {$x >= $left && $x < $right} {
        lappend row_taps $x
      }
    }
  }
  set covered $left
  foreach x [concat [lsort -integer $row_taps] [list [expr {$right + $tap_reach}]]] {
    while {$x - $tap_reach - $tap_width > $covered} {
      set place [expr {min($covered + $tap_reach, $right - $tap_width)}]
      set place [expr {$left + (($place - $left) / $site_step) * $site_step}]
      set tap [odb::dbInst_create $block $tap_master "channel_tap_$added_taps"]
      $tap setOrient [$row getOrient]
      $tap setLocation $place $y
      $tap setPlacementStatus LOCKED
      incr added_taps
      set covered [expr {$place + $tap_width + $tap_reach}]
    }
    set covered [expr {max($covered, $x + $tap_width + $tap_reach)}]
  }
}
puts "taps: $cleared_rows rows cleared from the pin gaps, $short_rows row pieces under 14 um, $added_taps taps added by script"
