# Synthesis of one level

lassign $argv level out threads
if {$level ni {coil_group kspace_engine} || $out eq ""} {
  puts stderr "usage: gatesyn tools/synth.tcl coil_group|kspace_engine OUTDIR \[THREADS\]"
  exit 2
}
if {$threads eq ""} {
  set threads 4
}
file mkdir $out
set_thread_count $threads
puts "synth: $level into $out, $threads threads"

# Liberty at SS, LVT first so that flops and clock gates are LVT
set platform $env(FLOW_HOME)/platforms/asap7
set libdir $platform/lib/NLDM
set vts {LVT RVT}
if {[info exists env(VT_FLAVOURS)] && $env(VT_FLAVOURS) ne ""} {
  set vts $env(VT_FLAVOURS)
}
foreach vt $vts {
  read_liberty $libdir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [lindex [glob $libdir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz] 0]
  }
}

# memories last, since the first library sets the units
set memories [dict get {coil_group fakeram7_256x32 kspace_engine fakeram_256x128} $level]
foreach memory $memories {
  read_liberty $libdir/$memory.lib
}

# partition view at the top, when one has been written
if {$level eq "kspace_engine" && [info exists env(SYNTH_BLOCK_LIBS)]} {
  foreach lib $env(SYNTH_BLOCK_LIBS) {
    read_liberty $lib
  }
}

# wires of the process
read_lef $platform/lef/asap7_tech_1x_201209.lef
set vt_tags {LVT L RVT R SLVT SL}
foreach vt $vts {
  read_lef $platform/lef/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
}
foreach memory $memories {
  read_lef $platform/lef/$memory.lef
}
flow_source $platform/setRC.tcl

# bar cells without a scan twin, scan cells themselves, the platform's crowded small cells, and
# sequential cells other than LVT
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF* *x1p*_ASAP7* *xp*_ASAP7*}
set_dont_use -quiet {DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL DH*_ASAP7_75t_R DH*_ASAP7_75t_SL DL*_ASAP7_75t_R DL*_ASAP7_75t_SL}

# keep registers as written, in their own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources: package, library, then the level's own folders, from rtl/ or the respin's copy
set rtl rtl
if {[info exists env(RTL_ROOT)] && $env(RTL_ROOT) ne ""} {
  set rtl $env(RTL_ROOT)
}
set sources [list $rtl/lib/kspace_pkg.sv]
foreach file [lsort [glob $rtl/lib/*.sv]] {
  if {$file ni $sources} {
    lappend sources $file
  }
}
lappend sources {*}[lsort [glob -nocomplain $rtl/group/*.sv]]
if {$level eq "kspace_engine"} {
  lappend sources {*}[lsort [glob -nocomplain $rtl/top/*.sv]]
  read_rtl -top $level -blackbox coil_group {*}$sources
} else {
  read_rtl -top $level {*}$sources
}

# constraints of the functional mode
read_sdc -read_dir /opt/signoff constraints/$level/func.sdc

# keep every instantiated clock gate, also one whose enable is constant
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
puts "synth: [llength $gates] clock gates kept"
if {[llength $gates]} {
  set_dont_touch $gates
}

set effort medium
if {[info exists env(SYNTH_EFFORT)] && $env(SYNTH_EFFORT) ne ""} {
  set effort $env(SYNTH_EFFORT)
}
synthesize -effort $effort

# write the netlist and its reports
write_netlist $out/synth.v
report_results > $out/results.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 20 > $out/paths.rpt
report_cell_usage -flat > $out/cell_usage.rpt
write_register_record -flat $out/registers.tsv
if {$level eq "coil_group"} {
  write_cell_counts -netlist $out/synth.v -top $level -macro_lib $libdir/[lindex $memories 0].lib $out/cell_counts.rpt
}

# count cells by kind and threshold
set counts [dict create total 0 area 0.0 flops 0 gates 0 macros 0 buffers 0 LVT 0 RVT 0 SLVT 0]
foreach cell [get_cells *] {
  set ref [get_property $cell ref_name]
  dict incr counts total
  if {[get_property $cell is_macro]} {
    dict incr counts macros
    continue
  }
  dict set counts area [expr {[dict get $counts area] + [get_property $cell area]}]
  switch -glob -- $ref {
    DFF* - SDF* { dict incr counts flops }
    ICG* { dict incr counts gates }
    BUF* - HB* { dict incr counts buffers }
  }
  switch -glob -- $ref {
    *_ASAP7_75t_L { dict incr counts LVT }
    *_ASAP7_75t_R { dict incr counts RVT }
    *_ASAP7_75t_SL { dict incr counts SLVT }
  }
}
set logic [expr {[dict get $counts total] - [dict get $counts macros]}]
set report [open $out/cells.txt w]
puts $report "level $level"
puts $report "cells [dict get $counts total]"
puts $report "standard_cells $logic"
puts $report "macros [dict get $counts macros]"
puts $report "flops [dict get $counts flops]"
puts $report "clock_gates [dict get $counts gates]"
puts $report "buffers [dict get $counts buffers]"
puts $report [format "cell_area_um2 %.1f" [dict get $counts area]]
foreach vt {LVT RVT SLVT} {
  set share [expr {$logic ? 100.0 * [dict get $counts $vt] / $logic : 0.0}]
  puts $report [format "%s %d %.1f%%" $vt [dict get $counts $vt] $share]
}
puts $report [format "worst_slack_ps %s" [worst_slack]]
close $report
puts "synth: [dict get $counts total] cells, [format %.1f [dict get $counts area]] um2"
