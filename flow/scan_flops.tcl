# Scan flop queries

# Return the scan twin of a plain flop master (DFFHQNx2 to SDFHx2), or NULL
proc scan_twin {master} {
  if {![regsub {^DFF([HL])QN(x[0-9]+_)} [$master getName] {SDF\1\2} twin]} {
    return NULL
  }
  return [[ord::get_db] findMaster $twin]
}

# Return the output pin that drives a net, or NULL
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Follow a clock pin's net back through buffers, inverters and clock gates to its port
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set gate_clock [$inst findITerm CLK]
    if {$gate_clock ne "NULL"} {
      set net [$gate_clock getNet]
      continue
    }
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Registers of the reset_sync and sync_bit wrappers, which never join a chain
# Synthesis may append the register's kind ($_DFF_P_) or _reg to the name.
proc is_synchronizer {inst} {
  return [regexp {(^|[./])stage[12](\$|_reg|$)} [$inst getName]]
}

# Group the flops that may join a chain by the clock port that drives them, leaving out spare flops
proc chain_flops_by_clock {} {
  set groups [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [is_synchronizer $inst] || [string match spare_* [$inst getName]]} {
      continue
    }
    if {[$master findMTerm D] eq "NULL" || [$master findMTerm CLK] eq "NULL"} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    dict lappend groups [clock_root $clock_pin] $inst
  }
  return $groups
}
