# Finished layout

source $::env(FLOW_DIR)/read_libraries.tcl
source $::env(FLOW_DIR)/check_constraints.tcl
source $::env(FLOW_DIR)/back_end.tcl
source $::env(ROUTER_HOOKS)
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
read_db $::env(RESULTS)/8_eco.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Fill every gap in the rows and tie the new cells to the supplies
filler_placement $filler_cells
check_placement
global_connect

# Write the layout and its netlist before extraction, which drops the router's patches
write_db $::env(RESULTS)/final.odb
write_def $::env(RESULTS)/final.def
write_verilog -remove_cells $filler_cells $::env(RESULTS)/final.v

# Extract with the kit's rules, keep the parasitics and time the result at both corners
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -ext_model_file $rules
write_spef $::env(RESULTS)/final.spef
extract_for_timing $rules
read_tree_constraints $::env(SDC)
report_figures
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded > $::env(RESULTS)/final_paths.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded >> $::env(RESULTS)/final_paths.rpt
check_macro_advance clk_core [macro_clock_pins $macro_clock_pins] $least_macro_advance
set block_pins [block_clock_pins]
if {[llength $block_pins] > 0} {
  check_block_clocks $block_pins $block_skew_limit
}
