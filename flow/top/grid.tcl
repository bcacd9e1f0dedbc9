# pjc_top power grid

# Join the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Read the lanes' M6 straps
# The strip's M6 straps continue the lanes' own, so the lanes' edge pins, which keep clear of those bands,
# never meet a strap of the channels
set lane_straps {}
foreach mterm [$lane_master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M6"} {
        dict lappend lane_straps [$mterm getSigType] [$box yMin]
      }
    }
  }
}
set power_rises [lsort -integer [dict get $lane_straps POWER]]
set ground_rises [lsort -integer [dict get $lane_straps GROUND]]
set m6_pitch [microns [expr {[lindex $ground_rises 1] - [lindex $ground_rises 0]}]]
set m6_width 0.288
set m6_spacing [expr {[microns [expr {[lindex $power_rises 0] - [lindex $ground_rises 0]}]] - $m6_width}]
set m6_offset [expr {fmod($lane_y + [microns [lindex $ground_rises 0]] - $core_margin, $m6_pitch)}]
puts [format "grid: M6 straps every %.3f um from %.3f um, as in the lanes" $m6_pitch $m6_offset]

# Grid of the strip, channels and margins
# M1 and M2 follow the kit's rails and M5 its straps, with M5 at half their pitch in the channels. M7 runs at
# half the lanes' M6 pitch, and at a sixth over the lanes. M8 and M9 carry the supply from the bumps at 2 um, the
# widest that the LEF allows, with four M9 pairs to each 50 um bump pitch and M8 pairs every 6 um, as close as
# the spacing of long wires allows. The IR analysis draws each lane's whole current at a single point of its
# supply pins, so the drop near that point sets the lane's figure. With M7 and M8 at the lanes' full M6 pitch it
# was 14 mV, the top's whole share
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 3.0
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing [expr {$m6_pitch / 4 - 0.544}] -pitch [expr {$m6_pitch / 2}] \
  -offset 2.0
foreach shift [list [expr {$m6_pitch / 6}] [expr {$m6_pitch / 3}]] {
  add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing [expr {$m6_pitch / 4 - 0.544}] \
    -pitch [expr {$m6_pitch / 2}] -offset [expr {2.0 + $shift}]
}
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 4.25 -pitch 12.5 -offset 6.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Give V6 and V8 cut pitches that the deck passes, because the default V6 arrays break its 45 nm spacing
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Lane grid
# Join each lane's M6 supply pins to the M7 straps that cross it
define_pdn_grid -name lanes -macro -cells pjc_lane -voltage_domains CORE -halo $halo
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

# SRAM grid
# Cross each SRAM's M4 rails with M5 straps of its own, and stack M6 and M7 straps over the whole SRAM up to
# the top's M8. The IR analysis draws an SRAM's whole current (8.7 mW with its Liberty power) at a single point
# of its pins. With only M5 straps joined to the channel's M6, that point dropped 35 mV on its own
define_pdn_grid -name rams -macro -cells fakeregfile_128x64 -voltage_domains CORE -halo $halo
add_pdn_stripe -grid rams -layer M5 -width 0.12 -spacing 0.072 -pitch 1.6 -offset 0.4
add_pdn_stripe -grid rams -layer M6 -width 0.288 -spacing 0.288 -pitch 2.304 -offset 0.5
add_pdn_stripe -grid rams -layer M7 -width 0.544 -spacing 0.544 -pitch 2.8 -offset 0.5
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M6}
add_pdn_connect -grid rams -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid rams -layers {M7 M8}

pdngen

# Cut the added straps back
# M8 is the top's only horizontal layer over a lane, so a bump's current reaches SRAM 0 along the M8 straps,
# and the vertical M7 over the lanes spreads it over more of them. With the bump array shifted by half a pitch,
# SRAM 0 dropped 16.7 mV with M7 at the strip's pitch. The same array leaves the top of each channel far from
# a VDD bump, and a cell there at the end of a row piece 4 um from the nearest M5 strap dropped about 6 mV along
# its M2 rail alone. The top routes no signal over the lanes, and the strip keeps its M5 and M7 tracks. The added
# sets are part of the top grid and are trimmed here, because straps in a lane grid cut the top's M7 at each
# lane's halo, and the channel repair then fills the south margin with M8 straps that break the spacing of long
# wires
set block [ord::get_db_block]
set lane_boxes {}
set ram_boxes {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    pjc_lane { lappend lane_boxes [$inst getBBox] }
    fakeregfile_128x64 { lappend ram_boxes [$inst getBBox] }
  }
}
set edge_clearance [expr {round($halo * $dbu)}]
set lane_top [lindex [lsort -integer [lmap lane $lane_boxes { $lane yMax }]] end]
set band_bottom [lindex [lsort -integer [lmap ram $ram_boxes { $ram yMin }]] 0]
set band_top [lindex [lsort -integer [lmap ram $ram_boxes { $ram yMax }]] end]

proc via_layer_names {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
}

proc within_cut {box left right bottom top} {
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  expr {$x > $left && $x < $right && $y > $bottom && $y < $top}
}

