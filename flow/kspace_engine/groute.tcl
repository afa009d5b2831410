# Top level global route

set corners {SS FF}
set ::clock_tree_built 1
source flow/common/open.tcl
set_wire_rc -clock -layer $clock_wire_layer

# route on the gcell grid, holding back a share of each layer's tracks
foreach {layers share} $routing_adjustment {
  set_global_routing_layer_adjustment $layers $share
}
global_route -congestion_report_file $stage_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
set stage_figures [list [format "routed_wns_SS_ps %.1f" [sta::worst_slack -max -scene SS]]]

# Repair limits only where one is broken. The limits were repaired after the
# tree, and a general repair here buffered some 4,500 nets into and over the
# partitions for their edge rate alone, which cost 400 ps on the window.
set broken [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
  + [sta::max_fanout_violation_count]}]
puts "groute: $broken limits broken on the routed wires"
if {$broken} {
  repair_design -slew_margin $limit_margin -cap_margin $limit_margin {*}[tool_options repair_design]
}

# Repair setup and hold at SS and FF. Hold is repaired to its limit alone
# here: with a margin the repair went on padding ends that met it, 2,400
# buffers into the crowded centre band, and the repair on extracted wires
# after routing adds the margin.
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $groute_hold_margin
detailed_placement

# Route every net again on the repaired netlist. An incremental update of
# the routes left a few gcell edges over their share, which a full route
# clears.
global_route -congestion_report_file $stage_dir/congestion_repaired.rpt -verbose
estimate_parasitics -global_routing
check_placement

# count the gcell edges that still overflow
set overflow 0
if {[file exists $stage_dir/congestion_repaired.rpt]} {
  set file [open $stage_dir/congestion_repaired.rpt]
  set overflow [regexp -all -line {^violation type:} [read $file]]
  close $file
}
lappend stage_figures "overflow_edges $overflow"

set report $stage_dir/timing.rpt
report_clock_skew > $report
foreach corner $corners {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -digits 1 >> $report
  report_checks -path_delay min -scenes $corner -group_path_count 10 -digits 1 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

source flow/common/figures.tcl
source flow/common/save.tcl
