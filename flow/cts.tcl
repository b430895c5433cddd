# Clock tree

source $::env(FLOW_DIR)/read_libraries.tcl
source $::env(FLOW_DIR)/check_constraints.tcl
source $::env(FLOW_DIR)/back_end.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
read_db $::env(RESULTS)/4_place.odb
read_checked_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

# Buffer every port that switches
buffer_ports
detailed_placement

# Take the spare flops off their clocks while the tree is built, where the settings ask for it. Left on,
# they join the leaves of the blocks' port registers and deepen that side of the tree, whose placement
# estimate then errs by more than that of the block pins' short branches.
set spare_flops {}
if {[info exists spare_flops_after_tree] && $spare_flops_after_tree} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "${spare_prefix}*" [$inst getName]] && [[$inst getMaster] isSequential]} {
      set iterm [$inst findITerm CLK]
      if {[$iterm getNet] ne "NULL"} {
        lappend spare_flops [list $inst [[$iterm getNet] getName]]
        $iterm disconnect
      }
    }
  }
}

# Ask for the macros' lead as a latency on their clock pins, which the tree builds as skew. Each macro pin
# is driven by its own gate, whose net the tree leaves alone: built, it got a clock buffer behind the gate,
# and the farthest buffers then led by only 16.4 ps at FF. The tree still counts the gate's delay, but
# keeps the latency on a pin of a net that it leaves out, so the latency is taken off after each build.
set macro_pins [macro_clock_pins $macro_clock_pins]
set gated_nets {}
foreach pin $macro_pins {
  lappend gated_nets [get_full_name [get_nets -of_objects $pin]]
}
set_cts_config -skip_nets $gated_nets
set_clock_latency -$macro_advance $macro_pins

# Build the tree again with each block's clock pin led so that its port registers are as far from the
# cluster's at SS as at FF, until every block is within the goal. A block's own tree scales less from SS
# to FF than the cluster's, so a block balanced at SS comes 10 to 16 ps late at FF, and a lead reaches FF
# scaled by the pin's arrival there. Each build starts from the one before and places the whole tree
# anew, so that the same leads have given skews up to 14 ps apart.
set block_pins [block_clock_pins]
set registers [dict create]
set leads [dict create]
foreach pin $block_pins {
  dict set registers [get_full_name $pin] [block_port_registers $pin]
  dict set leads [get_full_name $pin] 0.0
}

# Hang each spare flop on the nearest leaf of its clock whose branch clocks no block and no block's
# port register, so that the spares' load moves neither side of a boundary. Every net from the root to a
# block pin or port register is kept free, also behind a clock gate, where a spare on the leaf that drove
# the gate had moved its port registers by up to 20 ps. Leaves beside those paths take spares, and a
# spare joins the leaf with the nearest sink, since spares hung far from a leaf's sinks gave up to 106 ps
# of clock slew. A group with no such leaf within reach gets a clock buffer of its own, placed at the
# nearest branch above the leaves and driving the wire to the group: on the port registers' leaves its
# three flops had moved those registers by up to 20 ps, and a buffer's input beside the branch weighs
# about as much as one flop.
proc hang_spare_flops {spare_flops registers} {
  if {[llength $spare_flops] == 0} {
    return
  }
  set block [ord::get_db_block]
  set port_branches [dict create]
  dict for {name pins} $registers {
    foreach pin [concat [get_pins $name] $pins] {
      set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
      while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
        dict set port_branches [$net getName] 1
        set driver [[$net getFirstOutput] getInst]
        set net NULL
        foreach iterm [$driver getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            dict set port_branches [[$iterm getNet] getName] 1
            if {[[$iterm getMTerm] getName] in {A CLK}} {
              set net [$iterm getNet]
            }
          }
        }
      }
    }
  }
  set leaves [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^clkbuf_leaf_\d+_(.+)$} [$inst getName] -> root]} {
      continue
    }
    set input ""
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL"} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      } elseif {[$iterm isInputSignal]} {
        set input [[$iterm getNet] getName]
      }
    }
    if {$output ne ""} {
      set kind [expr {[dict exists $port_branches [$output getName]] ? "port" : "free"}]
      foreach sink [$output getITerms] {
        if {[$sink isInputSignal]} {
          lassign [[$sink getInst] getLocation] x y
          dict lappend leaves "$root $kind" [list $x $y $output]
        }
      }
    }
  }

  # Collect the branches above the leaves, with the places where a new input can join each
  set branches [dict create]
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || [string match clkbuf_leaf_* [$inst getName]]} {
      continue
    }
    set output NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    if {$output eq "NULL"} {
      continue
    }
    foreach iterm [$output getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      dict lappend branches [$output getName] [list $x $y]
    }
  }

  # Take the nearest free leaf within the reach, because a spare far from every sink of its leaf gave up
  # to 106 ps of clock slew, and leave the rest to their group's buffer
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$::spare_leaf_reach * $dbu}]
  set farthest 0
  set far [dict create]
  foreach entry $spare_flops {
    lassign $entry inst root
    if {![dict exists $leaves "$root free"] && ![dict exists $leaves "$root port"]} {
      error "Clock: no leaf of $root for the spare flop [$inst getName]"
    }
    lassign [$inst getLocation] x y
    set best ""
    set nearest 1e30
    foreach leaf [expr {[dict exists $leaves "$root free"] ? [dict get $leaves "$root free"] : {}}] {
      set distance [expr {abs([lindex $leaf 0] - $x) + abs([lindex $leaf 1] - $y)}]
      if {$distance < $nearest} {
        set nearest $distance
        set best [lindex $leaf 2]
      }
    }
    if {$nearest > $reach} {
      if {![regexp "^${::spare_prefix}(\\d+)_" [$inst getName] -> group]} {
        error "Clock: the spare flop [$inst getName] names no group"
      }
      dict lappend far "$group $root" $inst
      continue
    }
    [$inst findITerm CLK] connect $best
    set farthest [expr {max($farthest, $nearest)}]
  }

  # Give each far group a buffer at the nearest branch of its root
  set master [[ord::get_db] findMaster $::spare_clock_buffer]
  set longest 0
  dict for {key flops} $far {
    lassign $key group root
    set xs [lmap inst $flops {lindex [$inst getLocation] 0}]
    set ys [lmap inst $flops {lindex [$inst getLocation] 1}]
    set x [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
    set y [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]
    set parent ""
    set nearest 1e30
    dict for {name places} $branches {
      if {![string match "*_$root" $name]} {
        continue
      }
      foreach place $places {
        set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
        if {$distance < $nearest} {
          set nearest $distance
          set parent $name
          set joint $place
        }
      }
    }
    if {$parent eq ""} {
      error "Clock: no branch of $root for the spare group $group"
    }
    set buffer [odb::dbInst_create $block $master "clkbuf_spare_${group}_$root"]
    $buffer setLocation {*}$joint
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "clknet_spare_${group}_$root"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$block findNet $parent]
    [$buffer findITerm Y] connect $net
    foreach inst $flops {
      [$inst findITerm CLK] connect $net
    }
    set longest [expr {max($longest, $nearest)}]
  }
  puts [format "Clock: %d spare flops hung on the nearest leaves off the blocks' branches, the farthest %.1f um from a sink; %d groups on buffers of their own, the longest wire to a group %.1f um" \
    [llength $spare_flops] [expr {double($farthest) / $dbu}] [dict size $far] [expr {double($longest) / $dbu}]]
}

