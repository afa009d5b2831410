# Hand-off netlist, parasitics and constraints

set level $::env(LEVEL)
set stage handoff
set stage_dir $::env(STAGE_DIR)
source flow/$level/config.tcl

# Read one corner alone in this session: the extracted values of some nets follow the corner's
# libraries.
set corner $::env(HANDOFF_CORNER)
set corners [list $corner]
set read_views 0
source flow/common/libraries.tcl
read_db $::env(STAGE_IN)
source $platform/setRC.tcl

# Write the timing netlist and the constraints once. The netlist leaves out the supplies and the
# cells without signal pins (taps and fill), which no Liberty file holds.
set mode_session [expr {[info exists ::env(HANDOFF_MODE)] && $::env(HANDOFF_MODE) ne ""}]
if {$corner eq [lindex $::env(HANDOFF_CORNERS) 0] && !$mode_session} {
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
  write_verilog -remove_cells $physical $stage_dir/$design.v
  puts "handoff: wrote $stage_dir/$design.v without supplies and [llength $physical] kinds of cell without signal pins"

  foreach sdc [lsort [glob constraints/$level/*.sdc]] {
    file copy -force $sdc $stage_dir
  }
  puts "handoff: copied [llength [glob constraints/$level/*.sdc]] SDC files of $level"
}

# extract the routed wires and write them for this corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# A session that names a mode writes that mode's constraints alone, with every value resolved:
# the port budgets' reference pin, chosen from this corner's extracted tree, is named outright,
# so that the file needs no procedure and no file of the project or of sign-off.
if {$mode_session} {
  set mode $::env(HANDOFF_MODE)
  set ::clock_tree_built 1
  read_sdc constraints/$level/$mode.sdc
  set sdc $stage_dir/${design}_$mode.sdc
  write_sdc -no_timestamp -digits 4 $sdc
  set file [open $sdc]
  set text [read $file]
  close $file
  if {[regexp -line {^\s*(source|proc|namespace)\M} $text line]} {
    error "handoff: $sdc still holds '$line'"
  }
  puts "handoff: wrote $sdc, [llength [split $text "\n"]] lines, resolved at $corner"
} else {
  write_spef $stage_dir/${design}_$corner.spef
  puts "handoff: wrote $stage_dir/${design}_$corner.spef"
}
