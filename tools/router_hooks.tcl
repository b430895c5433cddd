# Router hooks

# Extract parasitics for timing
proc extract_for_timing {rules} {
  extract_parasitics -ext_model_file $rules -for_timing
}

# Check the routed layout without routing
proc check_detailed_routes {report} {
  detailed_route -check_only -output_drc $report
}

# Repair timing on the routed layout
# Each round reroutes the changed nets and extracts again, and only rounds that gain are kept.
proc repair_timing_after_route {setup_margin hold_margin rules bottom top} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] \
    -route_args [list -bottom_routing_layer $bottom -top_routing_layer $top]
}

# Count the gcell edges over their adjusted capacity in a global route's log
proc overflow_edges {text} {
  if {[regexp {GRT-9010\] (\d+) gcell edges exceed} $text -> edges]} {
    return $edges
  }
  return 0
}

# Keep nets on a range of routing layers in the routing that follows
proc keep_nets_on_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

# Count the opens, dead ends and loops of the routed wiring
proc wiring_faults {} {
  return [check_wiring]
}
