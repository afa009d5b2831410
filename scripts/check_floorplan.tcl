# Floorplan and scan check of a placed level

# targets of the specification, by level
set targets [dict create \
  coil_group [dict create chains 12 ring_chains 0 top_layer M6 supply_layer M6 \
    final_utilization 0.66 final_tolerance 0.01] \
  kspace_engine [dict create chains 8 ring_chains 1 top_layer M7 supply_layer M7]]
set slvt_limit 0.35
set channel_limit 10.0

set failures 0
set checks 0

proc report {verdict name figure} {
  global failures checks
  incr checks
  if {$verdict ne "PASS"} {
    set verdict FAIL
    incr failures
  }
  puts [format "%s %-22s %s" $verdict $name $figure]
}

proc finish {} {
  global failures checks
  puts "check_floorplan: $checks checks, $failures failed"
  exit [expr {$failures > 0 || $checks == 0}]
}

# stop with a failure on anything that cannot be read
proc unreadable {what} {
  report FAIL read $what
  finish
}

foreach name {CHECK_LEVEL CHECK_DEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    unreadable "$name is not set"
  }
}
set level $::env(CHECK_LEVEL)
set def $::env(CHECK_DEF)
puts "check_floorplan: $level, $def"

# read the flow's settings in an interpreter of their own
set config flow/$level/config.tcl
if {![file readable $config]} {
  unreadable "settings $config"
}
set settings [interp create]
$settings eval [list source $config]
proc setting {name} {
  global settings config
  if {![$settings eval [list info exists $name]]} {
    unreadable "$name is missing from $config"
  }
  return [$settings eval [list set $name]]
}

# targets of the level's design, which a second outline of the same design shares
set design [setting design]
if {![dict exists $targets $design]} {
  unreadable "no targets for level $level"
}
set target [dict get $targets $design]

