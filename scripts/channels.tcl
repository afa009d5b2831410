# Channels of the top level

set tolerance 0.005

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
  puts "channels: $checks checks, $failures failed"
  exit [expr {$failures > 0 || $checks == 0}]
}

# stop with a failure on anything that cannot be read
proc unreadable {what} {
  report FAIL read $what
  finish
}

foreach name {CHANNELS_LEVEL CHANNELS_DB CHANNELS_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    unreadable "$name is not set"
  }
}
set database $::env(CHANNELS_DB)
set out $::env(CHANNELS_DIR)
set level $::env(CHANNELS_LEVEL)
puts "channels: $level, $database"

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

# read the routed database
if {![file readable $database]} {
  unreadable "missing $database"
}
if {[catch {read_db $database} message]} {
  unreadable "database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  unreadable "no design in $database"
}
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}
proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set die [box_um [$block getDieArea]]
lassign $die die_xl die_yl die_xh die_yh

# class bounds from the level's settings
set channel_limit [setting channel_limit]
set utilization_floor [expr {[setting utilization] - [setting utilization_tolerance]}]
set signal_layers [setting signal_layers]
set routing_adjustment [setting routing_adjustment]

# sort the instances into partitions, coil memories and standard cells
set partitions {}
set memories {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell [$master getName]
  if {$cell in [setting blocks]} {
    lappend partitions $inst
  } elseif {$cell in [setting memories]} {
    lappend memories $inst
  } elseif {![$master isBlock]} {
    set box [$inst getBBox]
    lappend cells [list [$inst getName] $cell \
      [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] \
      [expr {[um [$master getWidth]] * [um [$master getHeight]]}]]
  }
}
if {[llength $partitions] != 4 || [llength $memories] != 16} {
  unreadable "found [llength $partitions] partitions and [llength $memories] coil memories, expected 4 and 16"
}

# Name each macro's pin edge from its signal pins: a memory has all its pins
# on one long edge, a partition all its ports on the edge facing the spine.
proc signal_iterms {inst} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend iterms $iterm
    }
  }
  return $iterms
}
proc pin_edge {inst} {
  lassign [box_um [$inst getBBox]] xl yl xh yh
  set sides {}
  foreach iterm [signal_iterms $inst] {
    lassign [box_um [$iterm getBBox]] pxl pyl pxh pyh
    set side [expr {abs($pxl - $xl) < 0.1 ? "west" : abs($pxh - $xh) < 0.1 ? "east" \
      : abs($pyl - $yl) < 0.1 ? "south" : abs($pyh - $yh) < 0.1 ? "north" : "inside"}]
    dict incr sides $side
  }
  set edge {}
  set most 0
  dict for {side count} $sides {
    if {$count > $most} {
      set edge $side
      set most $count
    }
  }
  return $edge
}

# Each object is a name, a kind, a box in um and its pin edge. The die
# edges are boxes of no width.
set top_objects [list \
  [list "die west edge" edge [list $die_xl $die_yl $die_xl $die_yh] {}] \
  [list "die east edge" edge [list $die_xh $die_yl $die_xh $die_yh] {}] \
  [list "die south edge" edge [list $die_xl $die_yl $die_xh $die_yl] {}] \
  [list "die north edge" edge [list $die_xl $die_yh $die_xh $die_yh] {}]]
foreach inst $partitions {
  lappend top_objects [list [$inst getName] partition [box_um [$inst getBBox]] [pin_edge $inst]]
}
set spine_xl 1e9
set spine_xh -1e9
set spine_objects {}
foreach inst $memories {
  set box [box_um [$inst getBBox]]
  set spine_xl [expr {min($spine_xl, [lindex $box 0])}]
  set spine_xh [expr {max($spine_xh, [lindex $box 2])}]
  lappend spine_objects [list [$inst getName] memory $box [pin_edge $inst]]
}
set spine [list $spine_xl $die_yl $spine_xh $die_yh]
lappend top_objects [list spine spine $spine {}]
lappend spine_objects [list "spine south edge" edge [list $spine_xl $die_yl $spine_xh $die_yl] {}]
lappend spine_objects [list "spine north edge" edge [list $spine_xl $die_yh $spine_xh $die_yh] {}]

