# Hand-off timing model

# Each session loads one corner alone. With several corners loaded, every
# model takes the slow clock-to-output, and the fast view would hide hold.
set corner $::env(HANDOFF_CORNER)
set design $::env(HANDOFF_DESIGN)
set kit [dict create slow $::env(WC_NLDM_LIB_FILES) fast $::env(BC_NLDM_LIB_FILES) typical $::env(TC_NLDM_LIB_FILES)]
if {![dict exists $kit $corner]} {
  error "handoff: unknown corner $corner, expected one of [dict keys $kit]"
}

# read the libraries of this corner
set libraries [concat [dict get $kit $corner] $::env(HANDOFF_MACRO_LIBS)]
foreach library $libraries {
  read_liberty $library
}
puts "handoff: $design $corner corner, [llength $libraries] libraries"

# read the routed design and its parasitics
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# Read the constraints of mode func with sign-off's port drivers
# The SDC counts each port budget from the register nearest the mean clock
# arrival, and the drivers move that mean, so read them as sign-off does to
# count from its register.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Measure a rising clock at a register, early and late
proc rising_arrivals {clock vertex} {
  set arrivals {}
  foreach side {min max} {
    dict for {edge time} [::clock_arrival::edges $vertex rise $side] {
      if {[lindex $edge 0] eq $clock && [lindex $edge 2] eq "rise"} {
        dict set arrivals $side [sta::time_sta_ui $time]
      }
    }
  }
  if {![dict exists $arrivals min] || ![dict exists $arrivals max]} {
    error "handoff: no rising $clock arrival at [get_full_name [$vertex pin]]"
  }
  return $arrivals
}

# note the registers that the budgets count from
set references {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  regexp {^([^,]+),(.*)$} $key -> clock label
  set vertex [lindex [$::clock_arrival::chosen($key) vertices] 0]
  dict set references $clock pin $label
  dict set references $clock vertex $vertex
  set mean [mean_clock_arrival $clock]
  set driven [rising_arrivals $clock $vertex]
  dict set references $clock driven [expr {[dict get $driven max] - [dict get $driven min]}]
  puts [format "handoff: %s budgets count from %s, reached %.3f to %.3f with the port drivers, mean %.3f" $clock $label \
    [dict get $driven min] [dict get $driven max] $mean]
}

# Stop on a held scan enable in the constraints as read
# A held scan_en leaves the model without the scan arcs that shift mode
# needs. The file is written before the drivers are cleared, because
# write_sdc crashes on a cleared driver.
set check_sdc [file rootname $::env(HANDOFF_LIB)].check.sdc
write_sdc -no_timestamp $check_sdc
set stream [open $check_sdc]
set written [read $stream]
close $stream
file delete $check_sdc
if {[regexp {set_case_analysis[^\n]*scan_en} $written]} {
  error "handoff: the constraints hold scan_en, so the timing model would lose its scan arcs"
}

# Clear the clock ports' drivers
# write_timing_model folds a clock port's driver into every arc. The other
# inputs keep sign-off's driver, so that the setup and hold arcs hold its
# delay and transition as sign-off times them.
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    sta::set_drive_cell_cmd NULL NULL [get_ports [get_full_name $source]] NULL 0 0 NULL rise_fall all
  }
}

# check that no driver is left on a clock pin
sta::worst_slack_cmd max
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    set slew [[lindex [$source vertices] 0] slew rise max]
    if {$slew > 0.0} {
      error "handoff: [get_full_name $source] has a slew of [sta::format_time $slew 3] from a driver left on it"
    }
  }
}

