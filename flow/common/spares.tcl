# Spare cell clusters

source flow/common/open.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# One cluster holds the gates that a metal-only change needs, with their inputs tied low: AO22
# serves as the 2:1 mux, with an inverter for the select. The scan flop sits on the clock root until
# the clock stage hangs it on a leaf of the tree, and joins a scan chain when the chains are stitched.
set cluster_cells {
  INVx2_ASAP7_75t_L INVx2_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L
  AOI21x1_ASAP7_75t_L AOI22x1_ASAP7_75t_L AO22x1_ASAP7_75t_L BUFx2_ASAP7_75t_L
  SDFHx1_ASAP7_75t_L
}
set tie_cell TIELOx1_ASAP7_75t_L

# measure the cell area that the share counts against
proc master_area {master} {
  upvar dbu dbu
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}
set set_area 0.0
foreach cell $cluster_cells {
  set set_area [expr {$set_area + [master_area [$db findMaster $cell]]}]
}

# lay the grid over the core, no wider than the spare pitch either way
set core [$block getCoreArea]
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set columns [expr {int(ceil(double($core_width) / $dbu / $spare_pitch))}]
set lines [expr {int(ceil(double($core_height) / $dbu / $spare_pitch))}]
set clusters [expr {$columns * $lines}]
set sets [expr {int(ceil($spare_share * $cell_area / $clusters / $set_area))}]
puts [format "spares: %d x %d clusters of %d sets, %.1f um2 against %.1f um2 of cells" \
  $columns $lines $sets [expr {$clusters * $sets * $set_area}] $cell_area]

# note the free stretches of every row, between taps, end caps and cells already placed
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set rows [lsort -integer -index 0 $rows]
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# the free place in one row nearest to x for a cell of this width, or nothing
proc nearest_gap {row x width} {
  upvar taken taken
  lassign $row y left right orient site
  set spans [expr {[dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {}}]
  set best {}
  set from $left
  foreach span [concat $spans [list [list $right $right]]] {
    lassign $span start end
    set start [expr {min($start, $right)}]
    if {$start - $from >= $width} {
      set place [expr {$x - $width / 2}]
      set place [expr {$left + (($place - $left) / $site) * $site}]
      set place [expr {max($from, min($place, $start - $width))}]
      set gap [expr {abs($place + $width / 2 - $x)}]
      if {$best eq "" || $gap < [lindex $best 1]} {
        set best [list $place $gap]
      }
    }
    set from [expr {max($from, $end)}]
    if {$from >= $right} {
      break
    }
  }
  return $best
}

# the nearest free place to a point, searching outwards row by row
proc place_near {inst x y} {
  upvar rows rows taken taken
  set master [$inst getMaster]
  set width [$master getWidth]
  set best {}
  foreach row $rows {
    set dy [expr {abs([lindex $row 0] + [$master getHeight] / 2 - $y)}]
    if {$best ne "" && $dy >= [lindex $best 0]} {
      continue
    }
    set gap [nearest_gap $row $x $width]
    if {$gap eq ""} {
      continue
    }
    set distance [expr {hypot($dy, [lindex $gap 1])}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance [lindex $gap 0] $row]
    }
  }
  if {$best eq ""} {
    error "spares: no room for [$inst getName]"
  }
  lassign $best distance place row
  $inst setOrient [lindex $row 3]
  $inst setLocation $place [lindex $row 0]
  $inst setPlacementStatus FIRM
  dict lappend taken [lindex $row 0] [list $place [expr {$place + $width}]]
}

# make, tie, place and connect each cluster
set clock [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set centres {}
set added 0
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$core xMin] + int(($column + 0.5) * $core_width / $columns)}]
    set y [expr {[$core yMin] + int(($line + 0.5) * $core_height / $lines)}]
    set prefix spare_${column}_${line}
    set tie [odb::dbNet_create $block ${prefix}_low]
    set members {}
    set source [odb::dbInst_create $block [$db findMaster $tie_cell] ${prefix}_tie]
    [$source findITerm L] connect $tie
    lappend members $source
    for {set copy 0} {$copy < $sets} {incr copy} {
      set index 0
      foreach cell $cluster_cells {
        set inst [odb::dbInst_create $block [$db findMaster $cell] ${prefix}_${copy}_${index}]
        foreach term [$inst getITerms] {
          set pin [[$term getMTerm] getName]
          if {[$term getSigType] in {POWER GROUND} || ![$term isInputSignal]} {
            continue
          }
          switch -- $pin {
            CLK { $term connect $clock }
            SE { $term connect $scan_enable }
            SI { }
            default { $term connect $tie }
          }
        }
        lappend members $inst
        incr index
      }
    }

    $tie setDoNotTouch 1

    # place the largest first, each as near the grid point as the rows allow
    set sorted [lsort -integer -decreasing -command {apply {{a b} {
      expr {[[$a getMaster] getWidth] - [[$b getMaster] getWidth]}
    }}} $members]
    set sum_x 0
    set sum_y 0
    foreach inst $sorted {
      place_near $inst $x $y
      if {![string match SDF* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
      }
      set box [$inst getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr added
    }
    lappend centres [list [expr {$sum_x / [llength $sorted]}] [expr {$sum_y / [llength $sorted]}]]
  }
}
puts "spares: $added cells placed"

# check that no row site lies over 25 um from a cluster centre
set worst 0.0
foreach row $rows {
  lassign $row y left right
  for {set x $left} {$x <= $right} {incr x $dbu} {
    set nearest {}
    foreach centre $centres {
      set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    set worst [expr {max($worst, $nearest)}]
  }
}
set worst [expr {$worst / $dbu}]
puts [format "spares: farthest row site %.1f um from a cluster centre" $worst]
if {$worst > 25.0} {
  error "spares: a row site lies [format %.1f $worst] um from the nearest cluster"
}

source flow/common/supplies.tcl
source flow/common/save.tcl
