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

# Size each block pin's own clock buffer again on the extracted wires. The tree stage sizes it on the
# placement's estimate, which left engine 2's boundary 25.7 ps wide once routed where another size gave
# 19.7 ps. The resized buffers and the cells that legalization moves have their nets routed again.
lassign [split $signal_layers -] bottom top
set block_pins [block_clock_pins]
if {[llength $block_pins] > 0} {
  set block [ord::get_db_block]
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }
  set_routing_layers -signal $signal_layers -clock $clock_layers
  foreach {layers adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
  }
  global_route -start_incremental
  set resized [size_block_pin_drivers $block_pins 0]
  if {[llength $resized] > 0} {
    detailed_placement
    check_placement
    set nets [dict create]
    foreach inst [$block getInsts] {
      if {[$inst getName] in $resized || [$inst getLocation] ne [dict get $places [$inst getName]]} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
          }
        }
      }
    }
    dict for {name net} $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "ECO: [llength $resized] block pin drivers resized, [dict size $nets] nets routed again"
  }
  global_route -end_incremental
  if {[llength $resized] > 0} {
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
    extract_for_timing $rules
    read_tree_constraints $::env(SDC)
    check_block_clocks $block_pins $block_skew_limit
  }
}

# Repair what extraction shows, route the changed nets again and extract anew, keeping only rounds that gain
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
