# Router settings of the top flow

# Options that only this router's commands take, by stage
set ::stage_hooks [dict create \
  cts_options {-max_skew 40} \
]

# Report the failing paths by register, with what each loses to logic, wire and skew
proc hook_failing_paths {file} {
  report_failing_paths -format tsv -max_count 40 -file $file
}

# Route a copy of the placed design and count its crowded places
proc hook_overflow {file} {
  check_routability -allow_congestion -report_file $file
  set overflow 0
  if {[file exists $file]} {
    set channel [open $file]
    set overflow [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
  }
  return $overflow
}

# Keep nets to a range of layers through routing and repair
proc hook_keep_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

# Leave out the cures of nets that switching neighbours may throw
# No limit of the project asks for them, and at the first global route of the top they took 7,700 buffers
proc hook_design_loaded {} {
  set_signoff_parts -noise_cures 0
}

# Repair timing on extracted wires in rounds that are routed, extracted and judged, taking bad rounds back
proc hook_routed_repair {setup_margin hold_margin drc_report} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $::kit_rcx_rules] -route_args [list -output_drc $drc_report]
  return 1
}
