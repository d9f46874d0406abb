# Placement blockages over unreached rails

# The M5 straps stop short of the stream input pins on the FFT notch's lower edge, so the VSS rail of the
# row under them gets no via stack for 38.9 um. In release 1.1.1's run the core_clk delay chain, clock pads
# and hold buffers that stood on it dropped 22 mV of VSS, where the row under it dropped 2 mV. So every M2
# rail stretch longer than two strap pitches without a via stack gets a hard placement blockage over the
# rows on both sides of it. The blockage leaves out the tap cells already placed there, since the placement
# check counts a cell inside a blockage as a cell outside the rows.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gap_limit [expr {round(4.32 * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set blockages 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "rail_blockages: no net $name"
  }
  set rails {}
  set vias [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[[$via getBottomLayer] getName] eq "M2"} {
          dict lappend vias [expr {([$box yMin] + [$box yMax]) / 2}] [expr {([$box xMin] + [$box xMax]) / 2}]
        }
      } elseif {[[$box getTechLayer] getName] eq "M2"} {
        lappend rails [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {[llength $rails] == 0 || [dict size $vias] == 0} {
    error "rail_blockages: no M2 rails or no vias from M2 on $name"
  }
  foreach rail $rails {
    lassign $rail x0 y0 x1 y1
    set xs {}
    dict for {y list} $vias {
      if {$y >= $y0 && $y <= $y1} {
        foreach x $list {
          if {$x >= $x0 && $x <= $x1} {
            lappend xs $x
          }
        }
      }
    }
    set points [concat $x0 [lsort -integer $xs] $x1]
    for {set i 1} {$i < [llength $points]} {incr i} {
      set left [lindex $points [expr {$i - 1}]]
      set right [lindex $points $i]
      if {$right - $left <= $gap_limit} {
        continue
      }
      set middle [expr {($y0 + $y1) / 2}]
      set bottom [expr {$middle - $row_height}]
      set top [expr {$middle + $row_height}]
      set placed {}
      foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$inst isPlaced] && [$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom
            && [$box yMin] < $top} {
          lappend placed [list [$box xMin] [$box xMax]]
        }
      }
      set start $left
      foreach span [lsort -integer -index 0 $placed] {
        lassign $span cell_left cell_right
        if {$cell_left > $start} {
          odb::dbBlockage_create $block $start $bottom $cell_left $top
          incr blockages
        }
        set start [expr {max($start, $cell_right)}]
      }
      if {$start < $right} {
        odb::dbBlockage_create $block $start $bottom $right $top
        incr blockages
      }
      puts [format "rail_blockages: %s rail at y %.3f um has no via stack from x %.3f to %.3f um, rows blocked\
        around %d placed cells" $name [expr {$middle / double($dbu)}] [expr {$left / double($dbu)}] \
        [expr {$right / double($dbu)}] [llength $placed]]
    }
  }
}
puts "rail_blockages: $blockages placement blockages"
