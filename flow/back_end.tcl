# Back-end queries and reports

# Return the names of the library cells that match any of the patterns, each once
proc library_cells {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach cell [get_lib_cells -quiet */$pattern] {
      lappend names [get_name $cell]
    }
  }
  if {[llength $names] == 0} {
    error "No library cell matches $patterns"
  }
  return [lsort -unique $names]
}

# Return the clock pins of the macros, from a list of master and pin name pairs
proc macro_clock_pins {pairs} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach {master pin} $pairs {
      if {[[$inst getMaster] getName] eq $master} {
        lappend pins [get_pins "[$inst getName]/$pin"]
      }
    }
  }
  return $pins
}

# Return the mean of the early and late arrival of a rising clock edge at a pin, at one corner or in a
# session of one corner
proc clock_arrival {pin {corner ""}} {
  set scene [expr {$corner eq "" ? {} : [list -scene $corner]}]
  with_output_to_variable text [list report_arrival {*}$scene -digits 3 [get_full_name $pin]]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "No rising clock edge reaches [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

# Return the registers' mean clock arrival at one corner, macros and blocks left out
proc register_mean_arrival {clock corner} {
  set db [ord::get_db]
  set sum 0.0
  set count 0
  dict for {pin latency} [dict get [::clock_arrival::sinks $clock] $corner] {
    if {![[$db findMaster [get_property [$pin instance] ref_name]] isBlock]} {
      set sum [expr {$sum + $latency}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

# Report how far the macros are clocked ahead of the registers' mean at each corner, and stop if
# the least advance at the fast corner is under the plan's
proc check_macro_advance {clock macro_pins least} {
  foreach corner {SS FF} {
    set mean [register_mean_arrival $clock $corner]
    set advances [lmap pin $macro_pins {expr {$mean - [clock_arrival $pin $corner]}}]
    set low [tcl::mathfunc::min {*}$advances]
    puts [format "Clock: %s register mean %.1f ps, macros ahead by %.1f to %.1f ps" $corner $mean \
      $low [tcl::mathfunc::max {*}$advances]]
  }
  if {$low < $least} {
    error [format "Clock: the macros lead the registers by %.1f ps at FF, under the %.0f ps planned" $low $least]
  }
}

# Return the Liberty files that a corner reads
proc corner_libraries {corner} {
  if {$corner eq "FF"} {
    return $::env(LIBS_FAST)
  }
  return $::env(LIBS)
}

# Return the clock tree delay that a block's Liberty view gives behind its clock pin at one corner,
# from the max_clock_tree_path table at the pin's slew, or nothing if the view has no such table
proc block_insertion_delay {pin corner} {
  set port [get_property $pin liberty_port]
  set file ""
  foreach cell [get_lib_cells -quiet */[get_property [$pin instance] ref_name]] {
    if {[get_property $cell filename] in [corner_libraries $corner]} {
      set file [get_property $cell filename]
    }
  }
  if {$file eq ""} {
    error "Clock: no $corner view of [get_full_name [$pin instance]] among the libraries read"
  }
  set handle [open $file]
  set text [read $handle]
  close $handle

  # Take the rising table from the pin's own group
  set start [string first "pin(\"[get_name $port]\")" $text]
  if {$start < 0} {
    error "Clock: $file has no pin [get_name $port]"
  }
  set end [string first "pin(" $text [expr {$start + 1}]]
  set group [string range $text $start [expr {$end < 0 ? "end" : $end}]]
  set table [string first "max_clock_tree_path" $group]
  if {$table < 0} {
    return ""
  }
  if {![regexp {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} [string range $group $table end] -> template values]} {
    error "Clock: $file gives no rising max_clock_tree_path table for [get_name $port]"
  }
  set at [string first "lu_table_template($template)" $text]
  if {$at < 0 || ![regexp {index_1\("([^"]*)"\)} [string range $text $at end] -> index]} {
    error "Clock: $file has no table template $template"
  }

  # Interpolate at the pin's slew, holding the end values outside the table
  set slews [split $index ,]
  set delays [split $values ,]
  set slew [get_property $pin slew_max_rise]
  set last [expr {[llength $slews] - 1}]
  if {$slew <= [lindex $slews 0]} {
    return [lindex $delays 0]
  }
  for {set i 1} {$i <= $last} {incr i} {
    if {$slew <= [lindex $slews $i]} {
      set low [lindex $slews [expr {$i - 1}]]
      set share [expr {($slew - $low) / ([lindex $slews $i] - $low)}]
      return [expr {[lindex $delays [expr {$i - 1}]] + $share * ([lindex $delays $i] - [lindex $delays [expr {$i - 1}]])}]
    }
  }
  return [lindex $delays $last]
}

# Return the clock pins of the blocks whose Liberty views give a clock tree delay behind them
proc block_clock_pins {} {
  set pins {}
  foreach cell [get_cells -quiet * -filter "is_macro == 1"] {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      if {[get_property [get_property $pin liberty_port] is_clock] && [block_insertion_delay $pin SS] ne ""} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# Return the clock pins of the registers that a block's data pins reach, or are reached from, with
# no other register between
proc block_port_registers {block_clock_pin} {
  set block [$block_clock_pin instance]
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects $block] {
    if {[get_property [get_property $pin liberty_port] is_clock]} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  set cells [concat [get_fanin -to $inputs -startpoints_only -only_cells] [get_fanout -from $outputs -endpoints_only -only_cells]]
  set pins {}
  foreach cell [lsort -unique $cells] {
    if {[get_full_name $cell] ne "" && [get_property $cell is_sequential] && ![get_property $cell is_macro]} {
      lappend pins {*}[get_pins -of_objects $cell -filter "is_register_clock == 1"]
    }
  }
  return $pins
}

# Return the clock arrival at a block's pin, the block's own insertion delay, the mean arrival of the
# registers across its boundary, the skew from them to the block's registers, and the registers' earliest
# and latest arrival, at one corner
proc block_clock_skew {pin registers corner} {
  set arrival [clock_arrival $pin $corner]
  set insertion [block_insertion_delay $pin $corner]
  set times [lmap register $registers {clock_arrival $register $corner}]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list $arrival $insertion $mean [expr {$arrival + $insertion - $mean}] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Report the clocks on both sides of each block's boundary at both corners, and stop if they are
# further apart than the limit at either
proc check_block_clocks {block_pins limit} {
  set worst 0.0
  foreach pin $block_pins {
    set registers [block_port_registers $pin]
    foreach corner {SS FF} {
      lassign [block_clock_skew $pin $registers $corner] arrival insertion mean skew earliest latest
      puts [format "Clock: %s %s pin %.1f ps, insertion %.1f ps, %d port registers at %.1f ps (%.1f to %.1f), skew %+.1f ps" \
        [get_full_name $pin] $corner $arrival $insertion [llength $registers] $mean $earliest $latest $skew]
      set worst [expr {max($worst, abs($skew))}]
    }
  }
  if {$worst > $limit} {
    error [format "Clock: block and port registers %.1f ps apart, over the %.0f ps planned" $worst $limit]
  }
}

# Read the constraints behind a built tree, so that the port budgets count from the registers'
# mean arrival, and free scan enable, so that hold repair sees the shift paths too
proc read_tree_constraints {path} {
  set ::clock_tree_built 1
  read_checked_sdc $path
  unset_case_analysis [get_ports scan_en]
}

# Route globally and return the number of gcell edges over their adjusted capacity
proc global_route_overflow {args} {
  sta::redirect_string_begin
  set failed [catch {global_route -allow_congestion {*}$args} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    error $message
  }
  if {[regexp {GRT-9010\] (\d+) gcell edges exceed} $text -> edges]} {
    return $edges
  }
  return 0
}

# Print the figures of a stage: slack at both corners, area and clock tree
proc report_figures {} {
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  report_design_area
  report_clock_latency
  report_clock_skew
  report_clock_skew -hold
}

# Return a file's text, or nothing if there is no such file
proc read_file_or_empty {path} {
  if {![file exists $path]} {
    return ""
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}
