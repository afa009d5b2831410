# Detailed route

set corners {SS FF}
source flow/common/open.tcl
tool_step timing
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]

# route on the tracks within the signal layers
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $stage_dir/route_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# Read the constraints again on the extracted wires, so that the port budgets count from the
# register nearest the mean clock arrival there, as in sign-off. Read before routing, they counted
# from a register picked without wires, and the repair misread the port paths by 4 ps in the
# partition and up to 38 ps in the top.
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc constraints/$design/func.sdc
set_propagated_clock [all_clocks]

# repair on extracted wires where the tool can, and route what the repair touched
tool_step routed

# count the router's markers
detailed_route -check_only -output_drc $stage_dir/drc.rpt
set markers 0
if {[file exists $stage_dir/drc.rpt]} {
  set file [open $stage_dir/drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
set stage_figures [list "router_violations $markers"]

source flow/common/save.tcl

# time the extracted wires at each corner
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set report $stage_dir/timing.rpt
report_clock_skew > $report
foreach corner $corners {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -digits 1 >> $report
  report_checks -path_delay min -scenes $corner -group_path_count 10 -digits 1 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
source flow/common/figures.tcl