# does any object reach into the open box
proc blocked {box objects} {
  global tolerance
  lassign $box xl yl xh yh
  foreach object $objects {
    lassign [lindex $object 2] oxl oyl oxh oyh
    if {$oxl < $xh - $tolerance && $oxh > $xl + $tolerance && $oyl < $yh - $tolerance && $oyh > $yl + $tolerance} {
      return 1
    }
  }
  return 0
}

# Find every gap between two objects that face each other across free
# space: the second object lies east (axis x) or north (axis y) of the first.
proc facing_gaps {objects} {
  global tolerance
  set gaps {}
  foreach first $objects {
    lassign [lindex $first 2] axl ayl axh ayh
    foreach second $objects {
      if {$first eq $second} {
        continue
      }
      lassign [lindex $second 2] bxl byl bxh byh
      set box {}
      if {$bxl >= $axh + $tolerance} {
        set low [expr {max($ayl, $byl)}]
        set high [expr {min($ayh, $byh)}]
        if {$high - $low > $tolerance} {
          set box [list $axh $low $bxl $high]
          set axis x
        }
      } elseif {$byl >= $ayh + $tolerance} {
        set low [expr {max($axl, $bxl)}]
        set high [expr {min($axh, $bxh)}]
        if {$high - $low > $tolerance} {
          set box [list $low $ayh $high $byl]
          set axis y
        }
      }
      if {[llength $box] && ![blocked $box $objects]} {
        lappend gaps [list $axis $first $second $box]
      }
    }
  }
  return $gaps
}

# Name each gap by what bounds it. A channel between facing coil memories
# is a pin channel only when the pin edges of both memories face it.
set regions {}
foreach gap [facing_gaps $top_objects] {
  lassign $gap axis first second box
  set kinds [lsort [list [lindex $first 1] [lindex $second 1]]]
  if {"edge" in $kinds} {
    set kind "die edge strip"
    set class outline
  } elseif {$kinds eq {partition partition}} {
    set kind "between partitions"
    set class plain
  } else {
    set kind "partition to spine"
    set class plain
  }
  lappend regions [list $kind $class $axis [lindex $first 0] [lindex $second 0] $box]
}
set rows_between {}
foreach gap [facing_gaps $spine_objects] {
  lassign $gap axis first second box
  set kinds [lsort [list [lindex $first 1] [lindex $second 1]]]
  if {$axis eq "x"} {
    set facing [expr {[lindex $first 3] eq "east" && [lindex $second 3] eq "west"}]
    set kind [expr {$facing ? "coil memory pair" : "between coil memories"}]
    set class [expr {$facing ? "pin" : "plain"}]
    lappend regions [list $kind $class $axis [lindex $first 0] [lindex $second 0] $box]
    continue
  }

  # merge the gaps across the spine at one height into one band
  set kind [expr {"edge" in $kinds ? "spine edge strip" : "centre band"}]
  lassign $box xl yl xh yh
  set key [list $kind $yl $yh]
  if {[dict exists $rows_between $key]} {
    lassign [dict get $rows_between $key] sides bxl bxh
    set xl [expr {min($xl, $bxl)}]
    set xh [expr {max($xh, $bxh)}]
  }
  set sides [expr {"edge" in $kinds ? [lindex [lsearch -inline -index 1 [list $first $second] edge] 0] \
    : "south and north coil memory rows"}]
  dict set rows_between $key [list $sides $xl $xh]
}
dict for {key value} $rows_between {
  lassign $key kind yl yh
  lassign $value sides xl xh
  lappend regions [list $kind placement y $sides {} [list $xl $yl $xh $yh]]
}
if {![llength $regions]} {
  unreadable "no gap between the macros"
}

# sort the regions west to east, then south to north
set regions [lsort -command {apply {{a b} {
  lassign [lindex $a 5] axl ayl
  lassign [lindex $b 5] bxl byl
  expr {$axl != $bxl ? ($axl < $bxl ? -1 : 1) : ($ayl < $byl ? -1 : $ayl > $byl)}
}}} $regions]
set count [llength $regions]
puts "channels: $count gaps between the partitions, the spine, the coil memories and the die edges"

