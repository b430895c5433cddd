# Spare cell groups

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Return the row segment under a point, or NULL
proc row_at {x y} {
  set key [expr {int(floor($y / $::row_height))}]
  if {![dict exists $::rows_by_key $key]} {
    return NULL
  }
  foreach row [dict get $::rows_by_key $key] {
    lassign $row x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1} {
      return $row
    }
  }
  return NULL
}

proc is_narrow {row} {
  return [expr {$row ne "NULL" && [lindex $row 2] - [lindex $row 0] < $::spare_strip_width}]
}

# Collect the row segments that the taps and halos left, and mark the narrow ones
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set rows_by_key [dict create]
set narrow_count 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set segment [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  dict lappend rows_by_key [expr {int(floor(([lindex $segment 1] + [lindex $segment 3]) / 2 / $row_height))}] $segment
  if {[is_narrow $segment]} {
    incr narrow_count
  }
}
puts [format "Spares: %d row segments, %d narrower than %.1f um" [llength [$block getRows]] $narrow_count $spare_strip_width]

# Find the placed standard cells and bin them, apart from those in narrow strips
set cells {}
set bins [dict create]
set bin_size 4.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isCore] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
    continue
  }
  set box [$inst getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[is_narrow [row_at $x $y]]} {
    lappend cells [list $x $y $spare_strip_reach]
    continue
  }
  lappend cells [list $x $y $spare_centre_reach]
  set key [list [expr {int($x / $bin_size)}] [expr {int($y / $bin_size)}]]
  if {[dict exists $bins $key]} {
    lassign [dict get $bins $key] count sum_x sum_y
    dict set bins $key [list [expr {$count + 1}] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
  } else {
    dict set bins $key [list 1 $x $y]
  }
}
set points {}
dict for {key bin} $bins {
  lassign $bin count sum_x sum_y
  lappend points [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count]
}
set group_size [expr {[llength $spare_cells] / 2}]
set group_count [expr {max(1, round($spare_share * [llength $cells] / $group_size))}]
puts [format "Spares: %d standard cells in %d bins, %d groups of %d cells" [llength $cells] [llength $points] $group_count $group_size]

proc nearest {x y centres} {
  set best 1e30
  set index -1
  set i 0
  foreach centre $centres {
    set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
    if {$distance < $best} {
      set best $distance
      set index $i
    }
    incr i
  }
  return [list $index $best]
}

# Return the strip of narrow segments, one above the other, that holds a segment
proc strip_of {row} {
  lassign $row x0 y0 x1 y1
  set low $y0
  set high $y1
  foreach step {1 -1} {
    set y [expr {$step > 0 ? $y1 + $::row_height / 2 : $y0 - $::row_height / 2}]
    while {1} {
      set next [row_at [expr {($x0 + $x1) / 2}] $y]
      if {$next eq "NULL" || abs([lindex $next 0] - $x0) > 0.5 || abs([lindex $next 2] - $x1) > 0.5} {
        break
      }
      set low [expr {min($low, [lindex $next 1])}]
      set high [expr {max($high, [lindex $next 3])}]
      set y [expr {$y + $step * $::row_height}]
    }
  }
  return [list $x0 $low $x1 $high]
}

# Cover every strip along its whole length as well as its placed cells where the settings ask for it,
# because the tree and the repairs put buffers beside the blocks' pins where placement left a strip empty
set strip_points {}
set strips_seen {}
if {![info exists spare_strip_cover]} {
  set spare_strip_cover 0
}
if {!$spare_strip_cover} {
  set rows_to_cover {}
} else {
  set rows_to_cover $rows_by_key
}
dict for {key segments} $rows_to_cover {
  foreach segment $segments {
    if {![is_narrow $segment]} {
      continue
    }
    set strip [strip_of $segment]
    if {$strip in $strips_seen} {
      continue
    }
    lappend strips_seen $strip
    lassign $strip x0 low x1 high
    for {set y [expr {$low + 1.0}]} {$y < $high} {set y [expr {$y + 2.0}]} {
      lappend strip_points [list [expr {($x0 + $x1) / 2}] $y $spare_strip_reach]
    }
  }
}
set targets [concat $cells $strip_points]
puts [format "Spares: %d strips, %d points along them to cover" [llength $strips_seen] [llength $strip_points]]

# Return the distance from each cell to the nearest of its old groups and one new group
proc nearer {distances new} {
  lassign $new nx ny
  return [lmap cell $::targets distance $distances {
    expr {min($distance, hypot([lindex $cell 0] - $nx, [lindex $cell 1] - $ny))}
  }]
}

