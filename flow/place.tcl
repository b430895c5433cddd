# Placement

source $::env(FLOW_DIR)/read_libraries.tcl
source $::env(FLOW_DIR)/scan_flops.tcl
source $::env(FLOW_DIR)/check_constraints.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
read_db $::env(RESULTS)/3_scan.odb
read_checked_sdc $::env(SDC)
stop_on_unconstrained Placement
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Hold each macro clock gate at its size, because the tree and repair size clock gates by load, which
# for one 25 fF macro pin brought the gates down to ICGx1 and the pin's slew over the clock pin limit
set macro_masters [dict keys [dict create {*}$macro_clock_pins]]
set macro_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[lsearch -exact $macro_masters [[[$iterm getInst] getMaster] getName]] >= 0} {
      $inst setDoNotTouch 1
      lappend macro_gates [list $inst $iterm]
      break
    }
  }
}
puts "Placement: [llength $macro_gates] macro clock gates held at their size"

# Pad the cells of crowded units, so that their wires find room in the gcells around them
if {[info exists padded_cells]} {
  foreach {pattern sites} $padded_cells {
    set_placement_padding -instances [get_cells $pattern] -left $sites -right $sites
  }
}

# Spread the cells once without timing, to find where the flops lie
global_placement -density $place_density
source $::env(FLOW_DIR)/scan_stitch.tcl

# Place again for timing, now with the chains
global_placement -timing_driven -density $place_density

# Move each macro clock gate onto its macro's clock pin, for legalization to take to the nearest row,
# because the gate drives the pin without a buffer. Placed by their enables, gates stood up to 46.8 um
# from their pins, some across their macro. A level's settings may stand them further out from the pin
# edge and along it.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach entry $macro_gates {
  lassign $entry inst iterm
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[info exists macro_gate_offset]} {
    set macro [[$iterm getInst] getBBox]
    lassign [lmap value $macro_gate_offset {expr {round($value * $dbu)}}] out along
    if {$x - [$macro xMin] <= [$macro xMax] - $x} {
      set x [expr {$x - $out - [[$inst getMaster] getWidth]}]
    } else {
      set x [expr {$x + $out}]
    }
    set y [expr {$y + ($y > ([$macro yMin] + [$macro yMax]) / 2 ? -$along : $along)}]
  }
  $inst setLocation $x $y
}
puts "Placement: [llength $macro_gates] macro clock gates moved to their macros' clock pins"
estimate_parasitics -placement
repair_design
repair_timing -setup

# Add the spare groups among the placed logic, so that legalization places them with it
source $::env(FLOW_DIR)/spares.tcl
detailed_placement
check_placement

# Stop on a supply pin that the new cells left without a net, and on a broken grid
set floating 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating > 0} {
  error "Placement: $floating supply pins have no net"
}
check_power_grid -net VDD
check_power_grid -net VSS

# Report timing at the slow corner and the area
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded > $::env(RESULTS)/4_place_paths.rpt

write_db $::env(RESULTS)/4_place.odb
write_def $::env(RESULTS)/4_place.def
