# Timing ECO on the routed layout

source $::env(FLOW_DIR)/read_libraries.tcl
source $::env(FLOW_DIR)/check_constraints.tcl
source $::env(FLOW_DIR)/back_end.tcl
source $::env(ROUTER_HOOKS)
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
read_db $::env(RESULTS)/7_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_for_timing $rules
read_tree_constraints $::env(SDC)
report_figures

# Repair what extraction shows, route the changed nets again and extract anew, keeping only rounds that gain
lassign [split $signal_layers -] bottom top
set margin [expr {[info exists eco_setup_margin] ? $eco_setup_margin : $setup_margin}]
repair_timing_after_route $margin $hold_margin $rules $bottom $top

# Count what the router's checker finds after the edits
check_detailed_routes $::env(RESULTS)/8_eco_drc.rpt
set markers [regexp -all -line {^\s*violation type} [read_file_or_empty $::env(RESULTS)/8_eco_drc.rpt]]
puts "ECO: $markers markers"
write_db $::env(RESULTS)/8_eco.odb

# Time the result
extract_for_timing $rules
read_tree_constraints $::env(SDC)
report_figures
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded > $::env(RESULTS)/8_eco_paths.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded >> $::env(RESULTS)/8_eco_paths.rpt
if {$markers > 0} {
  error "ECO: $markers markers left, see $::env(RESULTS)/8_eco_drc.rpt"
}