# which region holds a point
proc region_of {x y} {
  global regions tolerance
  set index 0
  foreach region $regions {
    lassign [lindex $region 5] xl yl xh yh
    if {$x > $xl - $tolerance && $x < $xh + $tolerance && $y > $yl - $tolerance && $y < $yh + $tolerance} {
      return $index
    }
    incr index
  }
  return -1
}

# rows in each region, by length
set rows {}
set row_area {}
foreach row [$block getRows] {
  lassign [box_um [$row getBBox]] xl yl xh yh
  set index [region_of [expr {($xl + $xh) / 2}] [expr {($yl + $yh) / 2}]]
  if {$index >= 0} {
    dict incr rows [list $index [format %.3f [expr {$xh - $xl}]]]
    set area [expr {($xh - $xl) * ($yh - $yl)}]
    dict set row_area $index [expr {[dict exists $row_area $index] ? [dict get $row_area $index] + $area : $area}]
  }
}

# Count the cells in each region by class, from their names and masters as
# the flow and the repair steps give them.
set classes {
  endcap {^PHY_EDGE_ROW_}          {^TAPCELL}
  tap    {^TAP_TAPCELL_ROW_}       {^TAPCELL}
  fill   {^FILLER_}                {^(FILLER|DECAP)}
  spare  {^spare_}                 {.}
  clock  {^(clkbuf_|.*_clock_buffer$|.*_clock_delay\d+$)} {.}
  clock  {.}                       {^ICG}
  buffer {.}                       {^(BUF|INV|CKINV|HB)}
  logic  {.}                       {.}
}
set class_names {endcap tap fill spare clock buffer logic}
for {set index 0} {$index < $count} {incr index} {
  foreach class $class_names {
    dict set tally [list $index $class] 0
  }
}
set cell_area {}
foreach cell $cells {
  lassign $cell name master x y area
  set index [region_of $x $y]
  if {$index < 0} {
    continue
  }
  foreach {class names masters} $classes {
    if {[regexp -- $names $name] && [regexp -- $masters $master]} {
      dict incr tally [list $index $class]
      if {$class ne "fill"} {
        dict set cell_area $index [expr {[dict exists $cell_area $index] ? [dict get $cell_area $index] + $area : $area}]
      }
      break
    }
  }
}

# Memories and cells without fill in the spine, against the spine's area: the
# spine may grow across its height or width until they fill it at the floor of
# the level's utilization.
set occupied 0.0
foreach inst $memories {
  set master [$inst getMaster]
  set occupied [expr {$occupied + [um [$master getWidth]] * [um [$master getHeight]]}]
}
foreach cell $cells {
  lassign $cell name master x y area
  if {$x > $spine_xl && $x < $spine_xh && ![regexp {^(FILLER|DECAP)} $master]} {
    set occupied [expr {$occupied + $area}]
  }
}
set spine_width [expr {$spine_xh - $spine_xl}]
set spine_height [expr {$die_yh - $die_yl}]
set spine_filled [expr {$occupied / ($spine_width * $spine_height)}]
set spine_room_x [expr {$occupied / ($utilization_floor * $spine_height) - $spine_width}]
set spine_room_y [expr {$occupied / ($utilization_floor * $spine_width) - $spine_height}]
puts [format "channels: spine %.3f x %.3f um holds %.0f um2 of memories and cells, %.1f%%; at %.0f%% it could be %.3f um wider or %.3f um higher" \
  $spine_width $spine_height $occupied [expr {100 * $spine_filled}] [expr {100 * $utilization_floor}] $spine_room_x $spine_room_y]

