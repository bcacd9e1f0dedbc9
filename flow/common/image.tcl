# Layout picture

source flow/common/asap7.tcl

# Read the DEF named by DEF and write the picture named by IMAGE
read_lef $kit_tech_lef
foreach file $kit_cell_lefs {
  read_lef $file
}

# Read the blocks' views named by BLOCK_LEFS, for a level that places blocks
if {[info exists ::env(BLOCK_LEFS)]} {
  foreach file $::env(BLOCK_LEFS) {
    read_lef $file
  }
}
read_def $::env(DEF)

# Leave out the power grid when HIDE_GRID is set, so that the cells and blocks show
# The supply ports' pins go too, because the top's M9 pins lie over the whole die at the straps' pitch
if {[info exists ::env(HIDE_GRID)] && $::env(HIDE_GRID)} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
    }
  }
}

# Leave out the signal wires too when HIDE_WIRES is set, for a picture of the floorplan
if {[info exists ::env(HIDE_WIRES)] && $::env(HIDE_WIRES)} {
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# Leave out the fill and decap cells when HIDE_FILL is set, so that the logic shows among them
if {[info exists ::env(HIDE_FILL)] && $::env(HIDE_FILL)} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
}

# Draw at IMAGE_RESOLUTION um a pixel, 0.05 unless given
set resolution 0.05
if {[info exists ::env(IMAGE_RESOLUTION)]} {
  set resolution $::env(IMAGE_RESOLUTION)
}
# Draw only the box that IMAGE_AREA gives (x0 y0 x1 y1 in um), or the whole die
if {[info exists ::env(IMAGE_AREA)]} {
  save_image -resolution $resolution -area $::env(IMAGE_AREA) $::env(IMAGE)
} else {
  save_image -resolution $resolution $::env(IMAGE)
}
puts "Wrote $::env(IMAGE)"
