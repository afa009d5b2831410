# Timing views and abstract of a level

set level $::env(LEVEL)
set stage views
set stage_dir $::env(STAGE_DIR)
source flow/$level/config.tcl

# One corner alone in this session: with several loaded, the fast view takes the slow corner's
# clock-to-output, which hides hold misses at the top.
set corner $::env(VIEW_CORNER)
set corners [list $corner]
set read_views 0
source flow/common/libraries.tcl
read_db $::env(STAGE_IN)
read_sdc constraints/$design/views.sdc

# Sign-off's views take the level's own on-chip variation and the hand-off SPEF. The timing
# checks of a view keep the derates of the session that wrote it, and the level above derates only
# the view's delay arcs, so without them each check at a port lacks the derate of the paths inside.
# The layout's views, which the released top was built from, extract the wires here instead.
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
  read_sdc constraints/$design/derates.sdc
  set_propagated_clock [all_clocks]
  read_spef $::env(VIEW_SPEF)
} else {
  set_propagated_clock [all_clocks]
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
}

# write the Liberty view
write_timing_model -library_name ${design}_$corner -cell_name $design $stage_dir/${level}_$corner.lib
puts "views: wrote $stage_dir/${level}_$corner.lib"

# the abstract, once
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $stage_dir/$level.lef
  puts "views: wrote $stage_dir/$level.lef"
}
