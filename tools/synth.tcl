# Synthesis

# Read the words: TOP OUT_DIR SDC THREADS, then the files, each black box given as -blackbox MODULE among them
lassign $argv top out_dir sdc threads
set sources {}
set black_boxes {}
set words [lrange $argv 4 end]
while {[llength $words]} {
  set words [lassign $words word]
  if {$word eq "-blackbox"} {
    if {![llength $words]} {
      error "synthesis: -blackbox names no module"
    }
    set words [lassign $words module]
    lappend black_boxes -blackbox $module
  } elseif {[string match -* $word]} {
    error "synthesis: unknown word $word"
  } else {
    lappend sources $word
  }
}
if {[llength $black_boxes]} {
  puts "synthesis: black boxes [join [lmap {flag module} $black_boxes { set module }] {, }]"
}
file mkdir $out_dir
source flow/common/asap7.tcl
set_thread_count $threads

# Read the slow corner of every flavor, RVT first
foreach file [kit_liberty slow] {
  read_liberty $file
}
read_lef -tech $kit_tech_lef
foreach file $kit_cell_lefs {
  read_lef -library $file
}
flow_source $kit_rc_script
set_dont_use $kit_synthesis_dont_use

# Keep every register of the text under its own name
# The sign-off register check pairs them by name, and the same polarity keeps the flops' meaning for equivalence.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$black_boxes {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# Derate late paths 5% over the layout's, so that the netlist keeps room for the clock tree and the routes
set_timing_derate -late -cell_delay 1.10
set_timing_derate -late -net_delay 1.10

synthesize -stages [file join $out_dir stages]

report_results > [file join $out_dir synth_results.txt]
report_cell_usage -flat > [file join $out_dir synth_cells.txt]
report_estimate -path_count 4 > [file join $out_dir synth_estimate.txt]
report_checks -path_count 20 > [file join $out_dir synth_paths.txt]
write_netlist [file join $out_dir 1_synth.v]
write_reference [file join $out_dir reference.v]