clock_tree_synthesis -buf_list [library_cells $clock_cells] -latency_as_skew
unset_clock_latency $macro_pins
for {set build 1} {[llength $block_pins] > 0 && $build < $clock_tree_builds} {incr build} {
  estimate_parasitics -placement
  read_tree_constraints $::env(SDC)
  set widest 0.0
  foreach pin $block_pins {
    set name [get_full_name $pin]
    set slow [block_clock_skew $pin [dict get $registers $name] SS]
    set fast [block_clock_skew $pin [dict get $registers $name] FF]
    set scale [expr {[dict get $fast pin] / [dict get $slow pin]}]
    set step [expr {([dict get $slow skew] + [dict get $fast skew]) / (1 + $scale)}]
    dict set leads $name [expr {[dict get $leads $name] + $step}]
    set widest [expr {max($widest, [dict get $slow widest], [dict get $fast widest])}]
    puts [format "Clock: tree %d, %s skew %+.1f ps at SS and %+.1f ps at FF, widest %.1f and %.1f ps, lead %.1f ps" \
      $build $name [dict get $slow skew] [dict get $fast skew] [dict get $slow widest] [dict get $fast widest] \
      [dict get $leads $name]]
  }
  if {$widest <= $block_skew_goal} {
    break
  }
  read_checked_sdc $::env(SDC)
  set_clock_latency -$macro_advance $macro_pins
  dict for {name lead} $leads {
    set_clock_latency [expr {-$lead}] [get_pins $name]
  }
  clock_tree_synthesis -buf_list [library_cells $clock_cells] -latency_as_skew
  unset_clock_latency $macro_pins
}
hang_spare_flops $spare_flops $registers
report_cts

# Size each block pin's own clock buffer for the least boundary skew at both corners. A tree built again
# lands up to 14 ps away, where one size step moves the block's pin by a few ps.
size_block_pin_drivers $block_pins 1

# Move the gate of each macro that the tree leads by less than the planned least and a margin up to the
# branch above its leaf. A tree of this RTL hung page buffer 2's first macro gate on a leaf of 16 sinks
# 38 um away and led that macro by only 32.1 ps at FF.
estimate_parasitics -placement
if {[info exists macro_lead_margin]} {
  set block [ord::get_db_block]
  set mean [register_mean_arrival clk_core FF]
  foreach pin $macro_pins {
    set lead [expr {$mean - [clock_arrival $pin FF]}]
    if {$lead >= $least_macro_advance + $macro_lead_margin} {
      continue
    }
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    set gate [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    set clock [$gate findITerm CLK]
    set leaf [[$clock getNet] getFirstOutput]
    if {$leaf eq "NULL" || ![string match clkbuf_* [[$leaf getInst] getName]]} {
      puts [format "Clock: %s led by %.1f ps at FF, its gate has no tree buffer to pass" [get_full_name $pin] $lead]
      continue
    }
    set branch [[[$leaf getInst] findITerm A] getNet]
    puts [format "Clock: %s led by %.1f ps at FF, its gate moved from %s to %s" [get_full_name $pin] $lead \
      [[$clock getNet] getName] [$branch getName]]
    $gate setDoNotTouch 0
    $clock disconnect
    $clock connect $branch
    $gate setDoNotTouch 1
  }
}

# Time the tree and read the constraints again
estimate_parasitics -placement
read_tree_constraints $::env(SDC)
check_macro_advance clk_core $macro_pins $least_macro_advance
if {[llength $block_pins] > 0} {
  check_block_clocks $block_pins $block_skew_limit
}

# Repair setup, which the slow corner binds, then hold, which the fast corner binds
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# Time the repaired tree
estimate_parasitics -placement
report_figures
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded > $::env(RESULTS)/5_cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded >> $::env(RESULTS)/5_cts_paths.rpt

write_db $::env(RESULTS)/5_cts.odb