# A memory pair's share of the spine's width at the utilization floor: what
# the memories and the other gaps of its row leave, shared by the row's pairs.
proc pair_share {low high} {
  global memories regions occupied utilization_floor spine_height spine_xl spine_xh tolerance
  set taken 0.0
  foreach inst $memories {
    lassign [box_um [$inst getBBox]] xl yl xh yh
    if {$yl < $high && $yh > $low} {
      set taken [expr {$taken + $xh - $xl}]
    }
  }
  set pairs 0
  foreach region $regions {
    lassign $region kind class axis first second box
    lassign $box xl yl xh yh
    if {$axis ne "x" || $yl >= $high || $yh <= $low || $xl < $spine_xl - $tolerance || $xh > $spine_xh + $tolerance} continue
    if {$kind eq "coil memory pair"} {
      incr pairs
    } else {
      set taken [expr {$taken + $xh - $xl}]
    }
  }
  return [expr {($occupied / ($utilization_floor * $spine_height) - $taken) / max($pairs, 1)}]
}

# share of each signal layer's tracks that global routing may use
proc layer_number {name} {
  return [string range $name 1 end]
}
proc usable_share {name} {
  global routing_adjustment signal_layers
  lassign [split $signal_layers -] low high
  if {[layer_number $name] < [layer_number $low] || [layer_number $name] > [layer_number $high]} {
    return 0.0
  }
  foreach {range adjustment} $routing_adjustment {
    lassign [split $range -] first last
    if {[layer_number $name] >= [layer_number $first] && [layer_number $name] <= [layer_number $last]} {
      return [expr {1.0 - $adjustment}]
    }
  }
  return 1.0
}

# tracks of each routing layer, as coordinates in database units
set tech [[ord::get_db] getTech]
set routing_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 1 && [$layer getRoutingLevel] <= 7} {
    lappend routing_layers [$layer getName]
    dict set direction [$layer getName] [$layer getDirection]
    dict set pitch [$layer getName] [um [$layer getPitch]]
    dict set wire_width [$layer getName] [um [$layer getWidth]]
  }
}
foreach grid [$block getTrackGrids] {
  set name [[$grid getTechLayer] getName]
  if {$name ni $routing_layers} {
    continue
  }
  set coordinates {}
  set axis [expr {[dict get $direction $name] eq "VERTICAL" ? "X" : "Y"}]
  foreach coordinate [$grid getGrid$axis] {
    lappend coordinates [um $coordinate]
  }
  dict set tracks $name [lsort -real -unique $coordinates]
}
foreach name $routing_layers {
  if {![dict exists $tracks $name]} {
    unreadable "no tracks on $name"
  }
}

# tracks of a layer between two coordinates
proc tracks_within {name low high} {
  global tracks
  set found {}
  foreach coordinate [dict get $tracks $name] {
    if {$coordinate > $high} {
      break
    }
    if {$coordinate >= $low} {
      lappend found $coordinate
    }
  }
  return $found
}

# the part of a box inside another, or nothing
proc clip {box region} {
  lassign $box xl yl xh yh
  lassign $region rxl ryl rxh ryh
  set cxl [expr {max($xl, $rxl)}]
  set cyl [expr {max($yl, $ryl)}]
  set cxh [expr {min($xh, $rxh)}]
  set cyh [expr {min($yh, $ryh)}]
  if {$cxh < $cxl || $cyh < $cyl || ($cxh == $cxl && $cyh == $cyl)} {
    return {}
  }
  return [list $cxl $cyl $cxh $cyh]
}

# Supply straps that run along each layer's tracks in a region take those
# tracks out. Rails across the tracks, such as the M1 rails, only cut them.
set supply {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        continue
      }
      set name [[$sbox getTechLayer] getName]
      if {$name ni $routing_layers} {
        continue
      }
      set box [box_um $sbox]
      lassign $box xl yl xh yh
      if {($xh - $xl > $yh - $yl) != ([dict get $direction $name] eq "HORIZONTAL")} {
        continue
      }
      for {set index 0} {$index < $count} {incr index} {
        if {[llength [clip $box [lindex $regions $index 5]]]} {
          dict lappend supply [list $index $name] $box
        }
      }
    }
  }
}

