# pjc_top block placement

# Place the lanes in one row, lane 0 at the west
for {set k 0} {$k < $lane_count} {incr k} {
  place_macro -macro_name u_lane$k -location [list $lane_x($k) $lane_y] -orientation R0 -exact
}

# Return the centre of a master's pin in um, in the master's own frame
proc pin_centre {master name} {
  set box [lindex [[lindex [[$master findMTerm $name] getMPins] 0] getGeometry] 0]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Place each SRAM in the channel west of its lane, at the clearance from the channel's west edge
# Its origin stays on the 0.192 um step, so that an M5 track crosses its pin column
# Mirror it (MY) so its pins, which the cell has on its west edge, face the lane, and set its height so that
# rdata_out[0] is level with the lane's dm_rdata[0]. The lane's SRAM pins then face the SRAM's track for track
set ram_rise [expr {[lindex [pin_centre $lane_master {dm_rdata[0]}] 1] - [lindex [pin_centre $ram_master {rdata_out[0]}] 1]}]
set ram_count 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $ram_master} continue
  if {![regexp {^u_ram(\d+)\W} [$inst getName] -> k]} {
    error "macros: SRAM [$inst getName] belongs to no lane"
  }
  if {$k == 0} {
    set x [snap_up [expr {$core_margin + $ram_clearance}] $y_step]
  } else {
    set x [expr {$lane_x([expr {$k - 1}]) + $lane_width + $ram_clearance}]
  }
  set pin_gap($k) [expr {$lane_x($k) - $x - $ram_width}]
  set y [expr {$lane_y + $ram_rise}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY -exact
  incr ram_count
}
if {$ram_count != $lane_count} {
  error "macros: $ram_count SRAMs for $lane_count lanes"
}

# Lock the blocks
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus LOCKED
  }
}
puts [format "macros: %d lanes, %d SRAMs, pin gaps %s um" $lane_count $ram_count \
  [join [lmap k [lsort -integer [array names pin_gap]] { format %.3f $pin_gap($k) }] " "]]
