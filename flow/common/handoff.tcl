# Hand-off netlist and constraint sources

set level $::env(LEVEL)
set stage handoff
set stage_dir $::env(STAGE_DIR)
source flow/$level/config.tcl
set corners {SS}
set read_views 0
source flow/common/libraries.tcl
read_db $::env(STAGE_IN)

# Write the timing netlist without the supplies and the cells without signal pins (taps and fill),
# which no Liberty file holds.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals [lmap term [$master getMTerms] {
      if {[$term getSigType] in {POWER GROUND}} continue
      set term
    }]
    if {![llength $signals]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $stage_dir/$level.v
puts "handoff: wrote $stage_dir/$level.v without supplies and [llength $physical] kinds of cell without signal pins"

# copy the project's own constraints beside the resolved ones
foreach sdc [lsort [glob constraints/$design/*.sdc]] {
  file copy -force $sdc $stage_dir
}
puts "handoff: copied [llength [glob constraints/$design/*.sdc]] SDC files of $level"
