# Design loading for the timing and power checks

source flow/common/asap7.tcl

# Read one corner, the macros' timing views, the netlists, their parasitics and the functional constraints
# SPEF holds one file, or pairs of an instance path and a file, with "." for the top's own
proc load_design {corner} {
  foreach file [kit_liberty $corner] {
    read_liberty $file
  }
  if {[info exists ::env(MACRO_LIBS)]} {
    foreach file $::env(MACRO_LIBS) {
      read_liberty $file
    }
  }
  foreach file $::env(NETLIST) {
    read_verilog $file
  }
  link_design $::env(DESIGN)
  set spefs $::env(SPEF)
  if {[llength $spefs] == 1} {
    read_spef [lindex $spefs 0]
  } else {
    foreach {path file} $spefs {
      if {$path eq "."} {
        read_spef $file
      } else {
        read_spef -path $path $file
      }
    }
  }
  # Read the constraints as built, and with the lanes flat where their netlist is read too
  set ::clock_tree_built 1
  set ::flat_netlist [expr {[llength $::env(NETLIST)] > 1}]
  read_sdc $::env(SDC)
}
