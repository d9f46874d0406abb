# Timing ECO on the routed top

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
source flow/common/report.tcl
source [file join [file dirname [info script]] stage_report.tcl]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set summary $::env(REPORTS_DIR)/5_4_eco_summary.rpt
file delete $summary

# Extract and annotate each corner
# Global-route parasitics are estimated first, so that the resizer estimates the nets it changes that
# way; the extracted ones then replace them on every net.
proc annotate {spef} {
  estimate_parasitics -global_routing
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

define_process_corner -ext_model_index 0 X
remove_fillers
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental
annotate $::env(RESULTS_DIR)/5_4_eco_before.spef
report_corner_slack $summary

# Record every net's pins, with their cells' masters and places
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before_masters [dict create]
foreach inst [$block getInsts] {
  dict set before_masters [$inst getName] [[$inst getMaster] getName]
}
set before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [net_pins $net]
  }
}

# Repair slew and load, then setup, then hold
repair_design -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 40 -verbose

# Buffer each output port that a register drives
# Scan stitching after placement connects the top's own chain ends straight to their ports. The buffer is
# made in the database after the repairs, since insert_buffer stops in the detailed placer here (SIGFPE in
# pointOffMacro) and the resizer then finds the parasitics inconsistent (EST-0104).
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      set name [string map {[ _ ] _} [$bterm getName]]
      set buffer [odb::dbInst_create $block $port_buffer ${name}_port_buffer]
      set port_net [odb::dbNet_create $block ${name}_port]
      $bterm disconnect
      $bterm connect $port_net
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $port_net
      set box [[lindex [$bterm getBPins] 0] getBBox]
      $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
      $buffer setPlacementStatus PLACED
      puts "eco: port buffer on [$bterm getName]"
      break
    }
  }
}

# Legalize only the new and resized cells
# Every cell that kept its master is locked for detailed placement, so that its wires stay valid.
set statuses [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_masters $name] && [dict get $before_masters $name] eq [[$inst getMaster] getName]
      && ![$inst isFixed]} {
    dict set statuses $name [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose

# Unroute every net whose pins changed
set dirty 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} {
    continue
  }
  incr dirty
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $dirty nets unrouted"
# Allow congestion here, since after about 1,100 hold buffers in the channels incremental global routing
# stopped on it (GRT-0116); the detailed router then has the last word.
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt

# Route the changed nets, then fill
set_thread_count $::env(NUM_CORES)
write_db $::env(RESULTS_DIR)/5_4_eco_placed.odb
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Extract again and report
annotate $::env(RESULTS_DIR)/5_4_eco_after.spef
report_corner_slack $summary
write_db $::env(RESULTS_DIR)/5_4_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_eco.sdc