# Measure where the port budgets start
# Keep the reference register's early and late arrival after the clock pin,
# as the model sees its clock. Sign-off's clock driver widens that spread at
# every register alike. The widening cancels in an output's check, which
# takes both clocks on one side, but not in an input's, so move the inputs'
# figures out by it.
dict for {clock reference} $references {
  dict set references $clock mean [mean_clock_arrival $clock]
  set arrivals [rising_arrivals $clock [dict get $reference vertex]]
  set widening [expr {[dict get $reference driven] - ([dict get $arrivals max] - [dict get $arrivals min])}]
  dict set references $clock outputs [list [dict get $arrivals min] [dict get $arrivals max]]
  dict set references $clock inputs [list [expr {[dict get $arrivals min] - $widening}] [expr {[dict get $arrivals max] + $widening}]]
  puts [format "handoff: %s budgets count from %s, reached %.3f to %.3f after the clock pin, mean %.3f, %.3f wider with the driver" \
    $clock [dict get $references $clock pin] [dict get $arrivals min] [dict get $arrivals max] \
    [dict get $references $clock mean] $widening]
}

# Measure the insertion delay of each clock
# write_timing_model ends its clock tree paths at a partition's clock pin,
# without the partition's own tree. The latency report adds that tree.
set insertion {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  with_output_to_variable report "report_clock_latency -clocks {$name} -include_internal_latency -digits 6"
  foreach line [split $report \n] {
    regexp {^\s*(rise|fall) -> (rise|fall)\s*$} $line -> from to
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency\s*$} $line -> early late]} {
      dict set insertion $name "$from $to" [list $early $late]
    }
  }
}

# collect the derates as read
set derates [dict create cell {early 1.0 late 1.0} net {early 1.0 late 1.0} cells {}]
foreach line [split $written \n] {
  if {![string match "set_timing_derate *" $line]} continue
  if {![regexp {^set_timing_derate( -cell_delay| -net_delay)? -(early|late) ([0-9.]+)( \[get_lib_cells \{([^\}]+)\}\])?$} \
          $line -> kind side value objects cells]} {
    error "handoff: the timing model can't carry '$line'"
  }
  set kinds [expr {$kind eq "" ? {cell net} : [string range $kind 2 end-6]}]
  if {$objects eq ""} {
    foreach one $kinds {
      dict set derates $one $side $value
    }
  } elseif {$kinds ne "cell"} {
    error "handoff: the timing model can't carry '$line'"
  } else {
    foreach cell $cells {
      dict set derates cells [file tail $cell] $side $value
    }
  }
}
puts "handoff: derates of cells [dict get $derates cell], nets [dict get $derates net], lib cells [dict get $derates cells]"

# Clear the output loads
# write_timing_model adds the chip's load to each output's delay, so a load
# left in would count twice. The timer drops a load from a net with
# parasitics only when they are read again.
set_load 0 [all_outputs]
read_spef $::env(HANDOFF_SPEF)

# Measure the early clock-to-output
# write_timing_model writes each clock-to-output from the longest path and
# the late delay calculation. Sign-off times hold on the shortest path and
# the early delay calculation, so measure both without the derates and keep
# the difference for the join below. The model keeps the late side, and a
# second file with the early side serves as the timer's minimum library.
# Every clocked path at an output starts at a register, because both levels
# register their outputs and no input reaches an output.
set early_lib [expr {[info exists ::env(HANDOFF_EARLY_LIB)] ? $::env(HANDOFF_EARLY_LIB) : ""}]
set early_side [expr {$early_lib ne ""}]
set early_outputs {}
if {$early_side} {
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  dict for {cell sides} [dict get $derates cells] {
    set_timing_derate -cell_delay -early 1.0 [get_lib_cells */$cell]
    set_timing_derate -cell_delay -late 1.0 [get_lib_cells */$cell]
  }
  sta::worst_slack_cmd max
  foreach port [all_outputs] {
    set vertex [lindex [[sta::get_port_pin_error pin $port] vertices] 0]
    foreach end {rise fall} {
      set found {}
      foreach side {min max} {
        set paths [$vertex path_iterator $end $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock mark]} continue
          set edge [expr {$mark eq "^" ? "rise" : "fall"}]
          set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]]
          if {![dict exists $found "$clock $edge" $side]} {
            dict set found "$clock $edge" $side $time
          }
          dict set found "$clock $edge" $side [tcl::mathfunc::$side $time [dict get $found "$clock $edge" $side]]
        }
        $paths finish
      }
      dict for {key times} $found {
        if {[dict exists $times min] && [dict exists $times max]} {
          dict set early_outputs [get_name $port] $key $end [expr {[dict get $times min] - [dict get $times max]}]
        }
      }
    }
  }

  # restore the derates as read
  foreach line [split $written \n] {
    if {[string match "set_timing_derate *" $line]} {
      eval $line
    }
  }
}

