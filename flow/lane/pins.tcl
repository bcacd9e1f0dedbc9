# Lane pins

set tech [ord::get_db_tech]
set block [ord::get_db_block]
set units [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set die_height [expr {double([$die yMax]) / $units}]

# Return the strap bands of one grid layer as {low high} pairs in um, with room for a pin beside them
proc strap_bands {strap origin span} {
  set bands {}
  set width [dict get $strap width]
  set pair [expr {2 * $width + [dict get $strap spacing]}]
  for {set start [expr {$origin + [dict get $strap offset]}]} {$start < $origin + $span} {set start [expr {$start + [dict get $strap pitch]}]} {
    lappend bands [list [expr {$start - $width - 0.2}] [expr {$start + $pair + 0.2}]]
  }
  return $bands
}

# Return the track centres of a layer between two bounds, in um, outside the bands
proc free_tracks {layer axis low high bands} {
  global block units
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set positions [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set free {}
  foreach position $positions {
    set at [expr {double($position) / $units}]
    if {$at < $low || $at > $high} continue
    set clear 1
    foreach band $bands {
      if {$at >= [lindex $band 0] && $at <= [lindex $band 1]} {
        set clear 0
      }
    }
    if {$clear} {
      lappend free $at
    }
  }
  return $free
}

# Place one pin on an edge, centred on a track
proc edge_pin {name layer edge at} {
  global pin_length die_width die_height
  set width [expr {double([[[ord::get_db_tech] findLayer $layer] getWidth]) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
  switch $edge {
    north { set location [list $at $die_height]; set size [list $width $pin_length] }
    south { set location [list $at 0]; set size [list $width $pin_length] }
    west { set location [list 0 $at]; set size [list $pin_length $width] }
    east { set location [list $die_width $at]; set size [list $pin_length $width] }
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
}

# Spread pins over an edge in the given order, from west to east
proc spread_pins {names layer edge tracks} {
  set count [llength $names]
  set step [expr {double([llength $tracks] - 1) / max($count - 1, 1)}]
  if {$step < 2} {
    error "$count pins do not fit the [llength $tracks] free tracks of the $edge edge"
  }
  for {set index 0} {$index < $count} {incr index} {
    edge_pin [lindex $names $index] $layer $edge [lindex $tracks [expr {int(round($index * $step))}]]
  }
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set m5_bands [strap_bands $m5_strap $core_margin_x $die_width]
set m6_bands [strap_bands $m6_strap $core_margin_y $die_height]
set low $pin_edge_margin
set high_x [expr {$die_width - $pin_edge_margin}]

# North: test and control, the estimator ports, core_clk at the centre, then the equalizer word
set north [concat \
  [bus scan_in 4] [bus scan_out 4] scan_en scan_mode scan_clk core_rst_n \
  cfg_enable cfg_clear cfg_correct cfg_deskew_load [bus cfg_deskew 5] [bus est 12] \
  [bus ps_i 20] [bus ps_q 20] mark_seen [bus eb_status 2] \
  core_clk \
  eq_valid [bus eq_data 80]]
spread_pins $north M5 north [free_tracks M5 x $low $high_x $m5_bands]

# South: the ADC word in sample order under its capture flops, rx_clk in the middle
set south [concat [bus adc_data 32] adc_mark rx_clk [lrange [bus adc_data 64] 32 end]]
spread_pins $south M5 south [free_tracks M5 x $low $high_x $m5_bands]

# West: SRAM data on M4, each pin level with its SRAM pin
# The SRAM stands mirrored in the channel with its bottom edge at sram_bottom, centred on the lane.
set m4_pitch [expr {double([[$tech findLayer M4] getPitch]) / $units}]
set sram_bottom [expr {round(($die_height - $sram_height) / 2 / $m4_pitch) * $m4_pitch}]
set m4_tracks [free_tracks M4 y 0 $die_height {}]
proc on_track {at tracks} {
  foreach track $tracks {
    if {abs($track - $at) < 0.001} {
      return $track
    }
  }
  error "no M4 track at $at"
}
for {set bit 0} {$bit < 64} {incr bit} {
  set rdata [expr {$sram_bottom + $sram_rdata_first + $bit * $sram_data_pitch}]
  set wdata [expr {$sram_bottom + $sram_wdata_first + $bit * $sram_data_pitch}]
  edge_pin "dm_rdata\[$bit\]" M4 west [on_track $rdata $m4_tracks]
  edge_pin "dm_wdata\[$bit\]" M4 west [on_track $wdata $m4_tracks]
}
edge_pin dm_valid M4 west [on_track [expr {$sram_bottom + $sram_height + $sram_rdata_first + 9 * $m4_pitch}] $m4_tracks]
puts [format "SRAM bottom edge at %.3f um" $sram_bottom]

# West and east: neighbor samples on M6, which crosses the channel over the SRAM
# Slot 2j carries bit j westward and slot 2j+1 bit j eastward, so that each pair lines up across the channel.
set m6_tracks [free_tracks M6 y $low [expr {$die_height - $pin_edge_margin}] $m6_bands]
set slots [expr {2 * $neighbor_slots}]
set first [expr {[llength $m6_tracks] / 2 - $slots * $neighbor_pitch_tracks / 2}]
set neighbor_bits [llength [get_ports -quiet {nb_west_out[*]}]]
for {set bit 0} {$bit < $neighbor_bits} {incr bit} {
  set westward [lindex $m6_tracks [expr {$first + 2 * $bit * $neighbor_pitch_tracks}]]
  set eastward [lindex $m6_tracks [expr {$first + (2 * $bit + 1) * $neighbor_pitch_tracks}]]
  edge_pin "nb_west_out\[$bit\]" M6 west $westward
  edge_pin "nb_east_in\[$bit\]" M6 east $westward
  edge_pin "nb_west_in\[$bit\]" M6 west $eastward
  edge_pin "nb_east_out\[$bit\]" M6 east $eastward
}

# Fail on any port left without a place
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    puts "Unplaced pin [$bterm getName]"
    incr unplaced
  }
}
if {$unplaced} {
  error "$unplaced pins have no place"
}
puts "Placed [llength [$block getBTerms]] pins"
