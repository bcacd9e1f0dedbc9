# Lane taps

source flow/common/asap7.tcl
source flow/common/stage.tcl
source flow/lane/settings.tcl

read_kit
open_stage 2_1_floorplan $func_sdc

# Place taps and row-end caps
# The kit asks for a tap within 30 um along each well, so one every 25 um in a row, staggered between rows,
# leaves every cell within about 13 um.
tapcell -distance 25 -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell

save_stage 2_2_taps
