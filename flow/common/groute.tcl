# Global route

set corners {SS FF}
set ::clock_tree_built 1
source flow/common/open.tcl
set_wire_rc -clock -layer $clock_wire_layer

# route on the gcell grid
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file $stage_dir/congestion.rpt -verbose

# repair on the routed wires, then route again what the repair touched
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $limit_margin -cap_margin $limit_margin {*}[tool_options repair_design]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_repaired.rpt
estimate_parasitics -global_routing
check_placement

set report $stage_dir/timing.rpt
report_clock_skew > $report
foreach corner $corners {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -digits 1 >> $report
  report_checks -path_delay min -scenes $corner -group_path_count 10 -digits 1 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

source flow/common/figures.tcl
source flow/common/save.tcl

# Hand over to detailed routing only with timing nearly met; global_route itself stops on
# overflow that its rounds cannot remove.
set worst [sta::worst_slack -max]
if {$worst < -$route_slack_limit} {
  error [format "groute: worst setup slack %.1f ps, beyond the %.1f ps that detailed routing may start with" \
    $worst $route_slack_limit]
}
