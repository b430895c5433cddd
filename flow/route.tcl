# Detailed route

source $::env(FLOW_DIR)/read_libraries.tcl
source $::env(FLOW_DIR)/check_constraints.tcl
source $::env(FLOW_DIR)/back_end.tcl
source $::env(ROUTER_HOOKS)
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
read_db $::env(RESULTS)/6_global_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -global_routing
read_tree_constraints $::env(SDC)

# Route on the global routes' guides within the level's layers
lassign [split $signal_layers -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $::env(RESULTS)/7_route_drc.rpt -verbose 1
write_db $::env(RESULTS)/7_route.odb

# Count what the router's checker still finds
check_detailed_routes $::env(RESULTS)/7_route_drc.rpt
set markers [regexp -all -line {^\s*violation type} [read_file_or_empty $::env(RESULTS)/7_route_drc.rpt]]
puts "Route: $markers markers"

# Time the routes by extraction with the kit's rules
extract_for_timing $::env(PLATFORM_DIR)/rcx_patterns.rules
read_tree_constraints $::env(SDC)
report_figures
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded > $::env(RESULTS)/7_route_paths.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded >> $::env(RESULTS)/7_route_paths.rpt
if {$markers > 0} {
  error "Route: $markers markers left, see $::env(RESULTS)/7_route_drc.rpt"
}
