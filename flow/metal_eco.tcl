# Metal-only ECO: netlist patch

source $::env(FLOW_DIR)/read_libraries.tcl
source $::env(FLOW_DIR)/back_end.tcl
source $::env(FLOW_DIR)/metal_eco_shapes.tcl
read_db $::env(START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set results $::env(RESULTS)
set eco_name $::env(ECO_NAME)

# A spare serves a function within this Manhattan distance of the centre of the pins that it joins
set reach_um 50.0

# Record the layout and every net's wiring before the edits
write_def $results/start.def
write_net_shapes $block $results/start_shapes.txt

# Return an instance's pin from INSTANCE/PIN, or stop
proc find_pin {reference} {
  global block
  set split [string last / $reference]
  set inst_name [string trimleft [string range $reference 0 [expr {$split - 1}]] \\]
  set inst [$block findInst $inst_name]
  if {$split < 1 || $inst eq "NULL"} {
    error "Metal ECO: no instance for $reference"
  }
  set iterm [$inst findITerm [string range $reference [expr {$split + 1}] end]]
  if {$iterm eq "NULL"} {
    error "Metal ECO: [$inst getName] has no pin [string range $reference [expr {$split + 1}] end]"
  }
  return $iterm
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Return the pins of an instance that carry signals, inputs or outputs
proc signal_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {([$mterm getIoType] eq "OUTPUT") == ($direction eq "output")} {
      lappend pins $iterm
    }
  }
  return $pins
}

# A spare is unused while every input but the clock is tied and its output drives nothing
proc is_unused_spare {inst} {
  foreach iterm [signal_pins $inst input] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      continue
    }
    if {$net eq "NULL" || ![string match spare_* [$net getName]]} {
      return 0
    }
  }
  set outputs [signal_pins $inst output]
  if {[llength $outputs] == 0} {
    return 0
  }
  foreach iterm $outputs {
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      return 0
    }
  }
  return 1
}

# Function of a spare: its master name without drive and threshold voltage
proc spare_function {inst} {
  regexp {^(.*?)x[0-9p]+_} [[$inst getMaster] getName] -> function
  return $function
}

# Collect the spares
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [is_unused_spare $inst]} {
    dict lappend spares [spare_function $inst] $inst
  }
}
set counts [lmap function [lsort [dict keys $spares]] {format "%s %d" $function [llength [dict get $spares $function]]}]
puts "Metal ECO: unused spares by function: [join $counts {, }]"

# Read the patch
set patch_text [read_file_or_empty $::env(PATCH)]
if {$patch_text eq ""} {
  error "Metal ECO: no patch $::env(PATCH)"
}
set edits {}
set line_number 0
foreach line [split $patch_text "\n"] {
  incr line_number
  set words [regexp -all -inline {\S+} [regsub {#.*$} $line ""]]
  if {[llength $words] == 0} {
    continue
  }
  switch -- [lindex $words 0] {
    level {
      if {[lindex $words 1] ne $::env(LEVEL)} {
        error "Metal ECO: the patch is for [lindex $words 1], the start database for $::env(LEVEL)"
      }
    }
    cut -
    add {
      lappend edits [list $line_number {*}$words]
    }
    default {
      error "Metal ECO: line $line_number of the patch: unknown edit [lindex $words 0]"
    }
  }
}

# Nets that lose or gain pins, and the spares taken
set lost_pins {}
set gained_pins {}
set new_nets {}
set taken {}
set added {}

proc note_change {kind net iterm} {
  global lost_pins gained_pins
  if {$kind eq "lost"} {
    dict lappend lost_pins [$net getName] [$iterm getName]
  } else {
    dict lappend gained_pins [$net getName] $iterm
  }
}

proc move_pin {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    note_change lost $old $iterm
    $iterm disconnect
  }
  $iterm connect $net
  note_change gained $net $iterm
}

# Return the net that an added function's output drives, made on first use
proc output_net {inst iterm} {
  global block eco_name new_nets taken
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block eco_${eco_name}_[dict get $taken $inst]]
    lappend new_nets [$net getName]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm connect $net
    $inst setDoNotTouch $held
  }
  return $net
}

