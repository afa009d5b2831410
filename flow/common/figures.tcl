# Stage figures

# Sum up slack at each corner, area and utilization, for the stage's summary.txt. Times are in
# the libraries' unit, ps.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set figures {}
foreach corner $corners {
  set scene [expr {[llength $corners] > 1 ? [list -scene $corner] : {}}]
  lappend figures \
    [format "wns_%s_ps %.1f" $corner [sta::worst_slack -max {*}$scene]] \
    [format "tns_%s_ps %.1f" $corner [sta::total_negative_slack -max {*}$scene]] \
    [format "hold_wns_%s_ps %.1f" $corner [sta::worst_slack -min {*}$scene]]
}

# count cells apart from fill, with taps and memories inside the core
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_SPACER} && ![string match FILLER* [$master getName]] \
      && ![string match DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
lappend figures \
  "cells $cells" \
  [format "cell_area_um2 %.1f" $cell_area] \
  [format "macro_area_um2 %.1f" $macro_area] \
  [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

if {![info exists stage_figures]} {
  set stage_figures {}
}
set summary [open $stage_dir/summary.txt w]
foreach line [concat $figures $stage_figures] {
  puts $summary $line
  puts "$stage: $line"
}
close $summary