# Walk every signal wire once: its length, nets and tracks in each region,
# by layer. A wire on a layer that runs along the region takes a track
# across its width; one that runs across it takes a track along its length.
puts "channels: measuring the wires in each gap"
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
set routed_nets 0
set wire_data {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed_nets
  set net_name [$net getName]
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set name [[$shape getTechLayer] getName]
    set box [box_um [$shape getBox]]
    for {set index 0} {$index < $count} {incr index} {
      set inside [clip $box [lindex $regions $index 5]]
      if {![llength $inside]} {
        continue
      }
      lassign $inside xl yl xh yh
      set vertical [expr {[dict get $direction $name] eq "VERTICAL"}]
      set length [expr {$vertical ? $yh - $yl : $xh - $xl}]
      set centre [expr {$vertical ? ($xl + $xh) / 2 : ($yl + $yh) / 2}]
      dict lappend wire_data [list $index $name] [list $net_name $length $centre \
        [expr {$vertical ? $yl : $xl}] [expr {$vertical ? $yh : $xh}]]
    }
  }
}
if {$routed_nets == 0} {
  unreadable "no routed signal net in $database"
}

# most segments that one cut across the region meets
proc peak_at_cut {segments} {
  set events {}
  foreach segment $segments {
    lassign $segment net length centre low high
    lappend events [list $low 1] [list $high -1]
  }
  set events [lsort -real -index 0 [lsort -integer -index 1 $events]]
  set open 0
  set peak 0
  foreach event $events {
    incr open [lindex $event 1]
    set peak [expr {max($peak, $open)}]
  }
  return $peak
}

# tracks that a supply strap takes, with a wire's spacing on each side
proc supply_tracks {name coordinates straps vertical} {
  global pitch wire_width
  set margin [expr {[dict get $pitch $name] - [dict get $wire_width $name] / 2}]
  set taken 0
  foreach coordinate $coordinates {
    foreach strap $straps {
      lassign $strap xl yl xh yh
      set low [expr {$vertical ? $xl : $yl}]
      set high [expr {$vertical ? $xh : $yh}]
      if {$coordinate > $low - $margin && $coordinate < $high + $margin} {
        incr taken
        break
      }
    }
  }
  return $taken
}

# Signal pins of the macros that face each region: the pin touches the
# region's edge and lies within its span.
set macros [concat $partitions $memories]
proc facing_pins {region} {
  global macros tolerance
  lassign $region rxl ryl rxh ryh
  set facing {}
  foreach inst $macros {
    set layers {}
    set number 0
    set nets {}
    foreach iterm [signal_iterms $inst] {
      lassign [box_um [$iterm getBBox]] pxl pyl pxh pyh
      set touches [expr {(abs($pxh - $rxl) < $tolerance || abs($pxl - $rxh) < $tolerance) \
          && $pyl > $ryl - $tolerance && $pyh < $ryh + $tolerance \
        || (abs($pyh - $ryl) < $tolerance || abs($pyl - $ryh) < $tolerance) \
          && $pxl > $rxl - $tolerance && $pxh < $rxh + $tolerance}]
      if {!$touches} {
        continue
      }
      incr number
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
          set layer [$geometry getTechLayer]
          if {$layer ne "NULL" && [$layer getName] ni $layers} {
            lappend layers [$layer getName]
          }
        }
      }
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend nets $net
      }
    }
    if {$number} {
      lappend facing [list [$inst getName] $number [join [lsort $layers] /] $nets]
    }
  }
  return $facing
}

