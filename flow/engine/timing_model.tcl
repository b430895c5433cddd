# Engine timing model at one corner

source $::env(FLOW_DIR)/read_libraries.tcl
source $::env(FLOW_DIR)/check_constraints.tcl
source $::env(FLOW_DIR)/back_end.tcl
read_db $::env(RESULTS)/final.odb
read_spef $::env(RESULTS)/final.spef

# Leave out the input drivers, which the cluster's own cells replace, because a driver's delay
# would otherwise count in every arc from the clock pin
set source [open $::env(SDC)]
set constraints [open $::env(RESULTS)/timing_model_$::env(CORNER).sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $constraints $line
  }
}
close $source
close $constraints

# Find the registers behind the signal ports from the paths of the functional mode, in which scan
# enable reaches none
set ::clock_tree_built 1
read_checked_sdc $::env(RESULTS)/timing_model_$::env(CORNER).sdc
set port_registers [dict create]
foreach port [all_inputs] {
  if {[get_property $port clocks] ne ""} {
    continue
  }
  foreach path [find_timing_paths -from $port -path_delay max -group_path_count 100000] {
    set pin [get_property $path endpoint_clock_pin]
    if {$pin ne "" && ![get_property [get_cells -of_objects $pin] is_macro]} {
      dict lappend port_registers [get_name [get_property $path endpoint_clock]] $pin
    }
  }
}
foreach port [all_outputs] {
  foreach path [find_timing_paths -to $port -path_delay max -group_path_count 100000] {
    set cell [get_cells -quiet -of_objects [get_property $path startpoint]]
    if {$cell ne "" && [get_property $cell is_sequential] && ![get_property $cell is_macro]} {
      dict lappend port_registers [get_name [get_property $path startpoint_clock]] \
        {*}[get_pins -of_objects $cell -filter "is_register_clock == 1"]
    }
  }
}

# Write the clock view for the cluster's tree, one row for each clock pin and slew at it, with the mean,
# earliest and latest arrival at the port registers counted from the pin
set view [open $::env(RESULTS)/cmp_engine_$::env(CORNER).clock w]
puts $view "# Clock arrival at the port registers of cmp_engine at $::env(CORNER), in ps: pin, slew, mean, earliest, latest, registers"
dict for {clock registers} $port_registers {
  set registers [lsort -unique $registers]
  set clock_port [get_property [get_clocks $clock] sources]
  foreach slew {0 10 20 40 80} {
    set_input_transition $slew $clock_port
    set origin [clock_arrival $clock_port]
    set times [lmap register $registers {expr {[clock_arrival $register] - $origin}}]
    set line [format "%s %d %.2f %.2f %.2f %d" [get_full_name $clock_port] $slew \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::min {*}$times] \
      [tcl::mathfunc::max {*}$times] [llength $times]]
    puts $view $line
    puts "Clock view: $line"
  }
  set_input_transition 0 $clock_port
}
close $view

# Time the built tree, with scan enable free so that the model holds the shift paths too
read_tree_constraints $::env(RESULTS)/timing_model_$::env(CORNER).sdc
write_timing_model -library_name cmp_engine_$::env(CORNER) -cell_name cmp_engine \
  $::env(RESULTS)/cmp_engine_$::env(CORNER).lib
