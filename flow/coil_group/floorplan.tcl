# Partition floorplan

set level coil_group
set stage floorplan
set stage_dir $::env(STAGE_DIR)
source flow/$level/config.tcl

set read_views 1
source flow/common/libraries.tcl
read_verilog $::env(STAGE_IN)
link_design $design
read_sdc constraints/$design/func.sdc
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# add up the cell and memory areas of the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Derive the core as it was sized at RTL freeze, so that the cells, grown by what scan, spares,
# repair and the clock tree add (the factor measured on a placed trial), fill it to the
# utilization target beside the memories.
foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite asap7sc7p5t]] ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_area [expr {($cell_area * $growth + $macro_area) / $utilization}]
set derived_rows [expr {2 * int(ceil(sqrt($core_area / $aspect) / $row_height / 2))}]
set derived_height [expr {$derived_rows * $row_height}]
set derived_sites [expr {int(ceil($core_area / $derived_height / $site_width))}]
set derived_width [expr {$derived_sites * $site_width}]
puts [format "floorplan: cells %.1f um2, memories %.1f um2, %.1f um2 of core at %.0f%%, derived core %.3f x %.3f um" \
  $cell_area $macro_area $core_area [expr {100 * $utilization}] $derived_width $derived_height]

# Take the released outline from the settings. The derived core is only reported, and the
# netlist must still fit the fixed core at the utilization target.
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
set fixed_area [expr {$core_width * $core_height}]
puts [format "floorplan: fixed die %.3f x %.3f um, core %.3f x %.3f um, %.1f um2" \
  $die_width $die_height $core_width $core_height $fixed_area]
if {$core_area > $fixed_area} {
  error [format "floorplan: the netlist no longer fits the fixed outline, it needs %.1f um2 of core at %.0f%% utilization and the core of %.3f x %.3f um has %.1f um2" \
    $core_area [expr {100 * $utilization}] $core_width $core_height $fixed_area]
}

# keep the core to whole sites and an even number of rows, as the derivation makes it
set rows [expr {int(round($core_height / $row_height))}]
set sites [expr {int(round($core_width / $site_width))}]
if {abs($rows * $row_height - $core_height) > 1e-6 || $rows % 2 != 0
    || abs($sites * $site_width - $core_width) > 1e-6} {
  error [format "floorplan: the fixed core %.3f x %.3f um is not an even number of %.3f um rows by whole %.3f um sites" \
    $core_width $core_height $row_height $site_width]
}
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]
puts [format "floorplan: core %.2f x %.2f um (%d rows of %d sites), %.2f%% of it needed" \
  $core_width $core_height $rows $sites [expr {100 * $core_area / $fixed_area}]]

# make the die, rows and tracks
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Put every port on the east edge, which faces the spine in R0, grouped by interface in the upper
# half, which lies next to the die's horizontal centre line when the partition sits lower left.
set port_groups {
  {window_load window_data[*]}
  {step_valid step_first step_last step_bank[*] step_addr[*]}
  {weight_write weight_bank[*] weight_addr[*] weight_data[*]}
  {clk rst_n}
  {result_valid result_data[*]}
  {scan_en scan_in[*] scan_out[*]}
}
set placed_ports {}
set ordered {}
foreach group $port_groups {
  set names {}
  foreach pattern $group {
    set found {}
    foreach port [get_ports $pattern] {
      set name [get_full_name $port]
      set index 0
      regexp {\[(\d+)\]$} $name -> index
      lappend found [list $index $name]
    }
    foreach entry [lsort -integer -index 0 $found] {
      lappend names [lindex $entry 1]
    }
  }
  lappend ordered $names
  lappend placed_ports {*}$names
}
set all_ports [lmap port [get_ports *] { get_full_name $port }]
foreach name $all_ports {
  if {$name ni $placed_ports} {
    error "floorplan: port $name belongs to no interface group"
  }
}

# spread the groups evenly over the upper half on the pin layer's tracks, with a gap of four
# pin places between groups
set pin_track [expr {double([[[ord::get_db_tech] findLayer $pin_layer] getPitch]) / $dbu}]
set pin_grid [$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer]]
set pin_offset [expr {double([lindex [$pin_grid getGridY] 0]) / $dbu}]
set top_track [expr {int(floor(($die_height - $core_margin - $pin_offset) / $pin_track))}]
set bottom_track [expr {int(ceil(($die_height / 2.0 - $pin_offset) / $pin_track))}]
set slots [expr {[llength $placed_ports] + 4 * ([llength $ordered] - 1)}]
set spacing [expr {double($top_track - $bottom_track) / ($slots - 1)}]
if {$spacing < 1.0} {
  error "floorplan: $slots pin places do not fit the upper half of the east edge"
}
set slot 0
foreach names $ordered {
  foreach name $names {
    set track [expr {$top_track - int(round($slot * $spacing))}]
    place_pin -pin_name $name -layer $pin_layer -force_to_die_boundary \
      -location [list $die_width [expr {$pin_offset + $track * $pin_track}]]
    incr slot
  }
  incr slot 4
}
puts [format "floorplan: %d ports on %s, %.2f tracks apart, from y %.2f to %.2f" [llength $placed_ports] \
  $pin_layer $spacing [expr {$pin_offset + $top_track * $pin_track}] [expr {$pin_offset + $bottom_track * $pin_track}]]

# Place the weight memories as one group against the west edge, centred on the core's middle, in
# columns of two with their pins turned east to the core. The lower memory of a column is turned
# over, so that the read data pins of both sit next to the middle, where the bank select lies.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks [list [$inst getName] $inst]
  }
}
set banks [lmap entry [lsort -dictionary -index 0 $banks] { lindex $entry 1 }]
set master [[lindex $banks 0] getMaster]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]
set per_column [expr {$core_height >= 2 * $macro_height ? 2 : 1}]
set middle [expr {$core_margin + $core_height / 2.0}]
set column 0
for {set first 0} {$first < [llength $banks]} {incr first $per_column} {
  set x [expr {$core_margin + $column * ($macro_width + $macro_channel)}]
  set stack [lrange $banks $first [expr {$first + $per_column - 1}]]
  if {[llength $stack] == 2} {
    place_macro -macro_name [[lindex $stack 0] getName] -location [list $x [expr {$middle - $macro_height}]] -orientation R180
    place_macro -macro_name [[lindex $stack 1] getName] -location [list $x $middle] -orientation MY
  } else {
    place_macro -macro_name [[lindex $stack 0] getName] -location [list $x [expr {$middle - $macro_height / 2.0}]] -orientation MY
  }
  incr column
}
foreach inst $banks {
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  puts [format "floorplan: %s %s at %.3f %.3f to %.3f %.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# cut the rows round the memories, leaving none in the channels between columns, and add taps
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo \
  -row_min_width 10

source flow/common/save.tcl
