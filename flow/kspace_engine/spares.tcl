# Top level spare clusters

source flow/common/open.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# One cluster set holds the gates of a metal-only change, inputs tied low
# (AO22 with an inverter makes the 2:1 mux), and two scan flops on clk. The
# stitch stage moves one flop of each set to ring_clk where the ring node's
# registers are near, and the clock stage hangs the flops on the leaves of
# their trees.
set cluster_gates {
  INVx2_ASAP7_75t_L INVx2_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L
  AOI21x1_ASAP7_75t_L AOI22x1_ASAP7_75t_L AO22x1_ASAP7_75t_L BUFx2_ASAP7_75t_L
}
set cluster_flop SDFHx1_ASAP7_75t_L
set cluster_flops 2
set tie_cell TIELOx1_ASAP7_75t_L

proc area_of {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# measure the logic cell area that the share counts against
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + [area_of $master]}]
  }
}
set set_cells [concat $cluster_gates [lrepeat $cluster_flops $cluster_flop]]
set set_area 0.0
foreach cell $set_cells {
  set set_area [expr {$set_area + [area_of [$db findMaster $cell]]}]
}

# Lay the grid over the rows, which lie in the spine alone, no wider than
# the spare pitch either way.
set rows {}
set xl 1e12
set yl 1e12
set xh 0
set yh 0
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
  set xl [expr {min($xl, [$box xMin])}]
  set yl [expr {min($yl, [$box yMin])}]
  set xh [expr {max($xh, [$box xMax])}]
  set yh [expr {max($yh, [$box yMax])}]
}
set pitch [ord::microns_to_dbu $spare_pitch]
set columns [expr {int(ceil(double($xh - $xl) / $pitch))}]
set lines [expr {int(ceil(double($yh - $yl) / $pitch))}]
set clusters [expr {$columns * $lines}]
set sets [expr {int(ceil($spare_share * $spare_growth * $cell_area / $clusters / $set_area))}]
puts [format "spares: %d x %d clusters of %d sets, %.1f um2 against %.1f um2 of cells" \
  $columns $lines $sets [expr {$clusters * $sets * $set_area}] $cell_area]

# note what already fills each row: taps and end caps
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# Put a cell on the free stretch of row nearest to a point, searching the
# rows by their distance from it.
proc place_near {inst x y} {
  global rows taken
  set master [$inst getMaster]
  set width [$master getWidth]
  set best {}
  foreach row $rows {
    lassign $row row_y left right orient site
    set dy [expr {abs($row_y + [$master getHeight] / 2 - $y)}]
    if {$best ne "" && $dy >= [lindex $best 0]} {
      continue
    }
    set spans [expr {[dict exists $taken $row_y] ? [lsort -integer -index 0 [dict get $taken $row_y]] : {}}]
    set from $left
    foreach span [concat $spans [list [list $right $right]]] {
      lassign $span start end
      set start [expr {min($start, $right)}]
      if {$start - $from >= $width} {
        set place [expr {$left + (($x - $width / 2 - $left) / $site) * $site}]
        set place [expr {max($from, min($place, $start - $width))}]
        set distance [expr {hypot($dy, $place + $width / 2 - $x)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $place $row_y $orient]
        }
      }
      set from [expr {max($from, $end)}]
    }
  }
  if {$best eq ""} {
    error "spares: no room for [$inst getName]"
  }
  lassign $best distance place row_y orient
  $inst setOrient $orient
  $inst setLocation $place $row_y
  $inst setPlacementStatus FIRM
  dict lappend taken $row_y [list $place [expr {$place + $width}]]
}

# make, tie, connect and place each cluster, largest cells first
set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set centres {}
set added 0
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$xl + int(($column + 0.5) * ($xh - $xl) / $columns)}]
    set y [expr {$yl + int(($line + 0.5) * ($yh - $yl) / $lines)}]
    set prefix spare_${column}_${line}
    set tie [odb::dbNet_create $block ${prefix}_low]
    set members [list [odb::dbInst_create $block [$db findMaster $tie_cell] ${prefix}_tie]]
    [[lindex $members 0] findITerm L] connect $tie
    for {set copy 0} {$copy < $sets} {incr copy} {
      set index 0
      foreach cell $cluster_gates {
        set inst [odb::dbInst_create $block [$db findMaster $cell] ${prefix}_${copy}_$index]
        foreach term [$inst getITerms] {
          if {[$term isInputSignal]} {
            $term connect $tie
          }
        }
        $inst setDoNotTouch 1
        lappend members $inst
        incr index
      }
      for {set flop 0} {$flop < $cluster_flops} {incr flop} {
        set inst [odb::dbInst_create $block [$db findMaster $cluster_flop] ${prefix}_${copy}_flop$flop]
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm SE] connect $scan_enable
        [$inst findITerm D] connect $tie
        lappend members $inst
      }
    }
    $tie setDoNotTouch 1

    set sum_x 0
    set sum_y 0
    foreach inst [lsort -decreasing -command {apply {{a b} {
        expr {[[$a getMaster] getWidth] - [[$b getMaster] getWidth]}}}} $members] {
      place_near $inst $x $y
      set box [$inst getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr added
    }
    lappend centres [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  }
}
puts "spares: $added cells placed"

# check that no row site lies over 25 um from a cluster centre
set step [ord::microns_to_dbu 1.0]
set worst 0.0
foreach row $rows {
  lassign $row y left right
  for {set x $left} {$x <= $right} {incr x $step} {
    set nearest 1e12
    foreach centre $centres {
      set nearest [expr {min($nearest, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
    }
    set worst [expr {max($worst, $nearest)}]
  }
}
set worst [ord::dbu_to_microns [expr {round($worst)}]]
puts [format "spares: farthest row site %.1f um from a cluster centre" $worst]
if {$worst > 25.0} {
  error "spares: a row site lies [format %.1f $worst] um from the nearest cluster"
}

source flow/common/supplies.tcl
source flow/common/save.tcl