# read the kit, the macros and the layout
set platform $::env(FLOW_HOME)/platforms/asap7
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach tag {L R SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach memory [setting memories] {
  lappend lefs $platform/lef/$memory.lef
}
set blocks {}
if {$design eq "kspace_engine"} {
  set blocks [setting blocks]
  foreach view $blocks {
    set views build/$view/views
    if {[info exists ::env(BLOCK_VIEWS)]} {
      set views $::env(BLOCK_VIEWS)
    }
    lappend lefs $views/$view.lef
  }
}
foreach file [concat $lefs [list $def]] {
  if {![file readable $file]} {
    unreadable "missing $file"
  }
}
foreach lef $lefs {
  read_lef $lef
}
if {[catch {read_def $def} message]} {
  unreadable "DEF: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  unreadable "no design in $def"
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

set die [$block getDieArea]
set die_xl [um [$die xMin]]
set die_yl [um [$die yMin]]
set die_xh [um [$die xMax]]
set die_yh [um [$die yMax]]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# sort the instances into macros, physical cells and logic cells
set macros {}
set cells {}
set physical_area 0.0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set name [$master getName]
  if {[$master isBlock]} {
    lappend macros $inst
    set box [$inst getBBox]
    set dx [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
    set dy [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
    if {$dx > 0 && $dy > 0} {
      set macro_area [expr {$macro_area + [um $dx] * [um $dy]}]
    }
  } elseif {[string match *FILLER* $name] || [string match *DECAP* $name]} {
    continue
  } elseif {[string match *TAPCELL* $name] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE}} {
    set physical_area [expr {$physical_area + $area}]
  } else {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
  }
}
if {![llength $cells]} {
  report FAIL cells "no logic cells in $def"
}

# routed or placed: layers of the signal wires in the DEF's NETS section
set routed_layers {}
set file [open $def]
set section {}
while {[gets $file line] >= 0} {
  if {[regexp {^(SPECIALNETS|NETS)\s} $line -> name]} {
    set section $name
  } elseif {[regexp {^END (SPECIALNETS|NETS)} $line]} {
    set section {}
  } elseif {$section eq "NETS" && [regexp {(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)} $line -> layer]} {
    if {$layer ni $routed_layers} {
      lappend routed_layers $layer
    }
  }
}
close $file
set routed [expr {[llength $routed_layers] > 0}]
set stage [expr {$routed ? "final" : "placed"}]
puts "check_floorplan: [llength $cells] cells, [llength $macros] macros, $stage layout"

# Utilization: cells, taps and the macros' part inside the core over the
# core, whose outline the rows give. At the top that is the spine.
set utilization [expr {($cell_area + $physical_area + $macro_area) / $core_area}]
if {$stage eq "final" && [dict exists $target final_utilization]} {
  set planned [dict get $target final_utilization]
  set tolerance [dict get $target final_tolerance]
} elseif {$stage eq "final"} {
  set planned [setting utilization]
  set tolerance [setting utilization_tolerance]
} else {
  set planned [setting placed_utilization]
  set tolerance [setting utilization_tolerance]
}
report [expr {abs($utilization - $planned) <= $tolerance ? "PASS" : "FAIL"}] utilization \
  [format "%.1f%% of a %.2f x %.2f um core on the %s layout, planned %.1f%% +- %.1f" \
    [expr {100 * $utilization}] [um [$core dx]] [um [$core dy]] $stage \
    [expr {100 * $planned}] [expr {100 * $tolerance}]]

# keep-outs: no logic cell within the halo of a macro
set halo [setting macro_halo]
set intruders 0
set closest 1e9
foreach macro $macros {
  set box [$macro getBBox]
  set xl [expr {[um [$box xMin]] - $halo}]
  set yl [expr {[um [$box yMin]] - $halo}]
  set xh [expr {[um [$box xMax]] + $halo}]
  set yh [expr {[um [$box yMax]] + $halo}]
  foreach inst $cells {
    set cell [$inst getBBox]
    set cxl [um [$cell xMin]]
    set cyl [um [$cell yMin]]
    set cxh [um [$cell xMax]]
    set cyh [um [$cell yMax]]
    if {$cxh > $xl + 1e-3 && $cxl < $xh - 1e-3 && $cyh > $yl + 1e-3 && $cyl < $yh - 1e-3} {
      incr intruders
    }
  }
}
report [expr {$halo > 0 && $intruders == 0 && [llength $macros] ? "PASS" : "FAIL"}] keep-outs \
  "[llength $macros] macros, halo $halo um, $intruders cells inside"

# pin side of a port: the die edge that it lies on
proc port_side {bterm} {
  global die_xl die_yl die_xh die_yh
  set box [$bterm getBBox]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
  set sides {}
  foreach {side distance} [list left [expr {$x - $die_xl}] right [expr {$die_xh - $x}] \
      bottom [expr {$y - $die_yl}] top [expr {$die_yh - $y}]] {
    if {$distance < 0.5} {
      lappend sides $side
    }
  }
  return [list [lindex $sides 0] $x $y]
}

proc signal_ports {} {
  global block
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend ports $bterm
    }
  }
  return $ports
}

# side of a macro's signal pins and their mean position, after its orientation
proc macro_pins {inst pattern} {
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} || ![string match $pattern [$mterm getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      continue
    }
    incr count
    set sum_x [expr {$sum_x + [um $x]}]
    set sum_y [expr {$sum_y + [um $y]}]
  }
  if {!$count} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc pin_edge {inst} {
  set box [$inst getBBox]
  lassign [macro_pins $inst *] x y
  set distances [list left [expr {$x - [um [$box xMin]]}] right [expr {[um [$box xMax]] - $x}] \
    bottom [expr {$y - [um [$box yMin]]}] top [expr {[um [$box yMax]] - $y}]]
  set best {}
  set least 1e9
  foreach {side distance} $distances {
    if {$distance < $least} {
      set least $distance
      set best $side
    }
  }
  return $best
}

