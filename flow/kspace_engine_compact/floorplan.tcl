# Compact top level floorplan

set level $::env(LEVEL)
set stage $::env(STAGE)
set stage_dir $::env(STAGE_DIR)
source flow/$level/config.tcl

# read the kit, the coil memories and the partition views
set read_views 1
source flow/common/libraries.tcl

read_verilog $::env(STAGE_IN)
link_design $design
read_sdc constraints/$design/func.sdc

# find the partitions and the coil memories by their cells
set block [ord::get_db_block]
set partitions {}
set coils {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $blocks} {
    lappend partitions $inst
  } elseif {$master in $memories} {
    lappend coils $inst
  }
}
if {[llength $partitions] != 4 || [llength $coils] != 16} {
  error "floorplan: found [llength $partitions] partitions and [llength $coils] coil memories, expected 4 and 16"
}

# order the coil memories by the coil number in their names
proc coil_number {inst} {
  if {![regexp {(\d+)} [$inst getName] number]} {
    error "floorplan: no coil number in [$inst getName]"
  }
  return [scan $number %d]
}
set coils [lsort -command {apply {{a b} {expr {[coil_number $a] - [coil_number $b]}}}} $coils]

# measure the partition and the coil memories
proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [microns [$partition_master getWidth]]
set partition_height [microns [$partition_master getHeight]]
set memory_master [[lindex $coils 0] getMaster]
set memory_width [microns [$memory_master getWidth]]
set memory_height [microns [$memory_master getHeight]]

# Derive the least die: as high as the partition stack and the two memory
# rows, whichever is taller, and as wide as two partitions, their channels to
# the spine and the spine, whose four memory pairs flank the centre band.
set site_width 0.054
set row_height 0.27
set pair_width [expr {2 * $memory_width + $memory_pair_channel}]
set spine_width [expr {4 * $pair_width + $centre_band}]
set stack_height [expr {2 * $partition_height + $partition_row_channel}]
set derived_width [expr {2 * $partition_width + 2 * $partition_spine_channel + $spine_width}]
set derived_width [expr {ceil($derived_width / $site_width - 1e-6) * $site_width}]
set derived_height [expr {max(2 * $memory_height, $stack_height)}]
set derived_height [expr {ceil($derived_height / $row_height - 1e-6) * $row_height}]
puts [format "floorplan: partition %.3f x %.3f, spine %.3f wide, derived die %.3f x %.3f" \
  $partition_width $partition_height $spine_width $derived_width $derived_height]

# Take the fixed die from the settings. The partitions and the spine must
# still fit it.
puts [format "floorplan: fixed die %.3f x %.3f" $die_width $die_height]
if {$derived_width > $die_width + 1e-6 || $derived_height > $die_height + 1e-6} {
  error [format "floorplan: the partitions and the spine no longer fit the fixed die of %.3f x %.3f um, they need %.3f x %.3f um" \
    $die_width $die_height $derived_width $derived_height]
}
set sites [expr {int(round($die_width / $site_width))}]
set rows [expr {int(round($die_height / $row_height))}]
if {abs($sites * $site_width - $die_width) > 1e-6 || abs($rows * $row_height - $die_height) > 1e-6} {
  error [format "floorplan: the fixed die %.3f x %.3f um is not whole %.3f um sites by %.3f um rows" \
    $die_width $die_height $site_width $row_height]
}
set die_width [expr {$sites * $site_width}]
set die_height [expr {$rows * $row_height}]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Place the partitions 2 x 2 about the spine, about the die's centre line,
# so that each one's ports sit beside the spine next to the gap between the
# memory rows.
set spine_left [expr {$partition_width + $partition_spine_channel}]
set spine_right [expr {$die_width - $partition_width - $partition_spine_channel}]
set lower [expr {$die_height / 2 - $partition_row_channel / 2 - $partition_height}]
set upper [expr {$die_height / 2 + $partition_row_channel / 2}]
set right [expr {$die_width - $partition_width}]
set quadrants [dict create \
  u_group0 [list 0 $lower R0] \
  u_group1 [list 0 $upper MX] \
  u_group2 [list $right $lower MY] \
  u_group3 [list $right $upper R180]]
