# Hand-off files read by a second timing tool

# Read a level's hand-off netlist, one corner's SPEF and the SDC of one mode at that corner with
# the kit's Liberty; the make target fails on any warning, such as a constraint that matches nothing.
set level $::env(HANDOFF_LEVEL)
set dir $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
source flow/$level/config.tcl

# kit cells, memories and the partition's view at the corner
set block_views {}
if {[info exists blocks]} {
  set block_views [lmap block $blocks { format %s/%s_%s.lib $::env(HANDOFF_VIEWS) $block $corner }]
}
suppress_msg 1212
if {[catch {source flow/common/timing_libraries.tcl} message]} {
  puts "FAIL read $message"
  exit 1
}

foreach file [list $dir/$level.v $dir/${level}_$corner.spef] {
  if {![file readable $file]} {
    puts "FAIL read $file missing"
    exit 1
  }
}
read_verilog $dir/$level.v
link_design $design
read_spef $dir/${level}_$corner.spef

set sdc $dir/${level}_${mode}_$corner.sdc
if {![file readable $sdc]} {
  puts "FAIL $mode $sdc missing"
  exit 1
}
puts "read_handoff: reading $sdc"
if {[catch {read_sdc $sdc} message]} {
  puts "FAIL $mode $sdc: $message"
  exit 1
}

# Count the drivers with loads that the SPEF leaves unannotated. Unloaded outputs and unused
# spare cells have no wire to annotate.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $text \n] {
  if {![regexp {^\s+(\S+/\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  set net [expr {[llength $pin] == 1 ? [$pin net] : "NULL"}]
  if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend unannotated $name
  }
}
if {[llength $unannotated]} {
  puts "FAIL $corner SPEF leaves [llength $unannotated] drivers with loads unannotated, first [lindex $unannotated 0]"
  exit 1
}
puts "read_handoff: ${level}_$corner.spef annotates every driver with loads"

# Time with the set-up that the integration notes give for the views: on-chip variation, with
# recovery, removal and clock gating checks, which OpenSTA leaves off by default.
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "read_handoff: %s %s read, worst setup %.2f ps, worst hold %.2f ps at %s" $mode [file tail $sdc] \
  $setup $hold $corner]

# worst hold slack of the paths that start or end at each port or bus, for the hold budgets
set clock_ports {}
foreach clock [all_clocks] {
  foreach pin [$clock sources] {
    lappend clock_ports [get_full_name $pin]
  }
}
set buses {}
foreach port [get_ports *] {
  set direction [get_property $port direction]
  if {$direction ni {input output} || [get_full_name $port] in $clock_ports} continue
  set bus [regsub {\[\d+\]$} [get_full_name $port] {}]
  dict set directions $bus $direction
  dict lappend buses $bus $port
}
dict for {bus ports} $buses {
  set direction [dict get $directions $bus]
  set side [dict get {input -from output -to} $direction]
  set ends [find_timing_paths -path_delay min $side $ports -group_path_count 1]
  set slack untimed
  if {[llength $ends]} {
    set slack [format %.2f [expr {[[lindex $ends 0] slack] * 1e12}]]
  }
  puts "read_handoff: port $bus $direction hold $slack ps at $corner"
}
exit 0