# Apply the edits in order
foreach edit $edits {
  set words [lassign $edit line_number kind]
  if {$kind eq "cut"} {
    foreach reference $words {
      set iterm [find_pin $reference]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "Metal ECO: line $line_number: $reference is on no net"
      }
      note_change lost $net $iterm
      $iterm disconnect
      puts "Metal ECO: cut $reference from [$net getName]"
    }
    continue
  }

  # Resolve the connections and their centre
  set words [lassign $words function name]
  if {[dict exists $added $name]} {
    error "Metal ECO: line $line_number: $name is added twice"
  }
  set joins {}
  set places {}
  foreach word $words {
    if {![regexp {^([^=]+)=(.+)$} $word -> pin reference]} {
      error "Metal ECO: line $line_number: $word is not PIN=REFERENCE"
    }
    if {$reference in {zero one}} {
      lappend joins $pin $reference
      continue
    }
    lassign [split $reference /] other other_pin
    if {[dict exists $added $other]} {
      set target [[dict get $added $other] findITerm $other_pin]
      if {$target eq "NULL"} {
        error "Metal ECO: line $line_number: $other has no pin $other_pin"
      }
    } else {
      set target [find_pin $reference]
    }
    lappend joins $pin $target
    lappend places [pin_centre $target]
  }
  if {[llength $places] == 0} {
    error "Metal ECO: line $line_number: $name joins no pin"
  }
  set x [expr {round([tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / double([llength $places]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / double([llength $places]))}]
  set pin_names [lmap {pin target} $joins {expr {$target in {zero one} ? "$pin=$target" : "$pin=[[$target getInst] getName]/[[$target getMTerm] getName]"}}]

  # Take the nearest unused spare of the function within reach
  set best ""
  set best_distance 0
  foreach inst [expr {[dict exists $spares $function] ? [dict get $spares $function] : {}}] {
    if {[dict exists $taken $inst]} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  set where [format "(%.3f, %.3f) um" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  if {$best eq "" || $best_distance > $reach_um * $dbu} {
    set nearest [expr {$best eq "" ? "the level has none left" : [format "the nearest is %s at %.1f um" [$best getName] [expr {double($best_distance) / $dbu}]]}]
    error "Metal ECO: no unused $function spare within $reach_um um of $where for $name, which joins [join $pin_names { }] ($nearest)"
  }
  dict set taken $best $name
  dict set added $name $best
  puts [format "Metal ECO: %s takes %s (%s) at %.1f um from %s, joining %s" $name [$best getName] \
    [[$best getMaster] getName] [expr {double($best_distance) / $dbu}] $where [join $pin_names { }]]

  # Release the spare and its group's ties, then connect it
  set group [lindex [split [$best getName] _] 1]
  set held [$best isDoNotTouch]
  $best setDoNotTouch 0
  foreach tie {one zero} {
    set net [$block findNet spare_${group}_$tie]
    if {$net ne "NULL"} {
      $net setDoNotTouch 0
    }
  }
  set named {}
  foreach {pin target} $joins {
    set iterm [$best findITerm $pin]
    if {$iterm eq "NULL"} {
      error "Metal ECO: line $line_number: [[$best getMaster] getName] has no pin $pin"
    }
    lappend named $pin
    if {$target in {zero one}} {
      set tie [$block findNet spare_${group}_$target]
      if {$tie eq "NULL"} {
        error "Metal ECO: no tie net spare_${group}_$target for [$best getName]"
      }
      if {[$iterm getNet] ne $tie} {
        move_pin $iterm $tie
      }
    } elseif {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      if {[$target getNet] ne "NULL"} {
        error "Metal ECO: line $line_number: [[$target getInst] getName]/[[$target getMTerm] getName] is still on [[$target getNet] getName], cut it first"
      }
      set net [output_net $best $iterm]
      $target connect $net
      note_change gained $net $target
    } elseif {[[$target getMTerm] getIoType] eq "OUTPUT" && [$target getNet] eq "NULL"} {
      move_pin $iterm [output_net [$target getInst] $target]
    } elseif {[$target getNet] eq "NULL"} {
      error "Metal ECO: line $line_number: [[$target getInst] getName]/[[$target getMTerm] getName] is on no net"
    } else {
      move_pin $iterm [$target getNet]
    }
  }

  # Gates need every input named, and flops keep the ties of the inputs that are not
  foreach iterm [signal_pins $best input] {
    if {![is_flop $best] && [[$iterm getMTerm] getName] ni $named} {
      error "Metal ECO: line $line_number: $name leaves pin [[$iterm getMTerm] getName] of [$best getName] on its tie; name it, as zero or one if a tie is meant"
    }
  }
  $best setDoNotTouch $held
}

# Hold the tie nets again
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# Sort the changed nets: a net that lost a pin is routed anew below M5, and one that only gained pins
# keeps its wiring and gets branches to the new pins
set changed {}
foreach name [lsort -unique [concat [dict keys $lost_pins] [dict keys $gained_pins] $new_nets]] {
  set net [$block findNet $name]
  if {$name in $new_nets} {
    lappend changed [list new $name]
  } elseif {[dict exists $lost_pins $name]} {
    set upper [lmap layer [net_wire_layers $net] {expr {[layer_number $layer] > [layer_number M4] ? $layer : [continue]}}]
    if {[llength $upper] > 0} {
      error "Metal ECO: $name loses [join [dict get $lost_pins $name] { }] and has wiring on [join [lsort $upper] { }], which the ECO may not change"
    }
    lappend changed [list reroute $name]
  } elseif {[$net getWire] eq "NULL"} {
    lappend changed [list reroute $name]
  } else {
    lappend changed [list branch $name]
  }
}

# Take up the wiring of the nets that are routed anew
set handle [open $results/changed_nets.txt w]
foreach entry $changed {
  lassign $entry kind name
  set net [$block findNet $name]
  if {$kind eq "reroute" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $handle $entry
  puts "Metal ECO: $kind $name ([llength [$net getITerms]] pins)"
}
close $handle
puts "Metal ECO: [llength $changed] nets change, [dict size $taken] spares taken"

write_db $results/patched.odb
write_def $results/patched.def