foreach inst $partitions {
  set name [$inst getName]
  if {![dict exists $quadrants $name]} {
    error "floorplan: partition $name has no place in the plan"
  }
  lassign [dict get $quadrants $name] x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus LOCKED
}

# Place the coil memories in two rows of eight at the die's south and north
# edges, two pairs west of the centre band and two east of it. The memories
# of a pair face each other across their channel, and the read data, in the
# lower 37 um of the pin edge, faces the gap between the rows in both rows.
set band_left [expr {$spine_left + 2 * $pair_width}]
set band_right [expr {$band_left + $centre_band}]
set north_row [expr {$die_height - $memory_height}]
foreach inst $coils {
  set coil [coil_number $inst]
  set pair [expr {($coil % 8) / 2}]
  set east [expr {$coil % 2}]
  set x [expr {$spine_left + $pair * $pair_width + ($pair >= 2 ? $centre_band : 0) \
    + $east * ($memory_width + $memory_pair_channel)}]
  if {$coil < 8} {
    set y 0
    set orientation [lindex {R180 MX} $east]
  } else {
    set y $north_row
    set orientation [lindex {MY R0} $east]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus LOCKED
}
puts [format "floorplan: centre band %.3f to %.3f, gap between the memory rows %.3f um" \
  $band_left $band_right [expr {$north_row - $memory_height}]]

# cut the rows around the macros
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 4

# Keep rows in the spine alone, clipped to its edges: the channels beside
# the partitions carry wires only, so every row site stays near a spare
# cluster of the spine.
set spine_xl [ord::microns_to_dbu $spine_left]
set spine_xh [ord::microns_to_dbu $spine_right]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= $spine_xl && [$box xMax] <= $spine_xh} {
    continue
  }
  set site [$row getSite]
  set step [$site getWidth]
  set left [expr {max([$box xMin], [$box xMin] + (($spine_xl - [$box xMin] + $step - 1) / $step) * $step)}]
  set sites [expr {(min([$box xMax], $spine_xh) - $left) / $step}]
  set name [$row getName]
  set orient [$row getOrient]
  set y [$box yMin]
  odb::dbRow_destroy $row
  if {$sites * $step >= [ord::microns_to_dbu 4.0]} {
    odb::dbRow_create $block $name $site $left $y $orient HORIZONTAL $sites $step
  }
}

# place well taps
set tap_cell TAPCELL_ASAP7_75t_[dict get $vt_tags [lindex $vt_flavours 0]]
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 4

source flow/$design/power_grid.tcl

# Place the ports by interface on the centre band's south and north ends and
# over the inner memory pairs beside it: ingress, clocks, reset and the top's
# scan inputs south, egress, ring and the top's scan outputs north. A
# partition's chains enter and leave on the edge nearer to its pins.
set south_names {s_axis_* clk rst_n scan_en test_mode}
set north_names {m_axis_* ring_*}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend south_names "scan_in\[$chain\]"
  lappend north_names "scan_out\[$chain\]"
}
foreach {name partition} {u_group0 0 u_group1 1 u_group2 2 u_group3 3} {
  set edge [expr {[lindex [dict get $quadrants $name] 1] == $lower ? "south" : "north"}]
  for {set chain [expr {8 + 12 * $partition}]} {$chain < 20 + 12 * $partition} {incr chain} {
    lappend ${edge}_names "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
}
set south_ports [get_ports $south_names]
set north_ports [get_ports $north_names]
set pin_left [expr {$band_left - $pair_width}]
set pin_right [expr {$band_right + $pair_width}]
set_io_pin_constraint -region bottom:$pin_left-$pin_right -pin_names $south_ports
set_io_pin_constraint -region top:$pin_left-$pin_right -pin_names $north_ports

# Fix the clock input at the middle of the centre band's south end, under
# the registers that take most of the tree.
set band_middle [expr {round(($band_left + $band_right) / 2 / 0.048) * 0.048}]
place_pin -pin_name clk -layer $pin_layer -location [list $band_middle 0] \
  -force_to_die_boundary

place_pins -hor_layers M4 -ver_layers $pin_layer

# list the macros' places
foreach inst [concat $partitions $coils] {
  set box [$inst getBBox]
  puts [format "floorplan: %-40s %-5s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
source flow/common/save.tcl
