# Spare cells

# A group holds the gates that a metal-only change most often needs, and one flop. Every input is tied low by
# the group's own tie cell, and every output is left open
set spare_group_cells {
  NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R AO22x1_ASAP7_75t_R
  DFFHQNx1_ASAP7_75t_R
}
set spare_tie_cell TIELOx1_ASAP7_75t_R

# Put one spare group at each location, given in um, and legalize later
# Gates get dont_touch so that repairs leave them. The flop stays free of it, because the tree builder stops
# on a dont_touch flop; its clock is tied, so the builder leaves it alone anyway
proc place_spare_groups {locations} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set group 0
  set cells 0
  foreach location $locations {
    lassign $location x y
    set x [expr {round($x * $units)}]
    set y [expr {round($y * $units)}]
    set tie [odb::dbInst_create $block [$db findMaster $::spare_tie_cell] spare_${group}_tie]
    set tie_net [odb::dbNet_create $block spare_${group}_low]
    [$tie findITerm L] connect $tie_net
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set_dont_touch [get_cells [$tie getName]]
    incr cells
    foreach master_name $::spare_group_cells {
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master spare_${group}_[string tolower [lindex [split $master_name _] 0]]]
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "INPUT"} {
          [$inst findITerm [$mterm getName]] connect $tie_net
        }
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      if {![string match DFF* $master_name]} {
        set_dont_touch [get_cells [$inst getName]]
      }
      incr cells
    }
    incr group
  }
  global_connect
  puts "spares: $group groups, $cells cells"
  return $cells
}
