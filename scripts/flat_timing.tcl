# Flat timing of the cluster with its engines

foreach lib $::env(LIBS) {
  read_liberty $lib
}

# Link the cluster with every engine instance on the engine's netlist
read_verilog $::env(ENGINE_NETLIST)
read_verilog $::env(CLUSTER_NETLIST)
link_design cmp_cluster
set engines [lsort [lmap cell [get_cells u_engine*] {get_full_name $cell}]]
puts "flat_timing: engine instances $engines"

# Annotate the cluster's parasitics and each engine's under its instance
read_spef $::env(CLUSTER_SPEF)
foreach engine $engines {
  read_spef -path $engine $::env(ENGINE_SPEF)
}

# Constrain the mode, with port budgets behind the tree only when clocks are propagated
set propagated [expr {$::env(CLOCKS) eq "propagated"}]
set ::clock_tree_built $propagated
read_sdc $::env(SDC)
if {$propagated} {
  set_propagated_clock [all_clocks]
}

# Take the engine's own derates of its macros, which the cluster's constraints cannot name
set engine_sdc [open $::env(ENGINE_SDC)]
foreach line [split [read $engine_sdc] "\n"] {
  if {[regexp {^\s*set_timing_derate\s.*get_lib_cells} $line]} {
    puts "flat_timing: engine derate: $line"
    eval $line
  }
}
close $engine_sdc

foreach clock [all_clocks] {
  puts "flat_timing: clock [get_name $clock] period [get_property $clock period]"
}

# Count drivers without parasitics, and those of them that drive a load
# Tie cells are left out, because a constant net has no timing.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
set loaded {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pins [get_pins -quiet $name]
  if {[llength $pins] == 0} {
    set pins [get_ports -quiet $name]
  }
  if {[llength $pins] == 0} {
    continue
  }
  incr unannotated
  set cells [get_cells -quiet -of_objects $pins]
  if {[llength $cells] == 1 && [string match "TIE*" [get_property $cells ref_name]]} {
    continue
  }
  set nets [get_nets -quiet -of_objects $pins]
  if {[llength $nets] == 0} {
    continue
  }
  set loads [get_pins -quiet -of_objects $nets -filter "direction == input"]
  if {[llength $loads] > 0} {
    lappend loaded $name
  }
}
puts "flat_timing: parasitics missing at $unannotated drivers, [llength $loaded] of them loaded"
foreach name [lrange $loaded 0 9] {
  puts "flat_timing: no parasitics on the loaded net of $name"
}

# Report slack on both sides
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
report_tns -max -digits 2
report_tns -min -digits 2
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded > $::env(REPORT)
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded >> $::env(REPORT)
report_checks -unconstrained -path_delay max -group_path_count 1 -format end >> $::env(REPORT)

# Write the paths that cross each engine boundary, for the skew between its port registers and the cluster's
if {$propagated && $::env(BOUNDARY) ne ""} {
  file delete $::env(BOUNDARY)
  set crossings 0
  foreach engine $engines {
    foreach pin [get_pins $engine/*] {
      if {[get_name $pin] in {clk_core}} {
        continue
      }
      report_checks -through $pin -path_delay min_max -format json >> $::env(BOUNDARY)
      incr crossings
    }
  }
  puts "flat_timing: boundary paths written for $crossings engine pins"
}
puts "flat_timing: done"
