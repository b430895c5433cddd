# Scan chain stitch by location

set block [ord::get_db_block]
set band_height 10.0

# Return a port's net, made when the port has none
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "Scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Return the centre of an instance or port in microns
proc centre {object} {
  set box [$object getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Remove the cells that drove a net before it lost its last load, back to a shared net
proc remove_dead_drivers {net} {
  set block [ord::get_db_block]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0} {
      return
    }
    set driver [net_driver $net]
    odb::dbNet_destroy $net
    if {$driver eq "NULL"} {
      return
    }
    set inst [$driver getInst]
    set inputs [lmap iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      $iterm getNet
    }]
    odb::dbInst_destroy $inst
    set net [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
  }
}

set chain_file [open $::env(RESULTS)/scan_chains.txt w]
dict for {clock flops} [chain_flops_by_clock] {
  set ports [dict get $chain_ports $clock]

  # Order the flops in a serpentine over bands across the block
  set keyed {}
  foreach inst $flops {
    lassign [centre $inst] x y
    set band [expr {int(floor($y / $band_height))}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
  }
  set ordered [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]

  # Keep the flops behind each clock gate together, where a level asks for it, because a link between
  # two gates' branches meets hold only with buffers (in the cluster 3,611 of 4,432 on scan inputs)
  if {[info exists chain_by_gate] && $chain_by_gate} {
    set members_of [dict create]
    foreach inst $ordered {
      set driver [net_driver [[$inst findITerm CLK] getNet]]
      set gate [expr {$driver eq "NULL" ? "" : [[$driver getInst] getName]}]
      dict lappend members_of $gate $inst
    }
    set ordered [concat {*}[dict values $members_of]]
    puts "Scan: [dict size $members_of] clock gate groups on $clock"
  }

  # Cut the order into chains of equal length
  set count [llength $ordered]
  set chain_count [llength $ports]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $count / $chain_count}]
    set last [expr {($chain + 1) * $count / $chain_count - 1}]
    set members [lrange $ordered $first $last]
    set port [lindex $ports $chain]
    set in_net [port_net "scan_in\[$port\]"]
    set out_bterm [$block findBTerm "scan_out\[$port\]"]

    # Start the chain at its end nearer the scan input
    set in_position [centre [$block findBTerm "scan_in\[$port\]"]]
    if {[distance [centre [lindex $members end]] $in_position] < [distance [centre [lindex $members 0]] $in_position]} {
      set members [lreverse $members]
    }

    # Each SDFH inverts, so a chain of odd length delivers its input inverted
    set previous $in_net
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_[$inst getName]"]
        $output connect $previous
      }
    }

    # Move the scan output from its tie-off onto the last flop
    set old_net [$out_bterm getNet]
    $out_bterm disconnect
    $out_bterm connect $previous
    if {$old_net ne "NULL"} {
      remove_dead_drivers $old_net
    }

    set length [llength $members]
    puts "Scan: chain $port on $clock, $length flops"
    puts $chain_file "chain $port clock $clock length $length inverted [expr {$length % 2}]"
    foreach inst $members {
      puts $chain_file "  [$inst getName]"
    }
  }
}
close $chain_file