if {$design eq "coil_group"} {
  # every port on the edge that faces the spine (east in the partition's own
  # frame), in the half nearest the die's centre line (the upper half)
  set wrong {}
  set ports [signal_ports]
  foreach bterm $ports {
    lassign [port_side $bterm] side x y
    if {$side ne "right" || $y < ($die_yl + $die_yh) / 2} {
      lappend wrong [$bterm getName]
    }
  }
  report [expr {[llength $ports] && ![llength $wrong] ? "PASS" : "FAIL"}] pin-sides \
    "[expr {[llength $ports] - [llength $wrong]}] of [llength $ports] ports on the upper half of the east edge [lrange $wrong 0 3]"

  # weight memories with their pin edge facing the core
  set centre_x [expr {($die_xl + $die_xh) / 2}]
  set centre_y [expr {($die_yl + $die_yh) / 2}]
  set wrong {}
  foreach macro $macros {
    set box [$macro getBBox]
    set mx [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
    set my [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
    set facing [dict get {left {-1 0} right {1 0} bottom {0 -1} top {0 1}} [pin_edge $macro]]
    if {[lindex $facing 0] * ($centre_x - $mx) + [lindex $facing 1] * ($centre_y - $my) <= 0} {
      lappend wrong "[$macro getName] [$macro getOrient]"
    }
  }
  report [expr {[llength $macros] && ![llength $wrong] ? "PASS" : "FAIL"}] macro-orientation \
    "[expr {[llength $macros] - [llength $wrong]}] of [llength $macros] memories face the core [lrange $wrong 0 1]"
} else {
  # partitions by name: quadrant and orientation
  set plan {u_group0 {R0 left bottom} u_group1 {MX left top} u_group2 {MY right bottom} u_group3 {R180 right top}}
  set partitions {}
  set coils {}
  foreach macro $macros {
    if {[[$macro getMaster] getName] in $blocks} {
      lappend partitions $macro
    } else {
      lappend coils $macro
    }
  }
  set centre_x [expr {($die_xl + $die_xh) / 2}]
  set centre_y [expr {($die_yl + $die_yh) / 2}]
  set wrong {}
  set spine_left $die_xl
  set spine_right $die_xh
  foreach macro $partitions {
    set name [$macro getName]
    set box [$macro getBBox]
    set mx [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
    set my [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
    set placed [list [$macro getOrient] [expr {$mx < $centre_x ? "left" : "right"}] \
      [expr {$my < $centre_y ? "bottom" : "top"}]]
    if {![dict exists $plan $name] || [dict get $plan $name] ne $placed} {
      lappend wrong "$name $placed"
    }
    # port cluster beside the spine at mid-height
    lassign [macro_pins $macro *] px py
    if {abs($px - $centre_x) > abs($mx - $centre_x) || abs($py - $centre_y) > abs($my - $centre_y)} {
      lappend wrong "$name ports away from the spine"
    }
    if {$mx < $centre_x} {
      set spine_left [expr {max($spine_left, [um [$box xMax]])}]
    } else {
      set spine_right [expr {min($spine_right, [um [$box xMin]])}]
    }
  }

  # coil memories: read data toward the centre band, pin edges in facing pairs
  set pairs 0
  foreach macro $coils {
    set name [$macro getName]
    set box [$macro getBBox]
    set my [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
    set row [expr {$my > $centre_y ? "north" : "south"}]
    set allowed [dict get {north {R0 MY} south {MX R180}} $row]
    lassign [macro_pins $macro rd_out*] rx ry
    lassign [macro_pins $macro wd_in*] wx wy
    if {[$macro getOrient] ni $allowed || abs($ry - $centre_y) >= abs($wy - $centre_y)} {
      lappend wrong "$name [$macro getOrient] in the $row row"
    }
    if {[pin_edge $macro] ne "right"} {
      continue
    }
    set partner {}
    foreach other $coils {
      set obox [$other getBBox]
      set gap [expr {[um [$obox xMin]] - [um [$box xMax]]}]
      if {[$obox yMin] == [$box yMin] && $gap > 0 && $gap < 2 * [setting memory_pair_channel]
          && [pin_edge $other] eq "left"} {
        set partner $gap
      }
    }
    if {$partner eq "" || $partner < [setting memory_pair_channel] - 1e-3} {
      lappend wrong "$name without a facing partner"
    } else {
      incr pairs
    }
  }
  if {$pairs != [llength $coils] / 2} {
    lappend wrong "$pairs facing pairs"
  }
  report [expr {[llength $partitions] == 4 && [llength $coils] == 16 && ![llength $wrong] ? "PASS" : "FAIL"}] \
    macro-orientation "[llength $partitions] partitions, [llength $coils] coil memories in $pairs facing pairs [lrange $wrong 0 2]"

  # channels between the partitions and between a partition and the spine
  set widest 0.0
  foreach macro $partitions {
    set box [$macro getBBox]
    foreach other $macros {
      if {$other eq $macro} {
        continue
      }
      set obox [$other getBBox]
      set dx [expr {max([um [$obox xMin]] - [um [$box xMax]], [um [$box xMin]] - [um [$obox xMax]])}]
      set dy [expr {max([um [$obox yMin]] - [um [$box yMax]], [um [$box yMin]] - [um [$obox yMax]])}]
      # neighbours that share an edge span across a channel
      if {$dx > 0 && $dy < 0 || $dy > 0 && $dx < 0} {
        set gap [expr {max($dx, $dy)}]
        if {$gap <= 3 * $channel_limit} {
          set widest [expr {max($widest, $gap)}]
        }
      }
    }
  }
  report [expr {$widest > 0 && $widest <= $channel_limit ? "PASS" : "FAIL"}] channels \
    [format "widest %.3f um, limit %.1f" $widest $channel_limit]

  # ingress south, egress and ring north, all within the spine
  set wrong {}
  set count 0
  foreach bterm [signal_ports] {
    set name [$bterm getName]
    lassign [port_side $bterm] side x y
    set want {}
    if {[string match s_axis_* $name]} {
      set want bottom
    } elseif {[string match m_axis_* $name] || [string match ring_* $name]} {
      set want top
    }
    if {$x < $spine_left || $x > $spine_right} {
      lappend wrong "$name outside the spine"
    } elseif {$want ne "" && $side ne $want} {
      lappend wrong "$name on the $side edge"
    }
    incr count
  }
  report [expr {$count && ![llength $wrong] ? "PASS" : "FAIL"}] pin-sides \
    "[expr {$count - [llength $wrong]}] of $count ports on their edge of the spine [lrange $wrong 0 3]"
}

# scan chains: follow each scan input through scan flops and buffers
proc is_buffer {master} {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    switch -- [$mterm getIoType] {
      INPUT { incr inputs }
      OUTPUT { incr outputs }
    }
  }
  return [expr {$inputs == 1 && $outputs == 1 && ![string match {[DS]*F*} [$master getName]]}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# the clock port that a flop's clock pin is reached from
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set from [$driver findITerm CLK]
    if {$from eq "NULL"} {
      set from [$driver findITerm A]
    }
    if {$from eq "NULL"} {
      return {}
    }
    set net [$from getNet]
  }
  return {}
}

# The next stop of a chain after a net: a scan flop's SI, a partition's scan
# input or a scan output port, searched through buffers and inverters, which
# repair may put on the chain. A long link can take a string of them (eight
# from the top's ring chain input to its first flop).
proc next_stop {net} {
  set stops {}
  set nets [list $net]
  set seen {}
  for {set depth 0} {$depth < 32 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      if {[$net getName] in $seen} {
        continue
      }
      lappend seen [$net getName]
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend stops [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
          continue
        }
        if {$pin eq "SI"} {
          lappend stops [list flop $inst]
        } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
          lappend stops [list port "[$inst getName]/$pin"]
        } elseif {[is_buffer [$inst getMaster]] && [output_net $inst] ne "NULL"} {
          lappend further [output_net $inst]
        }
      }
    }
    if {[llength $stops]} {
      break
    }
    set nets $further
  }
  return $stops
}

proc follow_chain {net} {
  set flops {}
  set end {}
  for {set step 0} {$step < 100000} {incr step} {
    set stops [next_stop $net]
    if {[llength $stops] != 1} {
      set end "[llength $stops] ways after [llength $flops] flops"
      break
    }
    lassign [lindex $stops 0] kind stop
    if {$kind eq "port"} {
      set end $stop
      break
    }
    lappend flops $stop
    set net [output_net $stop]
    if {$net eq "NULL"} {
      set end "an open output after [llength $flops] flops"
      break
    }
  }
  return [list $flops $end]
}

set chains {}
set wrong {}
set ring_chains 0
for {set index 0} {$index < [dict get $target chains]} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend wrong "scan_in\[$index\] missing"
    continue
  }
  lassign [follow_chain [$port getNet]] flops end
  set roots {}
  foreach flop $flops {
    set root [clock_root $flop]
    if {$root ni $roots} {
      lappend roots $root
    }
  }
  if {$end ne "scan_out\[$index\]" || [llength $roots] != 1} {
    lappend wrong "chain $index ends at '$end' on clocks '$roots'"
    continue
  }
  if {$roots eq "ring_clk"} {
    incr ring_chains
  } else {
    lappend chains [llength $flops]
  }
  puts "check_floorplan: chain $index, [llength $flops] flops on $roots"
}
if {$design eq "kspace_engine"} {
  # chain 8 + 12p + k of the top runs through chain k of u_group<p>
  for {set index 8} {$index < 56} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    set expected [format "u_group%d/scan_in\[%d\]" [expr {($index - 8) / 12}] [expr {($index - 8) % 12}]]
    if {$port eq "NULL" || [lindex [follow_chain [$port getNet]] 1] ne $expected} {
      lappend wrong "scan_in\[$index\] does not reach $expected"
    }
  }
}
set balance 0
if {[llength $chains]} {
  set chains [lsort -integer $chains]
  set balance [expr {[lindex $chains end] - [lindex $chains 0]}]
}
set expected_clk [expr {[dict get $target chains] - [dict get $target ring_chains]}]
report [expr {[llength $chains] == $expected_clk && $ring_chains == [dict get $target ring_chains]
    && $balance <= 1 && ![llength $wrong] ? "PASS" : "FAIL"}] scan-chains \
  "[llength $chains] on clk, $ring_chains on ring_clk, lengths [lindex $chains 0] to [lindex $chains end] [lrange $wrong 0 2]"