# Trim the straps of a layer that lie at the added sets' offsets to the spans that keep_spans gives them, with
# their vias (those whose lower layer is in via_layers) and the pads under them (on pad_layers)
proc cut_back {layer first pitch added keep_spans via_layers pad_layers} {
  set trimmed 0
  foreach net_name {VDD VSS} {
    foreach swire [[$::block findNet $net_name] getSWires] {
      set cuts {}
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
        if {(([$box xMin] + [$box xMax]) / 2 - $first) % $pitch ni $added} continue
        set on_ram 0
        foreach ram $::ram_boxes {
          if {[$box xMax] > [$ram xMin] && [$box xMin] < [$ram xMax] &&
              [$box yMax] > [$ram yMin] && [$box yMin] < [$ram yMax]} {
            set on_ram 1
          }
        }
        if {$on_ram} continue

        # Keep the spans, and note the parts between them
        set from [$box yMin]
        foreach span [{*}$keep_spans $box] {
          lassign $span low high
          set low [expr {max($low, [$box yMin])}]
          set high [expr {min($high, [$box yMax])}]
          if {$high <= $low} continue
          if {$low > $from} {
            lappend cuts [list [$box xMin] [$box xMax] $from $low]
          }
          odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] $low [$box xMax] $high STRIPE
          set from $high
        }
        if {$from < [$box yMax]} {
          lappend cuts [list [$box xMin] [$box xMax] $from [$box yMax]]
        }
        odb::dbSBox_destroy $box
        incr trimmed
      }

      # Drop the vias and pads of the cut parts
      set doomed {}
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          if {[lindex [via_layer_names $box] 0] ni $via_layers} continue
        } elseif {[[$box getTechLayer] getName] ni $pad_layers} {
          continue
        }
        foreach cut $cuts {
          lassign $cut left right bottom top
          if {[within_cut $box $left $right $bottom $top] &&
              ([$box isVia] || ([$box xMin] >= $left && [$box xMax] <= $right))} {
            lappend doomed $box
            break
          }
        }
      }
      foreach box $doomed {
        odb::dbSBox_destroy $box
      }
    }
  }
  return $trimmed
}

proc lane_spans {box} {
  foreach lane $::lane_boxes {
    if {[$box xMin] >= [$lane xMin] + $::edge_clearance && [$box xMax] <= [$lane xMax] - $::edge_clearance} {
      return [list [list [$box yMin] [$lane yMax]]]
    }
  }
  return {}
}

proc channel_spans {box} {
  list [list [$box yMin] $::band_bottom] [list $::band_top $::lane_top]
}

# Keep the added M7 over the lanes, and the added M5 in the channels below the strip and clear of the pin gaps
set m7_pitch [expr {round($m6_pitch / 2 * $dbu)}]
set m7_added [lmap sixth {1 2 4 5} { expr {$sixth * $m7_pitch / 6} }]
set m7_trimmed [cut_back M7 [expr {round(($core_margin + 2.0) * $dbu)}] $m7_pitch $m7_added lane_spans {M6 M7} {}]
set m5_added [list [expr {round(2.7 * $dbu)}] [expr {round((2.7 + 0.12 + 0.072) * $dbu)}]]
set m5_trimmed [cut_back M5 [expr {round(($core_margin + 0.3) * $dbu)}] [expr {round(5.4 * $dbu)}] $m5_added \
  channel_spans {M2 M3 M4 M5} {M3 M4}]
puts "grid: $m7_trimmed added M7 straps kept to the lanes, $m5_trimmed added M5 straps kept to the channels"

# Drop the M6 pieces in the pin gaps that only the cut straps reached
set dropped 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set pieces {}
    set vias {}
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        if {"M6" in [via_layer_names $box]} {
          lappend vias $box
        }
      } elseif {[[$box getTechLayer] getName] eq "M6"} {
        lappend pieces $box
      }
    }
    set loose {}
    foreach piece $pieces {
      set joined 0
      foreach other [concat $vias $pieces] {
        if {$other ne $piece && [$other xMax] >= [$piece xMin] && [$other xMin] <= [$piece xMax] &&
            [$other yMax] >= [$piece yMin] && [$other yMin] <= [$piece yMax]} {
          set joined 1
          break
        }
      }
      if {!$joined} {
        lappend loose $piece
      }
    }
    foreach piece $loose {
      odb::dbSBox_destroy $piece
      incr dropped
    }
  }
}
puts "grid: $dropped M6 pieces left without a via dropped"

# Drop the short M5 straps that the grid generator adds at the core's east edge, below the lane row's middle
# They stand in the east margin beside the full-height pair there, on the tracks where lane 7's east inputs
# climb to their pins, and the full-height pair reaches the same rails
set row_east [lindex [lsort -integer [lmap lane $lane_boxes { $lane xMax }]] end]
set row_middle [expr {([lindex [lsort -integer [lmap lane $lane_boxes { $lane yMin }]] 0] + $lane_top) / 2}]
set stubs 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set spans {}
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
      if {[$box xMin] >= $row_east && [$box yMax] < $row_middle} {
        lappend spans [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        odb::dbSBox_destroy $box
        incr stubs
      }
    }
    set doomed {}
    foreach box [$swire getWires] {
      if {[$box isVia] && [lindex [via_layer_names $box] 1] ni {M3 M4 M5}} continue
      if {![$box isVia] && [[$box getTechLayer] getName] ni {M3 M4}} continue
      foreach span $spans {
        if {[within_cut $box {*}$span]} {
          lappend doomed $box
          break
        }
      }
    }
    foreach box $doomed {
      odb::dbSBox_destroy $box
    }
  }
}
puts "grid: $stubs short M5 straps dropped from the east margin"

# Check that each supply is one piece that reaches every cell, SRAM and lane
check_power_grid -net VDD
check_power_grid -net VSS
check_supplies
