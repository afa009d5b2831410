# Hand-off parasitics and resolved constraints

set level $::env(LEVEL)
set stage_dir $::env(STAGE_DIR)
source flow/$level/config.tcl
set platform $::env(FLOW_HOME)/platforms/asap7

# read the final layout from its DEF
set vt_tags {LVT L RVT R SLVT SL}
set vt_flavours {LVT RVT}
if {[info exists ::env(VT_FLAVOURS)] && $::env(VT_FLAVOURS) ne ""} {
  set vt_flavours $::env(VT_FLAVOURS)
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
  read_lef $platform/lef/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
}
foreach memory $memories {
  read_lef $platform/lef/$memory.lef
}
set view_dir ""
if {[info exists blocks]} {
  set view_dir $::env(BLOCK_VIEWS)
  foreach block $blocks {
    read_lef $view_dir/$block.lef
  }
}
read_def $::env(STAGE_IN)

# A session without a mode extracts the routed wires and writes the SPEF of every corner.
if {![info exists ::env(HANDOFF_MODE)] || $::env(HANDOFF_MODE) eq ""} {
  # Give the cut layers the platform's via resistances, in ohms. The technology LEF holds none,
  # and the extraction reads them from the database.
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules

  # The kit has one set of extraction rules, so every corner gets the same file.
  set corners $::env(HANDOFF_CORNERS)
  set spef $stage_dir/${level}_[lindex $corners 0].spef
  write_spef $spef
  foreach corner [lrange $corners 1 end] {
    file copy -force $spef $stage_dir/${level}_$corner.spef
  }
  puts "handoff: wrote the SPEF of $corners from one extraction"
  exit 0
}

# A session that names a mode and a corner resolves that mode's constraints on this corner's
# extracted tree: each port budget's reference pin is the register nearest the mean clock arrival
# at this corner, as sign-off picks it, and is named outright. The file then needs no procedure
# and no file of the project or of sign-off.
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set block_views {}
if {[info exists blocks]} {
  set block_views [lmap block $blocks { format %s/%s_%s.lib $view_dir $block $corner }]
}
suppress_message STA 1212
source flow/common/timing_libraries.tcl
read_spef $stage_dir/${level}_$corner.spef
set ::clock_tree_built 1
read_sdc constraints/$design/$mode.sdc

set sdc $stage_dir/${level}_${mode}_$corner.sdc
write_sdc -no_timestamp -digits 4 $sdc
set file [open $sdc]
set text [read $file]
close $file
if {[regexp -line {^\s*(source|proc|namespace)\M} $text line]} {
  error "handoff: $sdc still holds '$line'"
}
set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]*\}\]} $text]]
foreach reference $references {
  regexp {\{([^\}]*)\}} $reference -> pin
  puts "handoff: $mode at $corner counts port budgets from $pin"
}
puts "handoff: wrote $sdc, [llength [split $text "\n"]] lines, resolved at $corner"
