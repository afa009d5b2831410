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
set_propagated_clock [all_clocks]

# time the extracted wires and write the Liberty view
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_timing_model -library_name ${design}_$corner -cell_name $design $stage_dir/${level}_$corner.lib
puts "views: wrote $stage_dir/${level}_$corner.lib"

# the abstract, once
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $stage_dir/$level.lef
  puts "views: wrote $stage_dir/$level.lef"
}
