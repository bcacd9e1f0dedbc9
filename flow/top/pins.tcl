# pjc_top pin placement

set vertical_pin_layer M5
set horizontal_pin_layers {M4 M6}

# Put the ADC, equalizer and lane chain pins over their lane pins
# Each port goes on the south or north edge at the x of the lane pin on its net, so its wire runs straight
# through the south margin or the strip. The lanes' chain ports stand above the lanes' scan pins, which sit at
# each lane's west corner between the equalizer groups, so no chain wire runs along the strip
proc lane_chain_port {name} {
  expr {[regexp {^scan_(in|out)\[([0-9]+)\]$} $name -> direction index] && $index < 32}
}
set aligned_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^adc_} $name]} {
    set edge_y 0.0
  } elseif {[regexp {^eq_} $name] || [lane_chain_port $name]} {
    set edge_y $die_height
  } else {
    continue
  }
  set lane_pin ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getInst] getMaster] eq $lane_master} {
      set lane_pin $iterm
    }
  }
  if {$lane_pin eq ""} {
    error "pins: $name reaches no lane pin"
  }
  set box [$lane_pin getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  place_pin -pin_name $name -layer $vertical_pin_layer -location [list $x $edge_y] -force_to_die_boundary
  incr aligned_pins
}

# Put the rx_clk pins in the south margin
# They enter below the lanes, because each rx_clk runs along the margin to its lane's south pin
set rx_clocks [lmap k [lsort -integer [array names lane_x]] { string cat rx_clk $k }]
set margin_band [list [expr {$core_margin + $halo}] [expr {$lane_y - $halo}]]
set_io_pin_constraint -pin_names $rx_clocks -region left:[join $margin_band -] -group -order

# Put control, clocks and AXI4-Lite at the strip's west end
# The register file and the clock muxes sit there
set strip_band [list [expr {$lane_top + $halo}] [expr {$core_top - $halo}]]
set west_names {core_clk axi_clk scan_clk core_rst_n axi_rst_n scan_mode scan_en}
foreach bterm [$block getBTerms] {
  if {[regexp {^s_axi_} [$bterm getName]]} {
    lappend west_names [$bterm getName]
  }
}
set_io_pin_constraint -pin_names $west_names -region left:[join $strip_band -]

# Put the top's own chain ports on the west edge between the SRAM of lane 0 and the strip
set scan_names {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_(in|out)\[} [$bterm getName]] && ![lane_chain_port [$bterm getName]]} {
    lappend scan_names [$bterm getName]
  }
}
set ram_top [expr {$lane_y + $ram_rise + $ram_height}]
set scan_band [list [expr {$ram_top + $halo}] [expr {$lane_top - $halo}]]
set_io_pin_constraint -pin_names $scan_names -region left:[join $scan_band -]

place_pins -hor_layers $horizontal_pin_layers -ver_layers $vertical_pin_layer -corner_avoidance $core_margin

# Check the sides
# Every port must be on the edge that the floorplan gives its interface
set wrong_side 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set box [$bterm getBBox]
  if {[regexp {^adc_} $name]} {
    set expected south
  } elseif {[regexp {^eq_} $name] || [lane_chain_port $name]} {
    set expected north
  } else {
    set expected west
  }
  set die_right [expr {round($die_width * $dbu)}]
  set die_top [expr {round($die_height * $dbu)}]
  if {[$box xMin] <= 0} {
    set side west
  } elseif {[$box yMin] <= 0} {
    set side south
  } elseif {[$box xMax] >= $die_right} {
    set side east
  } elseif {[$box yMax] >= $die_top} {
    set side north
  } else {
    set side "no"
  }
  if {$side ne $expected} {
    puts "pins: $name is on the $side edge, not the $expected"
    incr wrong_side
  }
}
if {$wrong_side} {
  error "pins: $wrong_side ports on the wrong edge"
}
puts "pins: [llength [$block getBTerms]] ports, $aligned_pins over their lane pins"
