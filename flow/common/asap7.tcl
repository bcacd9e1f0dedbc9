# ASAP7 kit

set kit_dir [file join $::env(FLOW_HOME) platforms asap7]
set kit_tech_lef [file join $kit_dir lef asap7_tech_1x_201209.lef]
set kit_cell_lefs [lmap flavor {R L SL} { file join $kit_dir lef asap7sc7p5t_28_${flavor}_1x_220121a.lef }]
set kit_cell_gds [lmap flavor {R L SL} { file join $kit_dir gds asap7sc7p5t_28_${flavor}_220121a.gds }]
set kit_layer_map [file join $kit_dir KLayout asap7.lyt]
set kit_rc_script [file join $kit_dir setRC.tcl]
set kit_rcx_rules [file join $kit_dir rcx_patterns.rules]
set kit_site asap7sc7p5t
set kit_tap_cell TAPCELL_ASAP7_75t_R
set kit_row_height 0.270
set kit_site_width 0.054

# Threshold flavors
# RVT comes first because the first Liberty file sets the units and gives the flops and clock buffers.
set kit_flavors {RVT LVT SLVT}

# Corners by role
set kit_corner_names {slow SS typ TT fast FF}

# Cells kept out of every step
# Small xp cells are hard to reach on M1 and M2, DFFHQx4 and the negative-edge flops have no scan twin,
# and the scan flops come in only through the scan swap.
set kit_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* SDFL* DHL* DLL*}
set kit_synthesis_dont_use [concat $kit_dont_use {SDF* ICG*}]

# Return the Liberty files of one corner (slow, typ or fast) for every flavor
proc kit_liberty {role} {
  global kit_dir kit_flavors kit_corner_names
  set corner [dict get $kit_corner_names $role]
  set files {}
  foreach flavor $kit_flavors {
    foreach group {SIMPLE INVBUF AO OA SEQ} {
      set date [dict get {SIMPLE 211120 INVBUF 220122 AO 211120 OA 211120 SEQ 220123} $group]
      set suffix [expr {$group eq "SEQ" ? "lib" : "lib.gz"}]
      lappend files [file join $kit_dir lib NLDM asap7sc7p5t_${group}_${flavor}_${corner}_nldm_${date}.${suffix}]
    }
  }
  return $files
}
