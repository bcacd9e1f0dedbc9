# Lane scan flop swap

source flow/common/asap7.tcl
source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/lane/settings.tcl

read_kit
open_stage 2_3_grid

# Swap the flops and give the new cells their supplies
# The constraints are read after the swap, because the new cells keep the old names.
swap_scan_flops $scan_exclude $scan_enable
global_connect
check_supplies
read_constraints $func_sdc [file join $reports_dir 2_4_scan.sdc.log]

save_stage 2_4_scan
