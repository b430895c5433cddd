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
# of clock slew.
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

  # Take a leaf on a port path only where no other leaf has a sink within the reach, because a spare far
  # from every sink of its leaf gave up to 106 ps of clock slew
  set reach [expr {$::spare_leaf_reach * [$block getDbUnitsPerMicron]}]
  set farthest 0
  set on_ports 0
  foreach entry $spare_flops {
    lassign $entry inst root
    if {![dict exists $leaves "$root free"] && ![dict exists $leaves "$root port"]} {
      error "Clock: no leaf of $root for the spare flop [$inst getName]"
    }
    lassign [$inst getLocation] x y
    set found [dict create]
    foreach kind {free port} {
      set best ""
      set nearest 1e30
      foreach leaf [expr {[dict exists $leaves "$root $kind"] ? [dict get $leaves "$root $kind"] : {}}] {
        set distance [expr {abs([lindex $leaf 0] - $x) + abs([lindex $leaf 1] - $y)}]
        if {$distance < $nearest} {
          set nearest $distance
          set best [lindex $leaf 2]
        }
      }
      dict set found $kind [list $best $nearest]
    }
    lassign [dict get $found free] best nearest
    if {$nearest > $reach && [lindex [dict get $found port] 1] < $nearest} {
      lassign [dict get $found port] best nearest
      incr on_ports
    }
    [$inst findITerm CLK] connect $best
    set farthest [expr {max($farthest, $nearest)}]
  }
  puts [format "Clock: %d spare flops hung on the nearest leaves off the blocks' branches, %d on port paths, the farthest %.1f um from a sink" \
    [llength $spare_flops] $on_ports [expr {double($farthest) / [$block getDbUnitsPerMicron]}]]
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
foreach pin $block_pins {
  set name [get_full_name $pin]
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
  foreach cell [library_cells $block_pin_drivers] {
    replace_cell $inst $cell
    estimate_parasitics -placement
    set slow [block_clock_skew $pin [dict get $registers $name] SS]
    set fast [block_clock_skew $pin [dict get $registers $name] FF]
    set widest [expr {max([dict get $slow widest], [dict get $fast widest])}]
    if {$widest < $least - 0.05} {
      set least $widest
      set best $cell
    }
  }
  replace_cell $inst $best
  puts [format "Clock: %s driven by %s, built as %s, widest %.1f ps" $name $best $built $least]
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
