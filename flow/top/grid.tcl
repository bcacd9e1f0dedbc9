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
# M1, M2 and M5 follow the kit's rails and straps. M7 runs at half the lanes' M6 pitch, so two M7 pairs cross
# every M6 pair of a lane. M8 and M9 carry the supply from the bumps at 2 um, the widest that the LEF allows,
# with four M9 pairs to each 50 um bump pitch and M8 pairs every 6 um, as close as the spacing of long wires
# allows. The IR analysis draws each lane's whole current at a single point of its supply pins, so the drop
# near that point sets the lane's figure. With M7 and M8 at the lanes' full M6 pitch it was 14 mV, the top's
# whole share
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing [expr {$m6_pitch / 4 - 0.544}] -pitch [expr {$m6_pitch / 2}] \
  -offset 2.0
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

# Check that each supply is one piece that reaches every cell, SRAM and lane
check_power_grid -net VDD
check_power_grid -net VSS
check_supplies
