# Picture of release 1.3's change

source flow/common/asap7.tcl
read_lef $kit_tech_lef
foreach file $kit_cell_lefs {
  read_lef $file
}
foreach file $::env(BLOCK_LEFS) {
  read_lef $file
}
read_def $::env(DEF)
source $::env(PLAN)
set block [ord::get_db_block]

# Keep the nets that the change touched
set kept {}
foreach cell $eco_cells {
  lassign $cell name master pins output
  dict set kept $output 1
  foreach {pin net} $pins {
    dict set kept $net 1
  }
}
foreach move $eco_moves {
  dict set kept [lindex $move 2] 1
}

# Drop the grid, the supply pins, the fill and every other signal wire
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && ![dict exists $kept [$net getName]]} {
    odb::dbWire_destroy $wire
  }
}
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}

# Draw the box that IMAGE_AREA gives (x0 y0 x1 y1 in um), by default the strip from the register file to the
# sequencer with the channel below it
set area {20 80 300 149.04}
if {[info exists ::env(IMAGE_AREA)]} {
  set area $::env(IMAGE_AREA)
}
save_image -resolution $::env(IMAGE_RESOLUTION) -area $area $::env(IMAGE)
puts "Wrote $::env(IMAGE) with the wires of [dict size $kept] nets"
