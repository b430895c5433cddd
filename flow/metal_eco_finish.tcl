# Metal-only ECO: finished layout of the revision

source $::env(FLOW_DIR)/read_libraries.tcl
source $::env(FLOW_DIR)/check_constraints.tcl
source $::env(FLOW_DIR)/back_end.tcl
source $::env(FLOW_DIR)/metal_eco_shapes.tcl
source $::env(ROUTER_HOOKS)
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
set results $::env(RESULTS)
read_def $results/spliced.def
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl

# Keep the spare gates, tie cells and tie nets dont_touch, which DEF does not carry
set held 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![is_flop $inst]} {
    $inst setDoNotTouch 1
    incr held
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "Metal ECO: $held spare gates and tie cells dont_touch"
check_placement

# Write the layout and its netlist
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells $filler_cells $results/final.v
write_net_shapes $block $results/final_shapes.txt

# Check the routes and the wiring of the whole layout
check_detailed_routes $results/final_drc.rpt
set markers [regexp -all -line {^\s*violation type} [read_file_or_empty $results/final_drc.rpt]]
puts "Metal ECO: $markers markers"
set wiring_faults [wiring_faults]
puts "Metal ECO: $wiring_faults wiring faults"

# Extract with the kit's rules and time the result
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -ext_model_file $rules
write_spef $results/final.spef
extract_for_timing $rules
read_tree_constraints $::env(SDC)
report_figures
set eco_pins [get_pins -quiet -of_objects [get_nets -quiet eco_*]]
if {[llength $eco_pins] > 0} {
  report_checks -path_delay max -through $eco_pins -group_path_count 5 -format full_clock_expanded > $results/final_paths.rpt
  report_checks -path_delay min -through $eco_pins -group_path_count 5 -format full_clock_expanded >> $results/final_paths.rpt
}
if {$markers > 0 || $wiring_faults > 0} {
  error "Metal ECO: $markers markers and $wiring_faults wiring faults, see $results/final_drc.rpt and the log"
}
