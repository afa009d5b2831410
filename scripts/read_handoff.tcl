# Hand-off files read by a second timing tool

# Read a level's hand-off netlist, one corner's SPEF and one mode's resolved SDC with the kit's
# Liberty; the make target fails on any warning, such as a constraint that matches nothing.
set level $::env(HANDOFF_LEVEL)
set dir $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set views $::env(HANDOFF_VIEWS)
set libdir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# kit cells at the corner, then the memories and the partition's view
set files {}
foreach vt {LVT RVT} {
  set tag [dict get {LVT L RVT R} $vt]
  foreach {group date} {SEQ 220123.lib INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz} {
    lappend files $libdir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date
  }
}
foreach memory {fakeram7_256x32 fakeram_256x128} {
  lappend files $libdir/$memory.lib
}
if {$level eq "kspace_engine"} {
  lappend files $views/coil_group_$corner.lib
}
foreach file [concat $files [list $dir/$level.v $dir/${level}_$corner.spef]] {
  if {![file readable $file]} {
    puts "FAIL read $file missing"
    exit 1
  }
}
foreach file $files {
  read_liberty $file
}
read_verilog $dir/$level.v
link_design $level
read_spef $dir/${level}_$corner.spef

set mode $::env(HANDOFF_MODE)
set sdc $dir/${level}_$mode.sdc
if {![file readable $sdc]} {
  puts "FAIL $mode $sdc missing"
  exit 1
}
puts "read_handoff: reading $sdc"
if {[catch {read_sdc $sdc} message]} {
  puts "FAIL $mode $sdc: $message"
  exit 1
}
puts [format "read_handoff: %s %s read, worst setup %.1f ps, worst hold %.1f ps at %s" $mode [file tail $sdc] \
  [sta::worst_slack -max] [sta::worst_slack -min] $corner]
exit 0