# Cover the logic first, taking the farthest cell each time. A cell in a band gets a group at the centre
# of the cells around it that no group reaches yet. A cell in a narrow strip beside the macros gets one
# group at the strip's mid-height, and once the strip has one, a group at the strip's nearer end, or,
# where whole strips are covered, a group just short of the reach from the cell towards the strip's
# middle. A strip's cells and its group legalize only along the strip, so they are given a longer reach.
set centres {}
set distances [lrepeat [llength $targets] 1e9]
set strips_used {}
while {1} {
  set far 0.0
  set far_cell {}
  foreach cell $targets distance $distances {
    if {$distance - [lindex $cell 2] > $far} {
      set far [expr {$distance - [lindex $cell 2]}]
      set far_cell $cell
    }
  }
  if {$far <= 0.0} {
    break
  }
  if {[llength $centres] >= $spare_group_limit} {
    error "Spares: $spare_group_limit groups and a cell is still [format %.1f $far] um beyond its reach"
  }
  lassign $far_cell x y
  set row [row_at $x $y]
  if {[is_narrow $row]} {
    set strip [strip_of $row]
    lassign $strip x0 low x1 high
    set middle [expr {($x0 + $x1) / 2}]
    if {$strip ni $strips_used} {
      lappend strips_used $strip
      set new [list $middle [expr {($low + $high) / 2}]]
    } elseif {$spare_strip_cover} {
      set step [expr {($y < ($low + $high) / 2 ? 1 : -1) * ($spare_strip_reach - 2.0)}]
      set new [list $middle [expr {min($high, max($low, $y + $step))}]]
    } else {
      set ends [list [list $middle [expr {$high + $row_height}]] [list $middle [expr {$low - $row_height}]]]
      set ends [lsort -real -index 1 [lmap end $ends {
        list $end [expr {[row_at {*}$end] eq "NULL" ? 1e9 : hypot($x - [lindex $end 0], $y - [lindex $end 1])}]
      }]]
      set new [lindex $ends 0 0]
    }
  } else {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach cell $targets distance $distances {
      lassign $cell cx cy reach
      if {$distance > $reach && hypot($cx - $x, $cy - $y) <= $spare_centre_reach} {
        set sum_x [expr {$sum_x + $cx}]
        set sum_y [expr {$sum_y + $cy}]
        incr count
      }
    }
    set new [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]

    # Keep the group off the macros where whole strips are covered, since a centre between a band and
    # a strip legalizes into one of them, out of the other's reach
    if {$spare_strip_cover && [row_at {*}$new] eq "NULL"} {
      set new [list $x $y]
    }
  }
  lappend centres $new
  set distances [nearer $distances $new]
}
# Take out groups whose every cell another group also reaches, since the farthest-cell order places
# early groups that later ones make redundant
set members [lrepeat [llength $centres] {}]
set covers [lrepeat [llength $targets] 0]
set index 0
foreach cell $targets {
  lassign $cell x y reach
  set group 0
  foreach centre $centres {
    if {hypot($x - [lindex $centre 0], $y - [lindex $centre 1]) <= $reach} {
      lset members $group [concat [lindex $members $group] $index]
      lset covers $index [expr {[lindex $covers $index] + 1}]
    }
    incr group
  }
  incr index
}
set kept {}
set group 0
foreach centre $centres {
  set needed 0
  foreach index [lindex $members $group] {
    if {[lindex $covers $index] < 2} {
      set needed 1
      break
    }
  }
  if {$needed} {
    lappend kept $centre
  } else {
    foreach index [lindex $members $group] {
      lset covers $index [expr {[lindex $covers $index] - 1}]
    }
  }
  incr group
}
puts [format "Spares: %d of %d covering groups were redundant" [expr {[llength $centres] - [llength $kept]}] [llength $centres]]
set centres $kept
set cover_count [llength $centres]
puts [format "Spares: %d groups reach every cell within %.1f um, or %.1f um in a strip, %d of them in strips" \
  $cover_count $spare_centre_reach $spare_strip_reach [llength $strips_used]]

# Add groups up to the planned count where the most logic lies farthest from a group, then move the
# added groups to the centre of the logic nearest them, so that dense logic gets more groups
set fixed $centres
while {[llength $centres] < $group_count} {
  set best -1.0
  set new {}
  foreach point $points {
    lassign $point px py weight
    set score [expr {$weight * [lindex [nearest $px $py $centres] 1]}]
    if {$score > $best} {
      set best $score
      set new [list $px $py]
    }
  }
  lappend centres $new
}
set added [lrange $centres $cover_count end]
for {set round 0} {$round < 8 && [llength $added] > 0} {incr round} {
  set all [concat $fixed $added]
  set sums [lrepeat [llength $added] {0 0.0 0.0}]
  foreach point $points {
    lassign $point px py weight
    set index [expr {[lindex [nearest $px $py $all] 0] - $cover_count}]
    if {$index < 0} {
      continue
    }
    lassign [lindex $sums $index] total sum_x sum_y
    lset sums $index [list [expr {$total + $weight}] [expr {$sum_x + $weight * $px}] [expr {$sum_y + $weight * $py}]]
  }
  set added [lmap centre $added sum $sums {
    lassign $sum total sum_x sum_y
    expr {$total > 0 ? [list [expr {$sum_x / $total}] [expr {$sum_y / $total}]] : $centre}
  }]
}

