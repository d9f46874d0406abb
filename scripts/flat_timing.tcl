# Flat timing of the top and its partitions

proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set script_dir [file dirname [info script]]
set corner [setting FLAT_CORNER slow]
if {$corner ni {slow fast}} {
  puts "flat_timing: unknown corner $corner, expected slow or fast"
  exit 2
}
set corner_tag [dict get {slow SS fast FF} $corner]
set mode [setting FLAT_MODE func]
if {$mode ni {func shift}} {
  puts "flat_timing: unknown mode $mode, expected func or shift"
  exit 2
}
set out_dir [setting FLAT_OUT build/nyssa_bmu/reports/flat]
file mkdir $out_dir

# Stop on a missing input rather than time a partial design
proc need {path} {
  if {![file exists $path]} {
    puts "flat_timing: missing $path"
    exit 2
  }
  return $path
}

# Take sign-off's parasitics of a level for this corner
# scripts/signoff_parasitics.py gives them only when sign-off judged the level's final database as it is now.
proc parasitics {name results tag} {
  if {[catch {exec python3 [file join $::script_dir signoff_parasitics.py] --level $name \
                --odb $results/6_final.odb --signoff $::signoff_dir --corner $tag} spef]} {
    puts "flat_timing: no parasitics for $name: $spef"
    exit 2
  }
  return [need $spef]
}

# Find the inputs of both levels
set top_results [setting FLAT_TOP_RESULTS build/nyssa_bmu/results/asap7/nyssa_bmu/base]
set slice_results [setting FLAT_SLICE_RESULTS build/band_slice/results/asap7/band_slice/base]
set signoff_dir [setting FLAT_SIGNOFF build/signoff]
set top_netlist [need $top_results/6_final.v]
set slice_netlist [need $slice_results/6_final.v]
set top_spef [parasitics nyssa_bmu $top_results $corner_tag]
set slice_spef [parasitics band_slice $slice_results $corner_tag]
puts "flat_timing: $corner corner, top $top_netlist with $top_spef"
puts "flat_timing: slices $slice_netlist with $slice_spef"

# Read the cell libraries of this corner only
# With several corners loaded, a generated clock's latency mixes them, so each corner has its own session.
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM
suppress_msg 1212
foreach vt {LVT RVT} {
  foreach family {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                  SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty [need $platform/asap7sc7p5t_[format $family $vt $corner_tag]]
  }
}
read_liberty [need $platform/fakeram_256x128.lib]
read_liberty [need $platform/fakeram_256x64.lib]

# Link the top with the slices as netlists
read_verilog $slice_netlist
read_verilog $top_netlist
link_design nyssa_bmu
set slices [get_cells -filter "ref_name == band_slice" *]
if {[llength $slices] != 8} {
  puts "flat_timing: expected 8 band_slice instances, found [llength $slices]"
  exit 2
}

# Annotate the top, then join each slice copy at its ports
source [need [file join $script_dir flat_parasitics.tcl]]
read_joined_parasitics $top_spef $slice_spef [lmap slice $slices {get_full_name $slice}]

# Count the drivers that lack parasitics
lassign [count_annotation] unannotated partial
puts "flat_timing: $unannotated drivers with loads have no parasitics, $partial have them only in part"

# Stop here when another script only needs the linked design
if {[info exists ::flat_load_only] && $::flat_load_only} {
  return
}

# Constrain the top as sign-off reads it
# FLAT_SDC is the level's SDC as read on the routed top at this corner and mode, so its port budgets count
# from the register that sign-off chooses there. Read here, the SDC would count them from the register
# nearest the mean of every register, the partitions' included.
set constraints [need [setting FLAT_SDC ""]]
read_sdc $constraints
set_propagated_clock [all_clocks]

# Compare the reference registers with sign-off's
# Sign-off writes the constraints as it read them for each mode and corner, so both files must name the
# same register for each clock.
proc references {file} {
  set found [dict create]
  foreach {line clock pin} [regexp -all -inline -line \
      {^set_input_delay .*-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{(.+?)\}\]} \
      [exec cat $file]] {
    dict set found $clock $pin
  }
  return $found
}
set ours [references $constraints]
set theirs [references [need $signoff_dir/nyssa_bmu/timing/$mode/$corner_tag/effective.sdc]]
if {[dict size $ours] == 0} {
  puts "flat_timing: $constraints gives no input delay a reference pin"
  exit 2
}
foreach clock [lsort -unique [concat [dict keys $ours] [dict keys $theirs]]] {
  set pin [expr {[dict exists $ours $clock] ? [dict get $ours $clock] : "none"}]
  set signoff_pin [expr {[dict exists $theirs $clock] ? [dict get $theirs $clock] : "none"}]
  if {$pin ne $signoff_pin} {
    puts "flat_timing: port budgets of $clock count from $pin, sign-off's from $signoff_pin"
    exit 2
  }
  puts "flat_timing: port budgets of $clock count from $pin, as sign-off's"
}

# Derate the SRAMs as the slice's own constraints do, since they have only a typical view
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x*]

# Report setup at slow and hold at fast
set check [dict get {slow max fast min} $corner]
set report $out_dir/${mode}_$corner.rpt
puts "flat_timing: timing [expr {$check eq "max" ? "setup" : "hold"}] across the hierarchy"
set worst [expr {[sta::worst_slack_cmd $check] * 1e12}]
set total [expr {[sta::total_negative_slack_cmd $check] * 1e12}]
set violators [llength [find_timing_paths -path_delay $check -slack_max 0 -group_path_count 100000]]

set file [open $report w]
puts $file [format "mode %s, %s corner, %s: WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $mode $corner \
  [expr {$check eq "max" ? "setup" : "hold"}] $worst $total $violators]
close $file
puts [exec cat $report]

# Write the worst endpoints, the worst paths across a slice boundary with their clock paths, and the worst
# paths overall
set slice_pins [get_pins -of_objects $slices -filter "direction != internal"]
report_checks -path_delay $check -group_path_count 10 -format end -digits 1 >> $report
report_checks -path_delay $check -through $slice_pins -group_path_count 3 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay $check -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $report
puts "flat_timing: paths in $report"

if {$unannotated || $partial} {
  puts "flat_timing: FAIL, $unannotated drivers without parasitics and $partial with them only in part"
  exit 1
}
if {$worst < 0} {
  puts [format "flat_timing: FAIL, %s slack %.1f ps at %s in mode %s" [expr {$check eq "max" ? "setup" : "hold"}] \
    $worst $corner $mode]
  exit 1
}
puts [format "flat_timing: PASS, worst slack %.1f ps at %s in mode %s" $worst $corner $mode]