# Sides by which the wires of the given nets leave a region, by layer: each
# net counts once for each side and layer. Over the macros that bound the
# region a wire leaves only on a layer that they leave free, since on their
# blocked layers it can only be a pin stub. A net that does not leave ends
# on a cell inside the region.
proc exits {region axis nets blocked_layers} {
  global tolerance
  lassign $region rxl ryl rxh ryh
  set shape [odb::dbShape]
  set walker [odb::dbWireShapeItr]
  set found {}
  set leaving 0
  set ending 0
  set neither 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      incr neither
      continue
    }
    set leaves 0
    $walker begin $wire
    while {[$walker next $shape]} {
      if {[$shape isVia]} {
        continue
      }
      set box [box_um [$shape getBox]]
      if {![llength [clip $box $region]]} {
        continue
      }
      lassign $box xl yl xh yh
      set name [[$shape getTechLayer] getName]
      set free [expr {$name ni $blocked_layers}]
      foreach {side out} [list west [expr {$xl < $rxl - $tolerance && ($axis eq "y" || $free)}] \
          east [expr {$xh > $rxh + $tolerance && ($axis eq "y" || $free)}] \
          south [expr {$yl < $ryl - $tolerance && ($axis eq "x" || $free)}] \
          north [expr {$yh > $ryh + $tolerance && ($axis eq "x" || $free)}]] {
        if {$out} {
          dict set found $side $name [$net getName] 1
          set leaves 1
        }
      }
    }
    if {$leaves} {
      incr leaving
      continue
    }
    set inside 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      lassign [box_um [$inst getBBox]] xl yl xh yh
      if {($xl + $xh) / 2 > $rxl && ($xl + $xh) / 2 < $rxh && ($yl + $yh) / 2 > $ryl && ($yl + $yh) / 2 < $ryh} {
        set inside 1
      }
    }
    incr [expr {$inside ? "ending" : "neither"}]
  }
  set counts {}
  foreach side {west east south north} {
    if {[dict exists $found $side]} {
      dict for {name nets} [dict get $found $side] {
        dict set counts $side $name [dict size $nets]
      }
    }
  }
  return [list $counts $leaving $ending $neither]
}

# Report each region and judge it.
file mkdir $out
set text {}
lappend text "Channels of $level from $database, written by scripts/channels.tcl"
lappend text [format "Die %.3f x %.3f um, spine %.3f to %.3f um, %d routed signal nets." \
  [expr {$die_xh - $die_xl}] [expr {$die_yh - $die_yl}] $spine_xl $spine_xh $routed_nets]