# routing layers: the settings and the layout keep to the top layer
set top_layer [dict get $target top_layer]
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set signal_top [lindex [split [setting signal_layers] -] 1]
set highest 0
foreach bterm [signal_ports] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set highest [expr {max($highest, [[$box getTechLayer] getRoutingLevel])}]
    }
  }
}
foreach name $routed_layers {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL"} {
    unreadable "unknown layer $name in $def"
  }
  set highest [expr {max($highest, [$layer getRoutingLevel])}]
}
report [expr {$signal_top eq $top_layer && $highest <= $top_level ? "PASS" : "FAIL"}] routing-layers \
  "settings up to $signal_top, layout up to M$highest, target $top_layer"

set supply_layer [dict get $target supply_layer]
set supply_top 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set supply_top [expr {max($supply_top, [[$box getTechLayer] getRoutingLevel])}]
      }
    }
  }
}
set supply_level [[[ord::get_db_tech] findLayer $supply_layer] getRoutingLevel]
report [expr {[setting supply_pin_layer] eq $supply_layer && $supply_top == $supply_level ? "PASS" : "FAIL"}] \
  supply-pins "settings [setting supply_pin_layer], layout up to M$supply_top, target $supply_layer"

# threshold mix
set slvt 0
foreach inst $cells {
  if {[string match *_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
set share [expr {[llength $cells] ? double($slvt) / [llength $cells] : 1.0}]
report [expr {$share <= $slvt_limit ? "PASS" : "FAIL"}] slvt \
  [format "%.1f%% of %d cells, limit %.0f%%" [expr {100 * $share}] [llength $cells] [expr {100 * $slvt_limit}]]

finish
