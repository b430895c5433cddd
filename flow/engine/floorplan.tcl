# Engine floorplan

source $::env(FLOW_DIR)/read_libraries.tcl
source $::env(FLOW_DIR)/floorplan_queries.tcl
source $::env(FLOW_DIR)/scan_flops.tcl
source $::env(FLOW_DIR)/engine/settings.tcl

read_verilog $::env(NETLIST)
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]

# Label each cell with the unit that it serves. A register or macro takes the unit in its name, and
# any other cell that of the first register or macro that its output reaches.
proc unit_of {inst} {
  if {[regexp {^(u_[a-z]+)\.} [$inst getName] -> unit]} {
    return $unit
  }
  return top
}
set unit [dict create]
set queue {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    dict set unit $inst [unit_of $inst]
    lappend queue $inst
  }
}
set drivers [dict create]
for {set index 0} {$index < [llength $queue]} {incr index} {
  set inst [lindex $queue $index]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [[$iterm getMTerm] getName] eq "CLK"} {
      continue
    }
    if {![dict exists $drivers $net]} {
      dict set drivers $net [net_driver $net]
    }
    set driver [dict get $drivers $net]
    if {$driver ne "NULL" && ![dict exists $unit [$driver getInst]]} {
      dict set unit [$driver getInst] [dict get $unit $inst]
      lappend queue [$driver getInst]
    }
  }
}

# Sum the cell area of each band, with every flop at its scan twin's size
set band_area {0.0 0.0 0.0}
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    continue
  }
  set twin [scan_twin $master]
  if {$twin ne "NULL" && ![is_synchronizer $inst]} {
    set master $twin
  }
  set band 0
  if {[dict exists $unit $inst]} {
    for {set column 0} {$column < 3} {incr column} {
      if {[dict get $unit $inst] in [lindex $band_units $column]} {
        set band $column
      }
    }
  }
  lset band_area $band [expr {[lindex $band_area $band] + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set cell_area [tcl::mathop::+ {*}$band_area]
puts [format "Floorplan: %d cells, %.1f um2 with scan flops (bands %.1f, %.1f, %.1f), macros %.1f um2" \
  [llength [$block getInsts]] $cell_area {*}$band_area $macro_area]

set tap_master [well_tap]
puts "Floorplan: tap cell [$tap_master getName]"

# Find the macro columns by instance name and order each one by bank index
set columns {}
foreach pattern $macro_columns {
  set column {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getName] eq $macro_master && [regexp "${pattern}\\\[(\\d+)\\\]" $name -> bank]} {
      lappend column [list $bank $inst]
    }
  }
  if {[llength $column] != 4} {
    error "Floorplan: expected four $pattern macros, found [llength $column]"
  }
  lappend columns [lmap entry [lsort -integer -index 0 $column] {lindex $entry 1}]
}
set macro [$db findMaster $macro_master]
set macro_width [um [$macro getWidth]]
set macro_height [um [$macro getHeight]]
set pin_depth 0.0
foreach mterm [$macro getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set pin_depth [expr {max($pin_depth, [um [[$mterm getBBox] xMax]])}]
  }
}

set site [core_site]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set track_pitch [um [[[$db getTech] findLayer $pin_layer] getPitch]]

# Lay out rows, tracks, macro columns and taps for one core size
proc build_floorplan {core_width core_height} {
  global block core_margin site site_width row_height track_pitch columns band_area cell_area
  global macro_width macro_height macro_side_halo macro_end_halo tap_distance tap_master
  global pin_depth pin_access_layers least_band_width

  if {[llength [$block getRows]] > 0} {
    tapcell_ripup
    foreach row [$block getRows] {
      odb::dbRow_destroy $row
    }
    foreach inst [concat {*}$columns] {
      $inst setPlacementStatus PLACED
    }
  }
  set die_width [expr {$core_width + 2 * $core_margin}]
  set die_height [expr {$core_height + 2 * $core_margin}]
  initialize_floorplan -site [$site getName] \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
  source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

  # Place each column east of its own logic band, all pin edges facing west, each band as wide as
  # its share of the cell area
  set free_width [expr {$core_width - 3 * $macro_width - $macro_side_halo}]
  set gap [expr {($core_height - 4 * $macro_height) / 5}]

  # Widen a band below the least width at the expense of the widest
  set widths [lmap area $band_area {expr {$free_width * $area / $cell_area}}]
  set short 0.0
  foreach width $widths index {0 1 2} {
    if {$width < $least_band_width} {
      set short [expr {$short + $least_band_width - $width}]
      lset widths $index $least_band_width
    }
  }
  set widest [lsearch -exact $widths [tcl::mathfunc::max {*}$widths]]
  lset widths $widest [expr {[lindex $widths $widest] - $short}]

  # Count each band from the last column as placed, rounded up to a site, so that none falls short
  set x $core_margin
  foreach column $columns width $widths {
    set x_snapped [snap [expr {$x + $width + 0.999 * $site_width}] $site_width $core_margin]

    # Step east, into the halo, until no vertical track runs through the pins. They stand on every
    # M4 track, and a track through them draws the router into vias on neighbouring pins, which
    # break the cut and end-of-line spacing.
    while {![clear_of_tracks $x_snapped [expr {$x_snapped + $pin_depth}] $pin_access_layers]} {
      set x_snapped [expr {$x_snapped + $site_width}]
    }
    set y $core_margin
    foreach inst $column {
      set y [expr {$y + $gap}]
      set y_snapped [snap $y $track_pitch]
      place_macro -macro_name [$inst getName] -location [list $x_snapped $y_snapped] -orientation R0 -exact
      set y [expr {$y + $macro_height}]
    }
    set x [expr {$x_snapped + $macro_width}]
  }

  # Cut the rows around the macros, wide enough at the sides for the router to reach every pin,
  # and insert the taps
  tapcell -distance $tap_distance \
    -tapcell_master [$tap_master getName] -endcap_master [$tap_master getName] \
    -halo_width_x $macro_side_halo -halo_width_y $macro_end_halo
}

# Build the frozen outline and report the starting utilization, taps included
lassign $frozen_core core_width core_height
build_floorplan $core_width $core_height
set tap_area [tap_area]
puts [format "Floorplan: core %.3f x %.3f um (frozen outline), taps %.1f um2, utilization %.1f%%" \
  $core_width $core_height $tap_area \
  [expr {100 * ($cell_area + $macro_area + $tap_area) / ($core_width * $core_height)}]]

# Spread the signal pins on the west edge over the height of a spine macro group, centred,
# each interface in its own stretch from north to south
set span [um [[$db findMaster $pin_span_master] getHeight]]
set die_height [um [[$block getDieArea] dy]]
set placed [constrain_pin_groups left [expr {($die_height - $span) / 2}] [expr {($die_height + $span) / 2}] $pin_order]
if {$placed != [signal_port_count]} {
  error "Floorplan: $placed of [signal_port_count] signal ports match the pin order"
}
place_pins -hor_layers $pin_layer -ver_layers M5

write_db $::env(RESULTS)/1_floorplan.odb
write_def $::env(RESULTS)/1_floorplan.def
