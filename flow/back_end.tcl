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
# the least advance at the fast corner is under the given least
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

# Return the Liberty file that gives a block's view at one corner
proc block_view {pin corner} {
  set file ""
  foreach cell [get_lib_cells -quiet */[get_property [$pin instance] ref_name]] {
    if {[get_property $cell filename] in [corner_libraries $corner]} {
      set file [get_property $cell filename]
    }
  }
  if {$file eq ""} {
    error "Clock: no $corner view of [get_full_name [$pin instance]] among the libraries read"
  }
  return $file
}

# Return the clock pins of the blocks whose Liberty views give a clock tree behind them
proc block_clock_pins {} {
  set pins {}
  foreach cell [get_cells -quiet * -filter "is_macro == 1"] {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      set port [get_property $pin liberty_port]
      if {![get_property $port is_clock]} {
        continue
      }
      set text [read_file_or_empty [block_view $pin SS]]
      set start [string first "pin(\"[get_name $port]\")" $text]
      set end [string first "pin(" $text [expr {$start + 1}]]
      if {$start >= 0 && [string first "max_clock_tree_path" [string range $text $start [expr {$end < 0 ? "end" : $end}]]] >= 0} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# Return the mean, earliest and latest clock arrival at the registers behind a block's signal pins,
# counted from its clock pin at one corner. They come from the clock view written beside the block's
# Liberty view, one row a slew at the clock pin, and are interpolated at the pin's own slew.
proc block_port_clock {pin corner} {
  set path "[file rootname [block_view $pin $corner]].clock"
  if {![file exists $path]} {
    error "Clock: no clock view $path of [get_full_name [$pin instance]] at $corner"
  }
  set rows {}
  foreach line [split [read_file_or_empty $path] "\n"] {
    if {[lindex $line 0] eq [get_name [get_property $pin liberty_port]]} {
      lappend rows [lrange $line 1 4]
    }
  }
  if {[llength $rows] == 0} {
    error "Clock: $path has no row for [get_name [get_property $pin liberty_port]]"
  }
  set rows [lsort -real -index 0 $rows]

  # Interpolate between the rows, holding the end rows outside them
  set slew [get_property $pin slew_max_rise]
  set below [lindex $rows 0]
  set above $below
  foreach row $rows {
    set above $row
    if {[lindex $row 0] >= $slew} {
      break
    }
    set below $row
  }
  set span [expr {[lindex $above 0] - [lindex $below 0]}]
  set share [expr {$span > 0 ? min(1.0, max(0.0, ($slew - [lindex $below 0]) / $span)) : 0.0}]
  return [lmap low [lrange $below 1 3] high [lrange $above 1 3] {expr {$low + $share * ($high - $low)}}]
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

# Return the clock arrivals at a block's pin and on both sides of its boundary at one corner, with the
# skew between the two sides' means and the widest gap from a register on one side to one on the other
proc block_clock_skew {pin registers corner} {
  set arrival [clock_arrival $pin $corner]
  set block [lmap time [block_port_clock $pin $corner] {expr {$arrival + $time}}]
  set times [lmap register $registers {clock_arrival $register $corner}]
  set level [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  lassign $block block_mean block_earliest block_latest
  lassign $level level_mean level_earliest level_latest
  return [dict create pin $arrival block $block level $level skew [expr {$block_mean - $level_mean}] \
    widest [expr {max($block_latest - $level_earliest, $level_latest - $block_earliest)}]]
}

# Report the clocks on both sides of each block's boundary at both corners, and stop if the means or
# any two registers across the boundary are further apart than the limit at either
proc check_block_clocks {block_pins limit} {
  set worst 0.0
  foreach pin $block_pins {
    set registers [block_port_registers $pin]
    foreach corner {SS FF} {
      set clocks [block_clock_skew $pin $registers $corner]
      puts [format "Clock: %s %s pin %.1f ps, port registers inside at %.1f ps (%.1f to %.1f), %d outside at %.1f ps (%.1f to %.1f), skew %+.1f ps, widest %.1f ps" \
        [get_full_name $pin] $corner [dict get $clocks pin] {*}[dict get $clocks block] [llength $registers] \
        {*}[dict get $clocks level] [dict get $clocks skew] [dict get $clocks widest]]
      set worst [expr {max($worst, abs([dict get $clocks skew]), [dict get $clocks widest])}]
    }
  }
  if {$worst > $limit} {
    error [format "Clock: block and port registers %.1f ps apart, over the %.0f ps planned" $worst $limit]
  }
}

# Size each block pin's own clock buffer for the least boundary skew at both corners, on the placement's
# estimate or on the parasitics at hand, and return the buffers that changed size
proc size_block_pin_drivers {block_pins estimate} {
  set resized {}
  foreach pin $block_pins {
    set name [get_full_name $pin]
    set registers [block_port_registers $pin]
    set pins [get_pins -of_objects [get_nets -of_objects $pin]]
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    set inst [get_cells -of_objects $driver]
    if {[llength $pins] != 2 || ![string match BUF* [get_property $inst ref_name]]} {
      puts "Clock: $name shares its driver, left as built"
      continue
    }
    set built [get_property $inst ref_name]
    set best $built
    set least 1e30
    foreach cell [library_cells $::block_pin_drivers] {
      replace_cell $inst $cell
      if {$estimate} {
        estimate_parasitics -placement
      }
      set slow [block_clock_skew $pin $registers SS]
      set fast [block_clock_skew $pin $registers FF]
      set widest [expr {max([dict get $slow widest], [dict get $fast widest])}]
      if {$widest < $least - 0.05} {
        set least $widest
        set best $cell
      }
    }
    replace_cell $inst $best
    if {$best ne $built} {
      lappend resized [get_full_name $inst]
    }
    puts [format "Clock: %s driven by %s, built as %s, widest %.1f ps" $name $best $built $least]
  }
  return $resized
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
  return [overflow_edges $text]
}

# Print a stage's slack at both corners, its area and its clock tree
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
