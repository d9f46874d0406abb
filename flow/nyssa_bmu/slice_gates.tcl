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

# Find the path of cells from a register whose name matches back to a pin, a few cells deep
proc path_from {iterm pattern depth} {
  set driver [net_driver [$iterm getNet]]
  if {$driver eq "" || $depth == 0} {
    return {}
  }
  if {[[$driver getMaster] isSequential]} {
    return [expr {[string match $pattern [$driver getName]] ? [list $driver] : {}}]
  }
  foreach pin [$driver getITerms] {
    if {[$pin getIoType] eq "INPUT" && [$pin getNet] ne "NULL"} {
      set path [path_from $pin $pattern [expr {$depth - 1}]]
      if {[llength $path]} {
        return [linsert $path end $driver]
      }
    }
  }
  return {}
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

# Find the point where the slices' branch and the top's branch split
# It lies on the clock pin's row, midway between the outermost slice clock pins, where the longest slice
# branch is shortest.
proc clock_split_point {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set xs {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "band_slice"} {
      set box [[$inst findITerm core_clk] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
  if {[llength $xs] != 8} {
    error "clock_split_point: expected 8 partition clock pins, found [llength $xs]"
  }
  set root [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set y [expr {([$root yMin] + [$root yMax]) / 2.0 / $dbu}]
  return [list $x $y]
}
