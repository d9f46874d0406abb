# Flat timing of the top and its partitions

set corner [expr {[info exists ::env(FLAT_CORNER)] ? $::env(FLAT_CORNER) : "slow"}]
if {$corner ni {slow fast}} {
  puts "flat_timing: unknown corner $corner, expected slow or fast"
  exit 2
}
set corner_tag [dict get {slow SS fast FF} $corner]
set out_dir [expr {[info exists ::env(FLAT_OUT)] ? $::env(FLAT_OUT) : "build/nyssa_bmu/reports/flat"}]
file mkdir $out_dir

# Stop on a missing input rather than time a partial design
proc need {path} {
  if {![file exists $path]} {
    puts "flat_timing: missing $path"
    exit 2
  }
  return $path
}

# Pick a level's parasitics for this corner
# Sign-off's own extraction wins when it is newer than the level's final database, else the flow's.
proc parasitics {name results tag} {
  set database [need $results/6_final.odb]
  set signoff build/signoff/$name/parasitics/$tag.spef
  if {[file exists $signoff] && [file mtime $signoff] >= [file mtime $database]} {
    return $signoff
  }
  return [need $results/6_final.spef]
}

set top_results build/nyssa_bmu/results/asap7/nyssa_bmu/base
set slice_results build/band_slice/results/asap7/band_slice/base
set top_netlist [need $top_results/6_final.v]
set slice_netlist [need $slice_results/6_final.v]
set top_spef [parasitics nyssa_bmu $top_results $corner_tag]
set slice_spef [parasitics band_slice $slice_results $corner_tag]
puts "flat_timing: $corner corner, top $top_netlist with $top_spef"
puts "flat_timing: slices $slice_netlist with $slice_spef"

# Read the cell libraries of this corner only
# With several corners loaded, a generated clock's latency mixes them, so each corner has its own session.
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7/lib/NLDM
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

# Annotate each slice copy, then the top
foreach slice $slices {
  read_spef -path [get_full_name $slice] $slice_spef
}
read_spef $top_spef

# Count the drivers that lack parasitics
# The clock tree's dummy loads drive no pin and need none. Nets that cross a slice's boundary are
# annotated on each side but not joined at the port, so their drivers count as partly annotated, and any
# such driver makes the check fail.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
set partial 0
set section none
foreach line [split $annotation "\n"] {
  if {[regexp {^Found [0-9]+ unannotated} $line]} {
    set section whole
    continue
  }
  if {[regexp {^Found [0-9]+ partially} $line]} {
    set section partial
    continue
  }
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  if {$section eq "whole"} {
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      incr unannotated
    }
  } elseif {$section eq "partial"} {
    incr partial
  }
}
if {$section eq "none"} {
  puts "flat_timing: no parasitic annotation report"
  exit 2
}
puts "flat_timing: $unannotated drivers with loads have no parasitics, $partial have them only in part"

# Stop here when another script only needs the linked design
if {[info exists ::flat_load_only] && $::flat_load_only} {
  return
}

# Constrain the top with its clocks built
set ::clock_tree_built 1
read_sdc constraints/nyssa_bmu.sdc
set_propagated_clock [all_clocks]

# Derate the SRAMs as the slice's own constraints do, since they have only a typical view
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x*]

# Report setup at slow and hold at fast
set check [dict get {slow max fast min} $corner]
set report $out_dir/$corner.rpt
puts "flat_timing: timing [expr {$check eq "max" ? "setup" : "hold"}] across the hierarchy"
set worst [expr {[sta::worst_slack_cmd $check] * 1e12}]
set total [expr {[sta::total_negative_slack_cmd $check] * 1e12}]
set violators [llength [find_timing_paths -path_delay $check -slack_max 0 -group_path_count 100000]]

set file [open $report w]
puts $file [format "%s corner, %s: WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $corner \
  [expr {$check eq "max" ? "setup" : "hold"}] $worst $total $violators]
close $file
puts [exec cat $report]

# Write the worst endpoints, the worst paths across a slice boundary and the worst paths overall
set slice_pins [get_pins -of_objects $slices -filter "direction != internal"]
report_checks -path_delay $check -group_path_count 10 -format end -digits 1 >> $report
report_checks -path_delay $check -through $slice_pins -group_path_count 3 -fields {fanout cap slew} \
  -digits 1 >> $report
report_checks -path_delay $check -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $report
puts "flat_timing: paths in $report"

if {$unannotated || $partial} {
  puts "flat_timing: FAIL, $unannotated drivers without parasitics and $partial with them only in part"
  exit 1
}
if {$worst < 0} {
  puts [format "flat_timing: FAIL, %s slack %.1f ps at %s" [expr {$check eq "max" ? "setup" : "hold"}] \
    $worst $corner]
  exit 1
}
puts [format "flat_timing: PASS, worst slack %.1f ps at %s" $worst $corner]
