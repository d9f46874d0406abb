# Global route layers

# Derate every routing layer by 10% rather than the platform's 25%
# At 25%, and then at 15%, the junction of the row channel and the column channel left of slices 1 and 4
# was one track short in 10 to 16 gcells on M2, M4 and M6 (GRT-0116), with 12 to 14% of the resources
# used overall.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.10

# Open M7 over the partitions
# The global router closes the top routing layer over a block whose abstract obstructs the layer below it,
# so with M7 on top no net crossed a partition, although the abstract leaves M7 free. M8 is given to the
# router as the top layer with no capacity, which opens M7 over the partitions and keeps signals off M8.
# route_report.tcl sets M7 back as the top layer for detailed routing.
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-M8
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-M8
set_global_routing_layer_adjustment M8 1.0

# Keep wires off the notch's edges
# OpenROAD fills the notch with system obstructions, and the detailed router spaces wires from them as
# from wide metal, 0.072 um on M4 to M7. Wires and via pads that ran along the notch's lower edge broke
# that, and were the one violation left by both detailed routes of the third pass. So a 0.27 um strip
# inside each notch edge is closed to every routing layer but the edge's pin layer, whose pins reach
# 0.5 um into the die and are joined below the strip. The strips lie outside the core, so no cell moves.
source [file join [file dirname [info script]] outline.tcl]
set notch_halo 0.27
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set notch_strips [list \
  M5 [list $notch_x [expr {$notch_y - $notch_halo}] $die_width $notch_y] \
  M4 [list $notch_x $notch_y [expr {$notch_x - $notch_halo}] $die_height] \
  {} [list [expr {$notch_x - $notch_halo}] [expr {$notch_y - $notch_halo}] $notch_x $notch_y]]
set notch_obstructions 0
foreach {open_layer strip} $notch_strips {
  set box [lmap value $strip {expr {round($value * $dbu)}}]
  lassign $box x0 y0 x1 y1
  set box [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
  foreach layer [[ord::get_db_tech] getLayers] {
    set name [$layer getName]
    if {[$layer getType] ne "ROUTING" || $name eq $open_layer
        || [$layer getRoutingLevel] < [[[ord::get_db_tech] findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
        || [$layer getRoutingLevel] > [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]} {
      continue
    }
    # Skip a strip that an earlier session of this database made, as the ECO reads this script again.
    set present 0
    foreach obstruction [$block getObstructions] {
      set bbox [$obstruction getBBox]
      if {[$bbox getTechLayer] eq $layer
          && [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] eq $box} {
        set present 1
      }
    }
    if {!$present} {
      odb::dbObstruction_create $block $layer {*}$box
      incr notch_obstructions
    }
  }
}
puts "fastroute: $notch_obstructions routing obstructions along the notch's edges"
