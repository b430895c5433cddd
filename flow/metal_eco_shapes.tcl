# Queries of the metal-only ECO

# Call a command for every shape of a net's routed wire: a layer and box, or a via and its box
proc foreach_wire_shape {net command} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    set box [$shape getBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      {*}$command via $via $corners
    } else {
      {*}$command layer [$shape getTechLayer] $corners
    }
  }
}

# Return the layer that a via's cut stands on
proc via_cut_layer {via} {
  return [[$via getBottomLayer] getUpperLayer]
}

# Return the names of the layers, cuts included, that a net's routed wire uses
proc net_wire_layers {net} {
  set ::wire_layers {}
  foreach_wire_shape $net {apply {{kind object corners} {
    dict set ::wire_layers [[expr {$kind eq "via" ? [via_cut_layer $object] : $object}] getName] 1
  }}}
  return [dict keys $::wire_layers]
}

# Return a layer's place in the technology's stack, cut layers counted
proc layer_number {name} {
  return [[[[ord::get_db] getTech] findLayer $name] getNumber]
}

# A flop is told by its clock pin
proc is_flop {inst} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Write one line a shape for every net, routed and special wiring alike, so that two databases can be
# compared shape by shape
proc write_net_shapes {block path} {
  set ::shape_file [open $path w]
  foreach net [$block getNets] {
    set ::shape_net [$net getName]
    foreach_wire_shape $net {apply {{kind object corners} {
      if {$kind eq "via"} {
        puts $::shape_file "$::shape_net\t[[via_cut_layer $object] getName]\tvia [$object getName] $corners"
      } else {
        puts $::shape_file "$::shape_net\t[$object getName]\t$corners"
      }
    }}}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          puts $::shape_file "$::shape_net\t[[via_cut_layer $via] getName]\tspecial via [$via getName] $corners"
        } else {
          puts $::shape_file "$::shape_net\t[[$box getTechLayer] getName]\tspecial $corners"
        }
      }
    }
  }
  close $::shape_file
}
