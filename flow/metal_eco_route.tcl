# Metal-only ECO: routes of the changed nets

source $::env(FLOW_DIR)/read_libraries.tcl
source $::env(FLOW_DIR)/back_end.tcl
source $::env(FLOW_DIR)/metal_eco_shapes.tcl
source $::env(ROUTER_HOOKS)
set results $::env(RESULTS)

# Work in a scratch design read from the patched DEF, from which only the changed nets' routes are taken
read_def $results/patched.def
set block [ord::get_db_block]

set changed {}
foreach entry [split [read_file_or_empty $results/changed_nets.txt] "\n"] {
  if {[llength $entry] > 0} {
    dict set changed [lindex $entry 1] $entry
  }
}
if {[dict size $changed] == 0} {
  error "Metal ECO: no changed nets in $results/changed_nets.txt"
}

# Turn a net's routed wire into special wiring with the same shapes
proc hold_wire {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set ::held_wire [odb::dbSWire_create $net ROUTED]
  foreach_wire_shape $net {apply {{kind object corners} {
    lassign $corners x_min y_min x_max y_max
    if {$kind eq "via"} {
      set origin [$object getBBox]
      odb::dbSBox_create $::held_wire $object [expr {$x_min - [$origin xMin]}] [expr {$y_min - [$origin yMin]}] NONE
    } else {
      odb::dbSBox_create $::held_wire $object $x_min $y_min $x_max $y_max NONE
    }
  }}}
  odb::dbWire_destroy $wire
  return 1
}

# Hold every other net as special wiring, which the router neither moves nor routes
set held 0
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  if {[hold_wire $net]} {
    incr held
  } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
  $net setSpecial
}
puts "Metal ECO: $held nets held as special wiring"
if {[llength $unrouted] > 0} {
  puts "Metal ECO: [llength $unrouted] held nets had no routes, such as [lrange $unrouted 0 4]"
}

# Record the wiring above M4 of the nets that only gained pins, which routing must leave as it is
set top M4
proc upper_shapes {net} {
  set ::upper_shapes {}
  foreach_wire_shape $net {apply {{kind object corners} {
    set layer [expr {$kind eq "via" ? [via_cut_layer $object] : $object}]
    if {[$layer getNumber] > [layer_number $::top]} {
      lappend ::upper_shapes "[$layer getName] $corners"
    }
  }}}
  return [lsort $::upper_shapes]
}
set kept_upper {}
dict for {name entry} $changed {
  if {[lindex $entry 0] eq "branch"} {
    dict set kept_upper $name [upper_shapes [$block findNet $name]]
  }
}

# Route the changed nets on M2 to M4. Those that only gained pins keep their wiring, and the router
# adds the branches to the new pins. Their wiring may reach the level's top layer, which the router is
# given, because it routes anew every net with wire above its top layer.
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
set bottom M2
set level_top [lindex [split $signal_layers -] 1]
set_routing_layers -signal $bottom-$top
keep_nets_on_layers $bottom-$top [lmap name [dict keys $changed] {get_nets $name}]
global_route -allow_congestion
detailed_route -bottom_routing_layer $bottom -top_routing_layer $level_top -output_drc $results/route_drc.rpt -verbose 1
set markers [regexp -all -line {^\s*violation type} [read_file_or_empty $results/route_drc.rpt]]
puts "Metal ECO: $markers markers after routing"

# Check that each changed net is routed, and within its layers
set faults {}
dict for {name entry} $changed {
  set net [$block findNet $name]
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  set layers [net_wire_layers $net]
  puts "Metal ECO: $name, $pins pins, routed on [expr {[llength $layers] ? [join [lsort $layers] { }] : {nothing}}]"
  if {$pins > 1 && [llength $layers] == 0} {
    lappend faults "$name is not routed"
  }
  if {[dict exists $kept_upper $name]} {
    if {[upper_shapes $net] ne [dict get $kept_upper $name]} {
      lappend faults "the wiring of $name above $top changed"
    }
  } else {
    foreach layer $layers {
      if {[layer_number $layer] > [layer_number $top]} {
        lappend faults "$name is routed on $layer"
      }
    }
  }
}
write_def $results/routed.def
if {$markers > 0} {
  lappend faults "$markers markers, see $results/route_drc.rpt"
}
if {[llength $faults] > 0} {
  error "Metal ECO: [join $faults {; }]"
}
