# Lane scan stitch

source flow/common/asap7.tcl
source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/lane/settings.tcl

read_kit
open_stage 3_1_global $func_sdc

# Stitch each tree's flops by location, two chains a tree
foreach {clock inputs outputs} $scan_chains {
  stitch_chains $clock $inputs $outputs $scan_band
}

# Check the constraints now that every SI pin is driven
check_constrained [file join $reports_dir 3_2_stitch.check.txt]
check_supplies
save_stage 3_2_stitch
