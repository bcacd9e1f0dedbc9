# Scan swap and stitch

# Return the scan twin of a flop master, or NULL
# ASAP7's DFFHQNx1 to x3 have SDFHx1 to x3 with the same QN and the same clock edge.
proc scan_twin {master} {
  if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive flavor]} {
    return [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  }
  return NULL
}

# Tell whether an instance name matches one of the exclusion patterns
proc scan_excluded {name exclude} {
  foreach pattern $exclude {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Return the flops that the swap will replace
proc scan_candidates {exclude} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[scan_twin [$inst getMaster]] ne "NULL" && ![scan_excluded [$inst getName] $exclude]} {
      lappend found $inst
    }
  }
  return $found
}

# Return the cell area in um2 once the candidates are scan flops
proc scan_cell_area {exclude} {
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin $master]
    if {$twin ne "NULL" && ![scan_excluded [$inst getName] $exclude]} {
      set master $twin
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
  }
  return $area
}

# Swap each candidate for its scan twin, with the shift enable on SE and SI open until stitching
proc swap_scan_flops {exclude enable_port} {
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set count 0
  foreach inst [scan_candidates $exclude] {
    set twin [scan_twin [$inst getMaster]]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable_net
    incr count
  }
  puts "Swapped $count flops for scan flops"
  return $count
}

# Return the scan flops that a clock reaches in the current mode
proc scan_flops_of {clock} {
  set found {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Order a strip of flops as a U: down its west half and back up its east half
# Each half goes in bands of a few rows, with the direction along x turning at each band.
proc scan_order {flops band} {
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set placed [lsort -integer -index 1 [lmap inst $flops { concat $inst [$inst getLocation] }]]
  set half [expr {[llength $placed] / 2}]
  set order {}
  foreach side {west east} part [list [lrange $placed 0 [expr {$half - 1}]] [lrange $placed $half end]] {
    set keyed {}
    foreach item $part {
      lassign $item inst x y
      set row [expr {int($y / ($band * $units))}]
      set along [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list $inst $row $along]
    }
    set direction [expr {$side eq "west" ? "-decreasing" : "-increasing"}]
    set keyed [lsort -integer $direction -index 1 [lsort -integer -index 2 $keyed]]
    lappend order {*}[lmap item $keyed { lindex $item 0 }]
  }
  return $order
}

# Remove a net that drives nothing, with the tie or buffer cells that only fed it
proc remove_dangling {net} {
  if {[llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set outputs 0
    set inputs {}
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal]} {
        incr outputs
      } elseif {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        lappend inputs [$term getNet]
      }
    }
    if {$outputs != 1} continue
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dangling $input
    }
  }
  if {![llength [$net getITerms]]} {
    odb::dbNet_destroy $net
  }
}

# Link flops from an input port through SI and QN to an output port
proc connect_chain {flops input output} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $input] getNet]
  set link 0
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "${output}_link_[incr link]"]
      $qn connect $net
    }
  }
  set port [$block findBTerm $output]
  set old [$port getNet]
  $port disconnect
  $port connect $net
  remove_dangling $old
}

# Stitch the scan flops of one clock into chains by location, one vertical strip a chain
proc stitch_chains {clock inputs outputs band} {
  set flops [lsort -integer -index 1 [lmap inst [scan_flops_of $clock] { concat $inst [$inst getLocation] }]]
  set count [llength $inputs]
  set size [expr {([llength $flops] + $count - 1) / $count}]
  for {set chain 0} {$chain < $count} {incr chain} {
    set strip [lmap item [lrange $flops [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]] { lindex $item 0 }]
    connect_chain [scan_order $strip $band] [lindex $inputs $chain] [lindex $outputs $chain]
    puts "Chain [lindex $inputs $chain] to [lindex $outputs $chain]: [llength $strip] flops on $clock"
  }
}
