# Layout picture

source flow/common/asap7.tcl

# Read the DEF named by DEF and write the picture named by IMAGE
read_lef $kit_tech_lef
foreach file $kit_cell_lefs {
  read_lef $file
}
read_def $::env(DEF)
save_image -resolution 0.05 $::env(IMAGE)
puts "Wrote $::env(IMAGE)"
