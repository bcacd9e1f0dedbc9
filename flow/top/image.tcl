# pjc_top layout picture

source flow/common/asap7.tcl

# Read the DEF named by DEF with the blocks' views, and write the picture named by IMAGE
read_lef $kit_tech_lef
foreach file $kit_cell_lefs {
  read_lef $file
}
read_lef [file join $kit_dir lef fakeregfile_128x64.lef]
read_lef [file join $::env(LANE_VIEW_DIR) pjc_lane.lef]
read_def $::env(DEF)

# Leave the wires out, so that the blocks and cells show
save_image -resolution 0.25 -display_option {Nets/Signal false} -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {Misc/Instances/Pins false} $::env(IMAGE)
puts "Wrote $::env(IMAGE)"
