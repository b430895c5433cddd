# Global route

source $::env(FLOW_DIR)/read_libraries.tcl
source $::env(FLOW_DIR)/check_constraints.tcl
source $::env(FLOW_DIR)/back_end.tcl
source $::env(ROUTER_HOOKS)
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
read_db $::env(RESULTS)/5_cts.odb
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
read_tree_constraints $::env(SDC)

# Put a buffer back on each input port whose net meets logic, and keep it through later repairs.
# Setup repair takes off port buffers where that gains, and sign-off wants one at every input.
proc buffer_bare_inputs {cell} {
  set block [ord::get_db_block]
  set buffers [library_cells {BUF*}]
  set added 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$master isBlock] && [$master getName] ni $buffers} {
        set bare 1
      }
    }
    if {$bare} {
      set inst [insert_buffer -net [$net getName] -buffer_cell $cell -buffer_name port_buffer -net_name port_net]
      set_dont_touch [get_full_name $inst]
      puts "Ports: [$bterm getName] meets logic, buffered by [get_full_name $inst]"
      incr added
    }
  }
  puts "Ports: $added input buffers put back"
}

# Route with the layers of the level, keeping a share of each layer for the detailed router
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route_overflow -congestion_report_file $::env(RESULTS)/6_congestion.rpt
estimate_parasitics -global_routing
read_tree_constraints $::env(SDC)
report_figures

# Repair timing over the routed wires, then route the changed nets again. Slew and load are left to the
# ECO on extracted wires, because repair_design here buffered 7,194 nets of the cluster that run into or
# over its blocks, for a coupling that sign-off does not judge, and overfilled the spine.
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
buffer_bare_inputs BUFx6f_ASAP7_75t_L
detailed_placement
check_placement
set overflow [global_route_overflow -end_incremental]

# Time the final routes
estimate_parasitics -global_routing
report_figures
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded > $::env(RESULTS)/6_global_route_paths.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded >> $::env(RESULTS)/6_global_route_paths.rpt

# Keep the database for a look, but stop before detailed routing while any edge is over capacity
write_db $::env(RESULTS)/6_global_route.odb
puts "Global route: $overflow gcell edges over capacity"
if {$overflow > 0} {
  error "Global route: $overflow gcell edges over capacity, see $::env(RESULTS)/6_congestion.rpt"
}
