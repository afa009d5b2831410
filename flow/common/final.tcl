# Fill and final layout

set corners {SS FF}
source flow/common/open.tcl
tool_step timing
set_wire_rc -clock -layer $clock_wire_layer

# Fill every free site with filler cells, which carry only the rails, so that the rows and wells
# run unbroken; decap cells are left out, since their M1 could touch wires already routed.
set fillers {}
foreach vt $vt_flavours {
  foreach cell $fill_cells {
    lappend fillers ${cell}_[dict get $vt_tags $vt]
  }
}
filler_placement $fillers
source flow/common/supplies.tcl
check_placement

# check the routing again with the fill in place
detailed_route -check_only -output_drc $stage_dir/drc.rpt
set markers 0
if {[file exists $stage_dir/drc.rpt]} {
  set file [open $stage_dir/drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
set stage_figures [list "router_violations $markers"]

source flow/common/save.tcl
write_verilog $stage_dir/$stage.v

# Time the extracted wires at each corner. Read the constraints again first, so that the port
# budgets count from the register nearest the mean clock arrival on these wires, as in sign-off.
# Read before extraction, they counted from a register picked without wires, which misread the
# port paths by 4 ps in the partition and up to 38 ps in the top.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc constraints/$design/func.sdc
set_propagated_clock [all_clocks]
set report $stage_dir/timing.rpt
report_clock_skew > $report
foreach corner $corners {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -digits 1 >> $report
  report_checks -path_delay min -scenes $corner -group_path_count 10 -digits 1 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
source flow/common/figures.tcl

# Write the slack of every endpoint in each mode, setup at SS and hold at FF, for the comparison
# with sign-off's timing (make timing-scatter). The shift constraints are read over the functional
# ones, which they replace command by command, so this comes last.
foreach timing_mode {func shift} {
  if {$timing_mode ne "func"} {
    read_sdc constraints/$design/$timing_mode.sdc
  }
  report_checks -path_delay max -scenes SS -group_path_count 10000000 -format end -digits 3 \
    > $stage_dir/endpoints_${timing_mode}_setup_SS.rpt
  report_checks -path_delay min -scenes FF -group_path_count 10000000 -format end -digits 3 \
    > $stage_dir/endpoints_${timing_mode}_hold_FF.rpt
  puts "$stage: wrote the endpoint slacks of $timing_mode"
}
