# End of a metal-only change

# count the router's markers with the change routed
detailed_route -check_only -output_drc $stage_dir/drc.rpt
set markers 0
if {[file exists $stage_dir/drc.rpt]} {
  set file [open $stage_dir/drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
set stage_figures [list "router_violations $markers" "spare_cells_used [llength $eco_used]" \
  "nets_routed_again [llength $eco_nets]"]

# the scan chains as the change leaves them, from the base's stitching report
set file [open build/$level/clock/chains.txt]
set lines [split [string trimright [read $file] "\n"] "\n"]
close $file
set chains [open $stage_dir/chains.txt w]
set chain {}
foreach line [concat $lines [list "chain end"]] {
  if {[string match "chain *" $line]} {
    if {[llength $chain]} {
      puts $chains [lreplace [lindex $chain 0] end end [expr {[llength $chain] - 1}]]
      foreach flop [lrange $chain 1 end] {
        puts $chains "  $flop"
      }
    }
    set chain [list $line]
  } elseif {[string trim $line] ni $eco_unchained} {
    lappend chain [string trim $line]
  }
}
close $chains

source flow/common/save.tcl
write_verilog $stage_dir/$stage.v

# time the extracted wires at each corner
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set report $stage_dir/timing.rpt
report_clock_skew > $report
foreach corner $corners {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -digits 1 >> $report
  report_checks -path_delay min -scenes $corner -group_path_count 10 -digits 1 >> $report
}
# Start the changed paths' report afresh, since each endpoint and corner appends to it and the
# stage folder keeps the report of an earlier run.
file delete -force $stage_dir/changed_paths.rpt
foreach pin $eco_endpoints {
  foreach corner $corners {
    report_checks -path_delay max -scenes $corner -to $pin -digits 1 >> $stage_dir/changed_paths.rpt
    report_checks -path_delay min -scenes $corner -to $pin -digits 1 >> $stage_dir/changed_paths.rpt
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
source flow/common/figures.tcl
