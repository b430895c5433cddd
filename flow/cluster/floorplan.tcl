# Cluster floorplan

source $::env(FLOW_DIR)/read_libraries.tcl
source $::env(FLOW_DIR)/floorplan_queries.tcl
source $::env(FLOW_DIR)/cluster/settings.tcl

read_verilog $::env(NETLIST)
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
set engine [$db findMaster $engine_master]
set engine_width [um [$engine getWidth]]
set engine_height [um [$engine getHeight]]
set ram [$db findMaster $ram_master]
set ram_width [um [$ram getWidth]]
set ram_height [um [$ram getHeight]]
set site [core_site]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set track_pitch [um [[[$db getTech] findLayer M4] getPitch]]

# Find each engine's staging buffer and page buffers by instance name
set groups [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $ram_master} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp $staging_regexp $name -> index]} {
    dict set groups $index staging $inst
  } elseif {[regexp $page_buffer_regexp $name -> index buffer]} {
    dict set groups $index page$buffer $inst
  } else {
    error "Floorplan: $name is neither a staging nor a page buffer"
  }
}
foreach index {0 1 2 3} {
  if {![dict exists $groups $index] || [lsort [dict keys [dict get $groups $index]]] ne {page0 page1 staging}} {
    error "Floorplan: engine $index lacks its staging buffer or a page buffer"
  }
}

# Size the die around the four engines and the spine, whose sides each hold a strip beside the
# engines, the outer column, a band and the inner column, which faces the centre column
set side_width [expr {$channel_width + 2 * $ram_width + $band_width}]
set spine_width [expr {2 * $side_width + $centre_width}]
set core_width [expr {ceil((2 * $engine_width + $spine_width) / $site_width) * $site_width}]
set core_height [expr {ceil((2 * $engine_height + $engine_gap) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts [format "Floorplan: die %.3f x %.3f um (%.0f um2), spine %.3f um" $die_width $die_height \
  [expr {$die_width * $die_height}] $spine_width]

# Put the engines in the corners, the west pair mirrored so that every engine's pins face the spine,
# each on the M4 track grid so that its pins meet the cluster's tracks
set centre [expr {$die_width / 2}]
set engine_at [dict create]
foreach {name place} $engine_places {
  lassign $place side half
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "Floorplan: no engine $name"
  }
  set x [expr {$side eq "west" ? $core_margin : $die_width - $core_margin - $engine_width}]
  if {$half eq "south"} {
    set y [expr {ceil($core_margin / $track_pitch) * $track_pitch}]
  } else {
    set y [snap [expr {$die_height - $core_margin - $engine_height}] $track_pitch]
  }
  place_macro -macro_name $name -location [list $x $y] -orientation [expr {$side eq "west" ? "MY" : "R0"}] -exact
  regexp {(\d+)$} $name -> index
  dict set engine_at $side $half $index
}

# Stack each column's three buffers about the die's mid-height, with every pin edge facing the centre
# column. The inner column holds the staging buffers at the heights of their engines' pins.
set middle [expr {$die_height / 2}]
set offsets [dict create inner [expr {$centre_width / 2}] outer [expr {$centre_width / 2 + $ram_width + $band_width}]]
foreach side {west east} {
  foreach {column stack} $spine_columns {
    set offset [dict get $offsets $column]
    if {$side eq "east"} {
      set x [snap [expr {$centre + $offset}] $site_width $core_margin]
      set orientation R0
    } else {
      set x [snap [expr {$centre - $offset - $ram_width}] $site_width $core_margin]
      set orientation MY
    }
    set level -1
    foreach place $stack {
      lassign [split $place :] role half
      set index [dict get $engine_at $side $half]
      set y [snap [expr {$middle - $ram_height / 2 + $level * ($ram_height + $column_gap)}] $track_pitch]
      place_macro -macro_name [[dict get $groups $index $role] getName] -location [list $x $y] -orientation $orientation -exact
      incr level
    }
  }
}

# Cut the rows around the engines and buffers, wide enough at the sides for the router to reach
# every pin, and insert the taps
set tap_master [well_tap]
tapcell -distance $tap_distance \
  -tapcell_master [$tap_master getName] -endcap_master [$tap_master getName] \
  -halo_width_x $macro_side_halo -halo_width_y $row_end_halo

# Put the streams on the south edge and the register port and scan on the north, within the spine
set spine_low [expr {$core_margin + $engine_width}]
set spine_high [expr {$die_width - $core_margin - $engine_width}]
set placed [constrain_pin_groups bottom $spine_low $spine_high $south_pins]
incr placed [constrain_pin_groups top $spine_low $spine_high $north_pins]
if {$placed != [signal_port_count]} {
  error "Floorplan: $placed of [signal_port_count] signal ports match the pin groups"
}
place_pins -hor_layers M4 -ver_layers $pin_layer

# Report the spine's fill
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "Floorplan: cells %.1f um2, macros and engines %.1f um2, utilization %.1f%%" \
  $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

write_db $::env(RESULTS)/1_floorplan.odb
write_def $::env(RESULTS)/1_floorplan.def
