# Hand-off views

# Stop on a block abstract without supply pins on its top layer, or without obstructions,
# and return its signal pins
proc abstract_signal_pins {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL" || ![$master isBlock]} {
    error "Views: no block abstract $name"
  }
  set top 0
  foreach box [$master getObstructions] {
    set top [expr {max($top, [[$box getTechLayer] getRoutingLevel])}]
  }
  if {$top == 0} {
    error "Views: $name has no routing obstructions"
  }
  set signal_pins {}
  set supplies {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend signal_pins [$mterm getName]
      continue
    }
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
        set top [expr {max($top, [[$box getTechLayer] getRoutingLevel])}]
      }
    }
    dict set supplies [$mterm getName] [lsort -unique $layers]
  }
  set top_layer [[[[ord::get_db] getTech] findRoutingLayer $top] getName]
  foreach type {POWER GROUND} {
    set found 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq $type} {
        incr found
      }
    }
    if {$found == 0} {
      error "Views: $name has no $type pin"
    }
  }
  dict for {supply layers} $supplies {
    if {$layers ne [list $top_layer]} {
      error "Views: $name supply $supply lies on $layers, not on the top layer $top_layer alone"
    }
  }
  puts "Views: $name abstract, [llength $signal_pins] signal pins, supplies [dict keys $supplies] on $top_layer, obstructions up to $top_layer"
  return [lsort $signal_pins]
}

# Stop where a timing model's pins differ from the abstract's, counting a bus by its bits
proc check_model_pins {name corner abstract_pins} {
  set cell [get_lib_cells -quiet ${name}_$corner/$name]
  if {$cell eq ""} {
    error "Views: no cell $name in library ${name}_$corner"
  }
  set model_pins {}
  foreach pin [get_lib_pins ${name}_$corner/$name/*] {
    set pin_name [get_name $pin]
    if {[lsearch -glob $abstract_pins "$pin_name\\\[*"] < 0 && $pin_name ni {VDD VSS}} {
      lappend model_pins $pin_name
    }
  }
  set model_pins [lsort -unique $model_pins]
  if {$model_pins ne $abstract_pins} {
    set missing [lmap pin $abstract_pins {expr {$pin in $model_pins ? [continue] : $pin}}]
    set extra [lmap pin $model_pins {expr {$pin in $abstract_pins ? [continue] : $pin}}]
    error "Views: ${name}_$corner pins differ from the abstract: missing [lrange $missing 0 4], extra [lrange $extra 0 4]"
  }
  puts "Views: ${name}_$corner has the abstract's [llength $model_pins] signal pins"
}

# Read the technology, cells and buffers, then both levels' abstracts
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
set views $::env(HANDOFF)
read_lef $views/engine/cmp_engine.lef
read_lef $views/cluster/cmp_cluster.lef

# Read the cells and both levels' timing models at every corner
set corners {SS TT FF}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $views/engine/cmp_engine_$corner.lib
  read_liberty -corner $corner $views/cluster/cmp_cluster_$corner.lib
}

# Compare each model's pins with its abstract
foreach name {cmp_engine cmp_cluster} {
  set abstract_pins [abstract_signal_pins $name]
  foreach corner $corners {
    check_model_pins $name $corner $abstract_pins
  }
}

# Time the cluster's netlist and parasitics on the engine's views
read_verilog $views/cluster/cmp_cluster.v
link_design cmp_cluster
set engines [get_cells -filter "ref_name == cmp_engine" *]
if {[llength $engines] != 4} {
  error "Views: the cluster holds [llength $engines] engines, not 4"
}
foreach corner $corners {
  read_spef -corner $corner $views/cluster/cmp_cluster.spef
}
set ::clock_tree_built 1
read_sdc $views/cluster/cmp_cluster_func.sdc
report_parasitic_annotation
foreach corner $corners {
  puts "Views: cluster at $corner on the engine's views"
  report_checks -scenes $corner -path_delay min_max -group_path_count 3 -format end
}

# Show a setup path out of an engine at SS and a hold path into one at FF
set engine_pins [get_pins [get_full_name [lindex $engines 0]]/*]
report_checks -scenes SS -path_delay max -through $engine_pins -format full_clock_expanded
report_checks -scenes FF -path_delay min -through $engine_pins -format full_clock_expanded
puts "Views: both levels' abstracts and models load, and the cluster times on the engine's views"
