# Clock tree

source $::env(FLOW_DIR)/read_libraries.tcl
source $::env(FLOW_DIR)/check_constraints.tcl
source $::env(FLOW_DIR)/back_end.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
read_db $::env(RESULTS)/4_place.odb
read_checked_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

# Buffer every port that switches
buffer_ports
detailed_placement

# Ask for the macros' lead as a latency on their clock pins, which the tree builds as skew and then drops
set macro_pins [macro_clock_pins $macro_clock_pins]
set_clock_latency -$macro_advance $macro_pins
clock_tree_synthesis -buf_list [library_cells $clock_cells] -latency_as_skew

# Build the tree again with each block's clock pin led by the skew that the first tree left at the slow
# corner. The builder leads a block's pin by the insertion delay of its Liberty view on its own, but it
# put the engines' registers 11 to 14 ps behind the cluster's port registers at SS and 16 to 25 ps at FF.
set block_pins [block_clock_pins]
if {[llength $block_pins] > 0} {
  estimate_parasitics -placement
  read_tree_constraints $::env(SDC)
  set leads {}
  foreach pin $block_pins {
    lappend leads $pin [lindex [block_clock_skew $pin [block_port_registers $pin] SS] 3]
  }
  read_checked_sdc $::env(SDC)
  set_clock_latency -$macro_advance $macro_pins
  foreach {pin lead} $leads {
    set_clock_latency [expr {-$lead}] $pin
  }
  clock_tree_synthesis -buf_list [library_cells $clock_cells] -latency_as_skew
}
report_cts

# Time the tree and read the constraints again
estimate_parasitics -placement
read_tree_constraints $::env(SDC)
check_macro_advance clk_core $macro_pins $least_macro_advance
if {[llength $block_pins] > 0} {
  check_block_clocks $block_pins $block_skew_limit
}

# Repair setup, which the slow corner binds, then hold, which the fast corner binds
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# Time the repaired tree
estimate_parasitics -placement
report_figures
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded > $::env(RESULTS)/5_cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded >> $::env(RESULTS)/5_cts_paths.rpt

write_db $::env(RESULTS)/5_cts.odb