lappend text ""
set summary {}
lappend summary [format "%-3s %-22s %-9s %8s %8s %8s %5s %6s %6s %6s %6s %6s %s" \
  # kind class width bound length rows cells logic filled nets pins between]
set widest_plain 0.0
set plain_count 0
for {set index 0} {$index < $count} {incr index} {
  lassign [lindex $regions $index] kind class axis first second box
  lassign $box xl yl xh yh
  set width [expr {$axis eq "x" ? $xh - $xl : $yh - $yl}]
  set length [expr {$axis eq "x" ? $yh - $yl : $xh - $xl}]
  set between [expr {$second eq "" ? $first : "$first | $second"}]
  set row_count 0
  set row_text {}
  dict for {key number} $rows {
    lassign $key row_index row_length
    if {$row_index == $index} {
      incr row_count $number
      lappend row_text "$number of $row_length um"
    }
  }
  set cell_count 0
  set cell_text {}
  foreach class_name $class_names {
    set number [dict get $tally [list $index $class_name]]
    if {$class_name ne "fill"} {
      incr cell_count $number
    }
    lappend cell_text "$class_name $number"
  }
  set logic 0
  foreach class_name {spare clock buffer logic} {
    incr logic [dict get $tally [list $index $class_name]]
  }
  set rows_area [expr {[dict exists $row_area $index] ? [dict get $row_area $index] : 0.0}]
  set cells_area [expr {[dict exists $cell_area $index] ? [dict get $cell_area $index] : 0.0}]
  set filled [expr {$rows_area > 0 ? [format "%.1f%%" [expr {100.0 * $cells_area / $rows_area}]] : "-"}]
  set facing [facing_pins $box]
  set pin_count 0
  foreach entry $facing {
    incr pin_count [lindex $entry 1]
  }

  # routing in the region, by layer
  set layer_lines {}
  set nets_in {}
  set usable_tracks 0.0
  set along_peak 0
  foreach name $routing_layers {
    set vertical [expr {[dict get $direction $name] eq "VERTICAL"}]
    set along [expr {($axis eq "x") == $vertical}]
    set coordinates [expr {$vertical ? [tracks_within $name $xl $xh] : [tracks_within $name $yl $yh]}]
    set straps [expr {[dict exists $supply [list $index $name]] ? [dict get $supply [list $index $name]] : {}}]
    set taken [supply_tracks $name $coordinates $straps $vertical]
    set segments [expr {[dict exists $wire_data [list $index $name]] ? [dict get $wire_data [list $index $name]] : {}}]
    set wire_length 0.0
    set used {}
    set layer_nets {}
    foreach segment $segments {
      lassign $segment net segment_length centre
      set wire_length [expr {$wire_length + $segment_length}]
      dict set used [format %.3f $centre] 1
      dict set layer_nets $net 1
      dict set nets_in $net 1
    }
    set peak [expr {$along ? [peak_at_cut $segments] : [dict size $used]}]
    set free [expr {[llength $coordinates] - $taken}]
    set span [expr {$along ? $length : $width}]
    set share [expr {$free > 0 && $span > 0 ? 100.0 * $wire_length / ($free * $span) : 0.0}]
    lappend layer_lines [format "  %-4s %-6s %7d %7d %7d %7d %7d %10.1f %6.1f%%" $name \
      [expr {$along ? "along" : "across"}] [llength $coordinates] $taken [dict size $used] $peak \
      [dict size $layer_nets] $wire_length $share]
    if {$along} {
      set usable_tracks [expr {$usable_tracks + $free * [usable_share $name]}]
      incr along_peak $peak
    }
  }
  set density [expr {$width > 0 ? $usable_tracks / $width : 0.0}]

  # Class and bound from the demand. A gap with rows that hold logic is a
  # placement region, bounded by the cells that the spine must hold. A gap
  # between two memory pin edges without rows is a pin channel, bounded by its
  # pins' nets. Any other gap between blocks is a plain channel, bounded by the
  # specification's limit, and its own wires must fit it.
  set pair [expr {$class eq "pin" && [llength $facing] == 2}]
  set pin_nets {}
  foreach entry $facing {
    lappend pin_nets {*}[lindex $entry 3]
  }
  set pin_nets [llength [lsort -unique $pin_nets]]
  set pins_need [expr {$density > 0 ? $pin_nets / $density : 1e9}]
  set tracks_need [expr {$density > 0 ? $along_peak / $density : 1e9}]
  if {$row_count > 0 && $logic > 0} {
    set class placement
  } elseif {$class ne "outline"} {
    set class [expr {$pair ? "pin" : "plain"}]
  }
  set verdict PASS
  switch -- $class {
    plain {
      incr plain_count
      set widest_plain [expr {max($widest_plain, $width)}]
      set bound $channel_limit
      set against [format "plain, bound %.3f um by the specification, its %d wires at the busiest cut need %.3f um" \
        $bound $along_peak $tracks_need]
      if {$width > $bound + $tolerance || $tracks_need > $width + $tolerance} {
        set verdict FAIL
      }
    }
    pin {
      set bound [expr {max($channel_limit, $pins_need)}]
      set against [format "pin channel, bound %.3f um by the %d nets of its %d pins, which need %.3f um" \
        $bound $pin_nets $pin_count $pins_need]
      if {$width > $bound + $tolerance} {
        set verdict FAIL
      }
    }
    placement {
      set bound [expr {$width + ($axis eq "x" ? $spine_room_x : $spine_room_y)}]
      if {$pair} {
        set bound [pair_share $yl $yh]
      }
      set against [format "placement region, %s filled, bound %.3f um by the spine's cells at %.0f%%" \
        $filled $bound [expr {100 * $utilization_floor}]]
      if {$width > $bound + $tolerance} {
        set verdict FAIL
      }
      if {$pair} {
        append against [format ", pins need %.3f um for %d nets" $pins_need $pin_nets]
        if {$pins_need > $width + $tolerance} {
          set verdict FAIL
        }
      }
    }
    outline {
      set bound 0.0
      set against "strip at the die edge without rows, not between blocks"
    }
  }
  report $verdict "channel [expr {$index + 1}]" [format "%s %.3f um, %s (%s)" $kind $width $against $between]

  set bound_text [format %.3f $bound]
  if {$class eq "outline"} {
    set bound_text -
  }
  lappend summary [format "%-3d %-22s %-9s %8.3f %8s %8.3f %5d %6d %6d %6s %6d %6d %s" [expr {$index + 1}] $kind $class \
    $width $bound_text $length $row_count $cell_count $logic $filled \
    [dict size $nets_in] $pin_count $between]

  lappend text [format "Channel %d: %s, %s, %s" [expr {$index + 1}] $kind $against $verdict]
  lappend text [format "  between %s" $between]
  lappend text [format "  box %.3f %.3f %.3f %.3f um, width %.3f um, length %.3f um, runs %s" \
    $xl $yl $xh $yh $width $length [expr {$axis eq "x" ? "north-south" : "east-west"}]]
  lappend text "  rows: [expr {$row_count ? [join $row_text {, }] : {none}}]"
  lappend text [format "  row area %.1f um2, cells without fill %.1f um2 (%s)" $rows_area $cells_area $filled]
  lappend text "  cells: [join $cell_text {, }]"
  if {[llength $facing]} {
    foreach entry $facing {
      lassign $entry name number layers
      lappend text "  pins facing: $name $number signal pins on $layers"
    }
  } else {
    lappend text "  pins facing: none"
  }
  lappend text [format "  %-4s %-6s %7s %7s %7s %7s %7s %10s %7s" layer runs tracks supply used peak nets "wire um" share]
  lappend text {*}$layer_lines

  # where the nets of a memory pair's channel leave it
  if {$pair} {
    set nets {}
    foreach entry $facing {
      lappend nets {*}[lindex $entry 3]
    }
    set nets [lsort -unique $nets]
    set blocked_layers {}
    foreach obstruction [[[$block findInst [lindex $facing 0 0]] getMaster] getObstructions] {
      set layer [$obstruction getTechLayer]
      if {$layer ne "NULL" && [$layer getName] ni $blocked_layers} {
        lappend blocked_layers [$layer getName]
      }
    }
    lappend text "  the memories block [join [lsort $blocked_layers] /]"
    lassign [exits $box $axis $nets $blocked_layers] counts leaving ending neither
    lappend text [format "  %d memory nets: %d leave the channel, %d end on cells inside it, %d neither" \
      [llength $nets] $leaving $ending $neither]
    lappend text "  nets leaving by side and layer:"
    dict for {side layers} $counts {
      set parts {}
      dict for {name number} $layers {
        lappend parts "$name $number"
      }
      lappend text "    $side: [join $parts {, }]"
    }
    if {$neither} {
      set verdict FAIL
      report FAIL "channel [expr {$index + 1}] nets" "$neither memory nets neither leave the channel nor end inside it"
    }
  }
  lappend text ""
}

# every plain channel within the limit, and at least one found
report [expr {$plain_count > 0 && $widest_plain <= $channel_limit + $tolerance ? "PASS" : "FAIL"}] plain-channels \
  [format "%d plain channels, widest %.3f um, limit %.1f" $plain_count $widest_plain $channel_limit]

set file [open $out/channels.txt w]
puts $file [join $summary \n]
puts $file ""
puts $file "Classes: a placement region holds rows with logic, and its bound is its width plus what the spine"
puts $file "may grow before its memories and cells fill it at the floor of the level's utilization; for the"
puts $file "channel of a memory pair, an equal share of the spine's width at that floor among its row's pairs. A pin"
puts $file "channel lies between two memory pin edges without rows, and its bound is the width whose usable"
puts $file "tracks along it carry every net of its pins, or the plain limit where that is wider. A plain"
puts $file "channel carries wires only, and its bound is the specification's limit. Usable tracks are the"
puts $file "free tracks of the signal layers along the gap less the share that global routing holds back."
puts $file "Columns: width, bound and length in um, rows and cells (fill left out) inside the box, logic = logic,"
puts $file "buffers, clock cells and spares, filled = cell area without fill over row area, nets with"
puts $file "wire inside, signal pins of the macros facing it."
puts $file "Per layer: tracks across the box on a layer that runs along it (or along it on one that"
puts $file "runs across), tracks that supply straps take, tracks with signal wire, the most wires"
puts $file "that one cut across the box meets (along) or the tracks used (across), nets, wire length"
puts $file "in the box and its share of the free tracks' length."
puts $file ""
puts $file [join $text \n]
close $file
puts [join $summary \n]
puts "channels: written to $out/channels.txt"
finish
