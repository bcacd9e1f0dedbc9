# Lane power grid

source flow/common/asap7.tcl
source flow/common/stage.tcl
source flow/lane/settings.tcl

read_kit
open_stage 2_2_taps $func_sdc

# Connect every supply pin
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails on M1 and M2, straps on M5 and M6
# The M6 straps are the lane's supply pins, where the top lands its M7 straps.
define_pdn_grid -name lane -voltage_domains CORE -pins M6
add_pdn_stripe -grid lane -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid lane -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap] {
  add_pdn_stripe -grid lane -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}
pdngen

check_power_grid -net VDD
check_power_grid -net VSS
check_supplies

save_stage 2_3_grid
