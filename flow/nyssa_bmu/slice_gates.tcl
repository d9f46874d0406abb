# Slice clock gates

# Find the instance that drives a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Follow an input pin back through buffers and inverters to its register
proc register_behind {iterm} {
  set cells {}
  set driver [net_driver [$iterm getNet]]
  while {$driver ne "" && [regexp {^(INV|BUF)} [[$driver getMaster] getName]]} {
    lappend cells $driver
    set input ""
    foreach pin [$driver getITerms] {
      if {[$pin getIoType] eq "INPUT" && [$pin getNet] ne "NULL"} {
        set input [$pin getNet]
      }
    }
    if {$input eq ""} {
      return {}
    }
    set driver [net_driver $input]
  }
  if {$driver eq "" || ![[$driver getMaster] isSequential]} {
    return {}
  }
  return [linsert $cells 0 $driver]
}

proc enable_cells {gate} {
  return [register_behind [$gate findITerm ENA]]
}

# List each partition with the gate that drives its clock, through any buffers, and the cells behind the
# gate's enable
proc slice_gates {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "band_slice"} {
      continue
    }
    set gate [net_driver [[$inst findITerm core_clk] getNet]]
    while {$gate ne "" && [string match BUF* [[$gate getMaster] getName]]} {
      set gate [net_driver [[$gate findITerm A] getNet]]
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
      error "slice_gates: the clock of [$inst getName] does not come from a clock gate"
    }
    set enable [enable_cells $gate]
    if {![llength $enable]} {
      error "slice_gates: the enable of [$gate getName] does not come from a register"
    }
    lappend found [list $inst $gate $enable]
  }
  if {[llength $found] != 8} {
    error "slice_gates: expected 8 partitions, found [llength $found]"
  }
  return $found
}