# write the nominal model
set nominal_lib $::env(HANDOFF_LIB).nominal
write_timing_model -library_name ${design}_$corner -cell_name $design $nominal_lib

# Write a model from the derated delays
# write_timing_model sets the SDC's derates aside. Write the delays as SDF,
# scale them by the derates as read, and read them back, so that a second
# model is written from derated delays. The checks stay out of the SDF, so
# that the timer computes them from the slews as sign-off does. The setup
# and hold arcs of this model go into the hand-off model below, because a
# chip-level derate can't reach the clock and data paths inside them, while
# the delay arcs stay nominal and take the chip's own derates.

# scale the delays of an SDF file and read them back
set sdf $::env(HANDOFF_LIB).sdf
write_sdf -digits 6 -no_timestamp -no_version $sdf
set source [open $sdf]
set target [open $sdf.derated w]
set factors [dict get $derates cell]
while {[gets $source line] >= 0} {
  if {[regexp {^\s*\((SETUP|HOLD|SETUPHOLD|RECOVERY|REMOVAL|RECREM|WIDTH|PERIOD|SKEW|NOCHANGE) } $line]} continue
  if {[regexp {\(CELLTYPE "([^"]+)"\)} $line -> type]} {
    set factors [dict get $derates cell]
    if {[dict exists $derates cells $type]} {
      set factors [dict merge $factors [dict get $derates cells $type]]
    }
  }
  if {[regexp {^\s*\((IOPATH|INTERCONNECT) } $line -> kind]} {
    set scale [expr {$kind eq "INTERCONNECT" ? [dict get $derates net] : $factors}]
    set scaled ""
    while {[regexp -indices {\((-?[0-9.]+)::(-?[0-9.]+)\)} $line whole early late]} {
      append scaled [string range $line 0 [expr {[lindex $whole 0] - 1}]]
      append scaled [format "(%.6f::%.6f)" [expr {[string range $line {*}$early] * [dict get $scale early]}] \
        [expr {[string range $line {*}$late] * [dict get $scale late]}]]
      set line [string range $line [expr {[lindex $whole 1] + 1}] end]
    }
    set line $scaled$line
  }
  puts $target $line
}
close $source
close $target
read_sdf $sdf.derated
report_annotated_delay -cell -net
file delete $sdf $sdf.derated

# write the derated model
set derated_lib $::env(HANDOFF_LIB).derated
write_timing_model -library_name ${design}_$corner -cell_name $design $derated_lib

# find the clock pins
set ports {}
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    dict set ports [get_full_name $source] [get_name $clock]
  }
}

# read both models
set models {}
foreach file [list $nominal_lib $derated_lib] {
  set stream [open $file]
  lappend models [split [read $stream] \n]
  close $stream
  file delete $file
}
lassign $models nominal derated
if {[llength $nominal] != [llength $derated]} {
  error "handoff: the nominal and derated models differ in length"
}

# Join the two models
# Both are written from one design, so they differ only in their values.
# Each check comes from the derated model and each delay from the nominal
# one. The clock pins get the insertion delay and the budgets' reference.
# Each clock-to-output of the early side moves by the difference measured
# above.
# The rise value of a positive unate clock tree path is the arrival of a
# rising clock, and that of a negative unate one the arrival of a falling clock.
set edited {}
set edited_early {}
set pin ""
set related ""
set sense ""
set type ""
set table ""
set checks 0
set replaced 0
set shifted {}
foreach line $nominal other $derated {
  if {$line ne $other} {
    if {![regexp {^\s*values\(} $line] || ![regexp {^\s*values\(} $other]} {
      error "handoff: the nominal and derated models differ at '$line'"
    }
    if {[regexp {^(setup|hold|recovery|removal)_} $type]} {
      set line $other
      incr checks
    }
  }
  if {[regexp {^\s*timing\(\)} $line]} {
    set related ""
    set sense ""
    set type ""
  }
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin] && [dict exists $ports $pin]} {
    set clock [dict get $ports $pin]
    lappend edited $line
    lappend edited_early $line
    if {[dict exists $references $clock]} {
      set comment [format "      /* Port budgets count from %s. Clock the outside registers of the inputs %.3f (early) to %.3f (late) after this pin, and those of the outputs %.3f (early) to %.3f (late), as sign-off times them. The registers' mean arrival is %.3f. */" \
        [dict get $references $clock pin] {*}[dict get $references $clock inputs] {*}[dict get $references $clock outputs] \
        [dict get $references $clock mean]]
      lappend edited $comment
      lappend edited_early $comment
    }
    continue
  }
  regexp {timing_sense : (positive|negative)_unate;} $line -> sense
  regexp {timing_type : (\w+);} $line -> type
  regexp {related_pin : "([^"]+)";} $line -> related
  regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\(} $line -> table

  # clock-to-output of the early side
  set early_line $line
  if {$early_side && $type in {rising_edge falling_edge} && $table in {cell_rise cell_fall}
      && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head values tail]} {
    set key "[dict get $ports $related] [dict get {rising_edge rise falling_edge fall} $type]"
    set end [dict get {cell_rise rise cell_fall fall} $table]
    if {![dict exists $early_outputs $pin $key $end]} {
      error "handoff: no early $end clock-to-output of $pin from $key"
    }
    set shift [dict get $early_outputs $pin $key $end]
    set early_line $head[join [lmap value [split $values ,] { format %.5f [expr {$value + $shift}] }] ,]$tail
    lappend shifted $shift
  }
  if {[dict exists $ports $pin] && $type in {min_clock_tree_path max_clock_tree_path}
      && [regexp {^(\s*values\(")[^"]*("\);.*)$} $line -> head tail]} {
    set end [expr {$table eq "cell_rise" ? "rise" : "fall"}]
    set start [expr {$sense eq "positive" ? $end : [dict get {rise fall fall rise} $end]}]
    set clock [dict get $ports $pin]
    if {![dict exists $insertion $clock "$start $end"]} {
      error "handoff: no $start to $end latency of $clock for its $type"
    }
    set value [lindex [dict get $insertion $clock "$start $end"] [expr {$type eq "max_clock_tree_path"}]]
    set line [format "%s%.5f%s" $head $value $tail]
    set early_line $line
    incr replaced
  }
  lappend edited $line
  lappend edited_early $early_line
}
if {!$replaced && [dict size $insertion]} {
  error "handoff: the model holds no clock tree path to correct"
}

# write the hand-off model
set stream [open $::env(HANDOFF_LIB) w]
puts -nonewline $stream [join $edited \n]
close $stream
puts "handoff: wrote $::env(HANDOFF_LIB), $checks derated check values and $replaced clock tree path values"
if {[llength $shifted]} {
  puts [format "handoff: %d clock-to-output tables on the early side, moved by %.3f to %.3f" [llength $shifted] \
    [tcl::mathfunc::min {*}$shifted] [tcl::mathfunc::max {*}$shifted]]
}

# write the early side
if {$early_lib ne ""} {
  set library ${design}_$corner
  lset edited_early 0 [string map [list "library ($library)" "library (${library}_early)"] [lindex $edited_early 0]]
  set stream [open $early_lib w]
  puts -nonewline $stream [join $edited_early \n]
  close $stream
  puts "handoff: wrote $early_lib"
}
