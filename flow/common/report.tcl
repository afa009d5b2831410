# Placed timing report at SS

source flow/common/open.tcl

# Time the placed layout at SS on estimated wires. The tree is not built yet, so the clock is
# ideal, with the uncertainty and derates of the constraints.
estimate_parasitics -placement
set report $stage_dir/timing.rpt
report_checks -path_delay max -group_path_count 30 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

# sum up slack, area and utilization
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set summary [open $stage_dir/summary.txt w]
foreach line [list \
  [format "wns_ps %.1f" [sta::worst_slack -max]] \
  [format "tns_ps %.1f" [sta::total_negative_slack -max]] \
  [format "hold_wns_ps %.1f" [sta::worst_slack -min]] \
  "cells $cells" \
  [format "cell_area_um2 %.1f" $cell_area] \
  [format "macro_area_um2 %.1f" $macro_area] \
  [format "core_um %.2f x %.2f" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]] \
  [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]] {
  puts $summary $line
  puts "$stage: $line"
}
close $summary