# Stand each added group on the bin of logic nearest its centre, never over a macro
set bin_centres [lmap point $points {lrange $point 0 1}]
set centres [concat $fixed [lmap centre $added {lindex $bin_centres [lindex [nearest {*}$centre $bin_centres] 0]}]]
puts [format "Spares: %d groups for coverage, %d more for density" $cover_count [expr {[llength $centres] - $cover_count}]]

# Cover the signal pins as well, because the tree stage puts a buffer at every port that switches and
# hold repair adds more beside them, where placement had no logic
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  lappend ports [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
set port_groups 0
while {1} {
  set far 0.0
  set far_port {}
  foreach port $ports {
    set distance [lindex [nearest {*}$port $centres] 1]
    if {$distance > $far} {
      set far $distance
      set far_port $port
    }
  }
  if {$far <= $spare_centre_reach} {
    break
  }
  if {[llength $centres] >= $spare_group_limit} {
    error "Spares: $spare_group_limit groups and a pin is still [format %.1f $far] um from a group"
  }
  lassign $far_port x y
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach port $ports {
    lassign $port px py
    if {[lindex [nearest $px $py $centres] 1] > $spare_centre_reach && hypot($px - $x, $py - $y) <= $spare_centre_reach} {
      set sum_x [expr {$sum_x + $px}]
      set sum_y [expr {$sum_y + $py}]
      incr count
    }
  }
  lappend centres [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  incr port_groups
}
puts [format "Spares: %d more groups for the %d signal pins" $port_groups [llength $ports]]

# Return the port of the clock that drives the flops nearest a point
proc local_clock {x y flops} {
  set best 1e30
  set clock ""
  foreach flop $flops {
    lassign $flop fx fy port
    set distance [expr {hypot($x - $fx, $y - $fy)}]
    if {$distance < $best} {
      set best $distance
      set clock $port
    }
  }
  return $clock
}
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  set port [clock_root [$inst findITerm CLK]]
  if {$port eq ""} {
    continue
  }
  set box [$inst getBBox]
  lappend flops [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]] $port]
}

# Create the groups side by side in rows around each centre, and let legalization find their sites
set group 0
foreach centre $centres {
  lassign $centre cx cy
  set row [row_at $cx $cy]
  set clock_port [local_clock $cx $cy $flops]
  set room [expr {$row eq "NULL" ? $spare_group_width : min($spare_group_width, [lindex $row 2] - [lindex $row 0] - 1.0)}]
  set width 0.0
  foreach {kind master_name} $spare_cells {
    set width [expr {$width + [microns [[$db findMaster $master_name] getWidth]]}]
  }
  set lines [expr {max(1, int(ceil($width / $room)))}]
  set line_width [expr {$width / $lines}]

  # Ties of the group
  set one [odb::dbNet_create $block "${spare_prefix}${group}_one"]
  set zero [odb::dbNet_create $block "${spare_prefix}${group}_zero"]
  set x [expr {$cx - $line_width / 2}]
  set line 0
  set next_tie 0
  foreach {kind master_name} $spare_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "Spares: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master "${spare_prefix}${group}_${kind}"]
    set y [expr {$cy + ($line - ($lines - 1) / 2.0) * $row_height}]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round(($y - $row_height / 2) * $dbu)}]
    $inst setPlacementStatus PLACED
    set x [expr {$x + [microns [$master getWidth]]}]
    if {$x > $cx + $line_width / 2 && $line < $lines - 1} {
      set x [expr {$cx - $line_width / 2}]
      incr line
    }

    # Tie every input: set and reset high, data and scan low, gate inputs high and low in turn so that
    # each tie cell drives about half the group
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        if {$pin eq "H"} {
          $iterm connect $one
        } elseif {$pin eq "L"} {
          $iterm connect $zero
        }
        continue
      }
      if {$pin eq "CLK"} {
        $iterm connect [[$block findBTerm $clock_port] getNet]
      } elseif {$pin in {SETN RESETN}} {
        $iterm connect $one
      } elseif {[$master isSequential]} {
        $iterm connect $zero
      } else {
        $iterm connect [expr {$next_tie % 2 ? $one : $zero}]
        incr next_tie
      }
    }

    # Hold the gates and ties through every repair, but leave the flops free for the tree builder
    if {![$master isSequential]} {
      $inst setDoNotTouch 1
    }
  }
  $one setDoNotTouch 1
  $zero setDoNotTouch 1
  incr group
}
global_connect
puts [format "Spares: %d groups, %d cells, %.2f%% of %d standard cells" $group [expr {$group * $group_size}] \
  [expr {100.0 * $group * $group_size / [llength $cells]}] [llength $cells]]
