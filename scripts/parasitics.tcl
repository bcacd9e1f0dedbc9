# Parasitics of a layout

source flow/common/asap7.tcl

# Read the kit, any block views, and the layout
read_lef $kit_tech_lef
foreach file $kit_cell_lefs {
  read_lef $file
}
if {[info exists ::env(BLOCK_LEFS)]} {
  foreach file $::env(BLOCK_LEFS) {
    read_lef $file
  }
}
foreach file [kit_liberty slow] {
  read_liberty $file
}
read_def $::env(DEF)
source $kit_rc_script

# Write the netlist without physical cells
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER}} {
    lappend physical [[$inst getMaster] getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $::env(NETLIST)

# Extract a routed layout, and estimate a placed one from its placement
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $kit_rcx_rules
  write_spef $::env(SPEF)
  puts "parasitics: extracted $routed routed nets of $::env(DEF)"
} else {
  estimate_parasitics -placement -spef_file $::env(SPEF)
  puts "parasitics: estimated from the placement of $::env(DEF)"
}
