# Cluster static IR drop from the bumps

source $::env(FLOW_DIR)/read_libraries.tcl
source $::env(FLOW_DIR)/floorplan_queries.tcl
source $::env(FLOW_DIR)/cluster/settings.tcl
read_db $::env(RESULTS)/$::env(IR_STAGE).odb
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Give M8 and M9 the resistance that sign-off uses, since the platform leaves them at zero
set_layer_rc -layer M8 -resistance $upper_resistance
set_layer_rc -layer M9 -resistance $upper_resistance

# Charge the engines with their own run's power and the buffers with ram_power_mw
set record [open $::env(ENGINE_POWER)]
set engine_mw [string trim [read $record]]
close $record
set block [ord::get_db_block]
set macro_mw 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $engine_master} {
    set power $engine_mw
  } elseif {$master eq $ram_master} {
    set power $ram_power_mw
  } else {
    continue
  }
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power * 1e-3}]
  set macro_mw [expr {$macro_mw + $power}]
}
puts [format "IR: engines and buffers %.1f mW" $macro_mw]

# Charge the cells by their estimated activity once they are placed, and with nothing before that
if {[[lindex [$block getInsts] 0] isPlaced]} {
  estimate_parasitics -placement
} else {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      set_pdnsim_inst_power -inst [$inst getName] -power 0.0
    }
  }
}

# Feed each net at points along its M9 straps under its own bumps
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set sources [open $::env(RESULTS)/power_sources.toml w]
foreach net {VDD VSS} {
  lassign [first_bump $net $bump_pitch] first_x first_y
  set points {}
  for {set x $first_x} {$x < $die_width} {set x [expr {$x + $bump_pitch}]} {
    for {set y $first_y} {$y < $die_height} {set y [expr {$y + $bump_pitch}]} {
      set low_x [expr {$x - $bump_size / 2}]
      set high_x [expr {$x + $bump_size / 2}]
      set low_y [expr {max(0.0, $y - $bump_size / 2)}]
      set high_y [expr {min($die_height, $y + $bump_size / 2)}]
      foreach swire [[$block findNet $net] getSWires] {
        foreach shape [$swire getWires] {
          if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M9"} {
            continue
          }
          set centre [expr {([um [$shape xMin]] + [um [$shape xMax]]) / 2}]
          if {$centre < $low_x || $centre > $high_x} {
            continue
          }

          # Keep the points on the strap, which ends at the core's edge inside the pad
          set first [expr {max($low_y, [um [$shape yMin]])}]
          set last [expr {min($high_y, [um [$shape yMax]])}]
          for {set point [expr {$first + $bump_source_step / 2}]} {$point < $last} {set point [expr {$point + $bump_source_step}]} {
            lappend points [format "%.3f %.3f" $centre $point]
          }
        }
      }
    }
  }

  # Write the points for the grid analysis and for sign-off
  set file $::env(RESULTS)/bumps_$net.loc
  set handle [open $file w]
  foreach point $points {
    lassign $point x y
    puts $handle "$x, $y, $bump_source_step, [expr {$net eq "VDD" ? 0.63 : 0.0}]"
  }
  close $handle
  puts $sources "sources.$net = \["
  foreach point $points {
    lassign $point x y
    puts $sources "  \[\"M9\", $x, $y\],"
  }
  puts $sources "\]"
  puts "IR: $net fed at [llength $points] points"

  analyze_power_grid -net $net -vsrc $file -error_file $::env(RESULTS)/ir_$net.rpt
}
close $sources
