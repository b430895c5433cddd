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

# Build the tree again with each block's clock pin led so that its port registers are as far from the
# cluster's at SS as at FF, until every block is within the goal. A block's own tree scales less from SS
# to FF than the cluster's, so a block balanced at SS comes 10 to 16 ps late at FF, and a lead reaches FF
# scaled by the pin's arrival there. Each build starts from the one before and places the whole tree
# anew, so that the same leads have given skews up to 14 ps apart.
set block_pins [block_clock_pins]
set registers [dict create]
set leads [dict create]
foreach pin $block_pins {
  dict set registers [get_full_name $pin] [block_port_registers $pin]
  dict set leads [get_full_name $pin] 0.0
}
for {set build 1} {[llength $block_pins] > 0 && $build < $clock_tree_builds} {incr build} {
  estimate_parasitics -placement
  read_tree_constraints $::env(SDC)
  set widest 0.0
  foreach pin $block_pins {
    set name [get_full_name $pin]
    set slow [block_clock_skew $pin [dict get $registers $name] SS]
    set fast [block_clock_skew $pin [dict get $registers $name] FF]
    set scale [expr {[dict get $fast pin] / [dict get $slow pin]}]
    set step [expr {([dict get $slow skew] + [dict get $fast skew]) / (1 + $scale)}]
    dict set leads $name [expr {[dict get $leads $name] + $step}]
    set widest [expr {max($widest, [dict get $slow widest], [dict get $fast widest])}]
    puts [format "Clock: tree %d, %s skew %+.1f ps at SS and %+.1f ps at FF, widest %.1f and %.1f ps, lead %.1f ps" \
      $build $name [dict get $slow skew] [dict get $fast skew] [dict get $slow widest] [dict get $fast widest] \
      [dict get $leads $name]]
  }
  if {$widest <= $block_skew_goal} {
    break
  }
  read_checked_sdc $::env(SDC)
  set_clock_latency -$macro_advance $macro_pins
  dict for {name lead} $leads {
    set_clock_latency [expr {-$lead}] [get_pins $name]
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
