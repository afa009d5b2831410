# Spare cell check of a final layout

# targets of the specification, by level
set targets [dict create \
  coil_group [dict create chains 12 clocks {clk}] \
  kspace_engine [dict create chains 8 clocks {clk ring_clk}]]
set share_limit 0.02
set distance_limit 25.0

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
  puts "check_spares: $checks checks, $failures failed"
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

# A respin's change uses some spare cells; its ECO lists them, one name to a
# line with the cell's role where it has one, and the check counts them as
# used rather than spare.
set used [dict create]
set used_roles [dict create]
if {[info exists ::env(CHECK_USED)] && $::env(CHECK_USED) ne ""} {
  if {![file readable $::env(CHECK_USED)]} {
    unreadable "missing list of used spares $::env(CHECK_USED)"
  }
  set file [open $::env(CHECK_USED)]
  foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match #* $line]} {
      continue
    }
    if {[llength $line] > 2} {
      unreadable "line of $::env(CHECK_USED) with more than a name and a role: $line"
    }
    lassign $line name role
    dict set used $name 1
    if {$role ne ""} {
      if {[dict exists $used_roles $role]} {
        unreadable "role $role given twice in $::env(CHECK_USED)"
      }
      dict set used_roles $role $name
    }
  }
  close $file
  puts "check_spares: [dict size $used] spare cells used by the change, from $::env(CHECK_USED)"
}

# The spare flops that a crossing of the sign-off configuration names, by role:
# the sticky bit as the source of the status synchronizer crossing and the
# target of the clear-mask crossing, and the synchronizer's first stage among
# the crossing's targets. A crossing names first stages alone, so the second
# stage is the used flop whose input the first stage drives.
set crossing_roles [dict create]
if {[info exists ::env(CHECK_CROSSINGS)] && $::env(CHECK_CROSSINGS) ne ""} {
  if {![info exists ::env(CHECK_USED)] || $::env(CHECK_USED) eq ""} {
    unreadable "CHECK_CROSSINGS is set without a list of used spares"
  }
  if {![file readable $::env(CHECK_CROSSINGS)]} {
    unreadable "missing configuration $::env(CHECK_CROSSINGS)"
  }
  set file [open $::env(CHECK_CROSSINGS)]
  set text [read $file]
  close $file
  set blocks [split [string map [list "\n\[\[crossing\]\]" "\x01"] "\n$text"] "\x01"]
  foreach entry [lrange $blocks 1 end] {
    regexp {^(.*?)\n\[} $entry -> entry
    set lists [dict create]
    foreach key {scheme from to} {
      if {[regexp -line "^$key\\s*=\\s*(.*)\$" $entry -> value]} {
        if {$key ne "scheme" && ![regexp {^\[.*\]\s*$} $value]} {
          unreadable "list $key of a crossing not on one line in $::env(CHECK_CROSSINGS)"
        }
        dict set lists $key [regexp -all -inline {"[^"]*"} $value]
      }
    }
    if {![dict exists $lists scheme] || ![dict exists $lists from]} {
      unreadable "crossing without scheme or from in $::env(CHECK_CROSSINGS)"
    }
    set scheme [string trim [lindex [dict get $lists scheme] 0] {"}]
    foreach key {from to} {
      set names {}
      foreach quoted [expr {[dict exists $lists $key] ? [dict get $lists $key] : {}}] {
        set name [string trim $quoted {"}]
        if {[string match spare_* $name]} {
          if {[string first * $name] >= 0 || [string first ? $name] >= 0} {
            report FAIL roles "$::env(CHECK_CROSSINGS) names spare flops by the pattern $name, not by instance"
            finish
          }
          lappend names $name
        }
      }
      dict set lists spare_$key $names
    }
    set from [dict get $lists spare_from]
    set to [dict get $lists spare_to]
    if {$scheme eq "synchroniser" && [llength $from]} {
      if {[llength $from] != 1 || [llength $to] != 1 || [dict exists $crossing_roles sticky_flop]} {
        unreadable "status synchronizer crossing with [llength $from] spare sources and [llength $to] spare targets"
      }
      dict set crossing_roles sticky_flop [lindex $from 0]
      dict set crossing_roles first_stage [lindex $to 0]
    } elseif {$scheme eq "qualified" && [llength $to]} {
      if {[llength $to] != 1 || [dict exists $crossing_roles clear_target]} {
        unreadable "clear-mask crossing with [llength $to] spare targets"
      }
      dict set crossing_roles clear_target [lindex $to 0]
    }
  }
  foreach role {sticky_flop first_stage clear_target} {
    if {![dict exists $crossing_roles $role]} {
      unreadable "no spare $role in the crossings of $::env(CHECK_CROSSINGS)"
    }
  }
  puts "check_spares: crossings of $::env(CHECK_CROSSINGS): [join [lmap {role name} $crossing_roles {list $role $name}] {, }]"
}
puts "check_spares: $level, $def"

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
set memories [setting memories]
foreach memory $memories {
  lappend lefs $platform/lef/$memory.lef
}
if {$design eq "kspace_engine"} {
  foreach view [setting blocks] {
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

# Sort the logic cells and the spare clusters, which the flow names
# spare_<column>_<line>_*. A cluster's tie cell holds the inputs low and is
# of no use to a change, so it counts as logic but not as a spare.
set cell_area 0.0
set spare_area 0.0
set clusters [dict create]
set spare_gates {}
set spare_flops {}
set spare_names [dict create]
set used_cells {}
set used_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || ![string match CORE* [$master getType]]} {
    continue
  }
  if {[string match *FILLER* $name] || [string match *DECAP* $name] || [string match *TAPCELL* $name]
      || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {![regexp {^spare_(\d+)_(\d+)_} [$inst getName] -> column line]} {
    continue
  }
  dict lappend clusters spare_${column}_$line $inst
  dict set spare_names [$inst getName] 1
  if {[string match TIE* $name]} {
    continue
  }
  if {[dict exists $used [$inst getName]]} {
    lappend used_cells $inst
    set used_area [expr {$used_area + $area}]
    continue
  }
  set spare_area [expr {$spare_area + $area}]
  if {[string match SDF* $name]} {
    lappend spare_flops $inst
  } else {
    lappend spare_gates $inst
  }
}
puts "check_spares: [dict size $clusters] clusters, [llength $spare_gates] spare gates,\
  [llength $spare_flops] spare flops, [llength $used_cells] used by the change ([format %.1f $used_area] um2)"
set unknown [lmap name [dict keys $used] {if {[dict exists $spare_names $name]} continue; set name}]
if {[llength $unknown]} {
  report FAIL used "[llength $unknown] listed cells are no spare cells of $def: [lrange $unknown 0 2]"
}

# share of the logic cell area
set share [expr {$cell_area > 0 ? $spare_area / $cell_area : 0.0}]
report [expr {[dict size $clusters] && $share >= $share_limit ? "PASS" : "FAIL"}] share \
  [format "%.2f%%, %.1f of %.1f um2 of logic cells in %d clusters, limit %.0f%%" [expr {100 * $share}] \
    $spare_area $cell_area [dict size $clusters] [expr {100 * $share_limit}]]

# cluster centres, from every cell of a cluster
set centres {}
dict for {cluster members} $clusters {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $members {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([um [$box xMin]] + [um [$box xMax]]) / 2}]
    set sum_y [expr {$sum_y + ([um [$box yMin]] + [um [$box yMax]]) / 2}]
  }
  lappend centres [list $cluster [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}

proc nearest_centre {x y} {
  global centres
  set best {}
  foreach centre $centres {
    lassign $centre cluster cx cy
    set distance [expr {hypot($x - $cx, $y - $cy)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $cluster]
    }
  }
  return $best
}

# farthest row site, measured from its centre
set worst {}
set sites 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set site [$row getSite]
  set width [um [$site getWidth]]
  set step [um [$row getSpacing]]
  set count [$row getSiteCount]
  set first [expr {[um [$box xMin]] + $width / 2}]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
  incr sites $count
  if {![llength $centres] || $count < 1} {
    continue
  }
  for {set index 0} {$index < $count} {incr index} {
    set x [expr {$first + $index * $step}]
    lassign [nearest_centre $x $y] distance cluster
    if {$worst eq "" || $distance > [lindex $worst 0]} {
      set worst [list $distance $x $y $cluster]
    }
  }
}
if {$worst eq ""} {
  report FAIL distance "no rows or no clusters in $def"
} else {
  lassign $worst distance x y cluster
  report [expr {$distance <= $distance_limit ? "PASS" : "FAIL"}] distance \
    [format "farthest of %d row sites at (%.3f, %.3f) is %.2f um from %s, limit %.0f um" \
      $sites $x $y $distance $cluster $distance_limit]
}

# Kinds in each cluster. The kit's 7.5-track cells have no 2:1 mux, so the
# flow builds it from AO22 with an inverter on the select: a cluster needs
# an AO22 and a second inverter besides the one that stands alone.
set incomplete {}
proc kinds_missing {members} {
  set count [dict create inverter 0 nand2 0 nor2 0 aoi 0 ao22 0 buffer 0 flop 0]
  foreach inst $members {
    set name [[$inst getMaster] getName]
    foreach {kind pattern} {inverter INV* nand2 NAND2* nor2 NOR2* aoi AOI* ao22 AO22* buffer BUF* flop SDF*} {
      if {[string match $pattern $name]} {
        dict incr count $kind
      }
    }
  }
  set missing {}
  foreach kind {inverter nand2 nor2 aoi buffer} {
    if {[dict get $count $kind] < 1} {
      lappend missing $kind
    }
  }
  if {[dict get $count ao22] < 1 || [dict get $count inverter] < 2} {
    lappend missing mux
  }
  if {[dict get $count flop] < 1} {
    lappend missing "scan flop"
  }
  return $missing
}

set spent {}
dict for {cluster members} $clusters {
  set missing [kinds_missing $members]
  if {[llength $missing]} {
    lappend incomplete "$cluster lacks [join $missing {, }]"
    continue
  }
  set left [lmap inst $members {if {[dict exists $used [$inst getName]]} continue; set inst}]
  set missing [kinds_missing $left]
  if {[llength $missing]} {
    lappend spent "$cluster has no [join $missing {, }] left"
  }
}
if {[llength $spent]} {
  puts "check_spares: note: the change used the last [join $spent {; }]"
}
report [expr {[dict size $clusters] && ![llength $incomplete] ? "PASS" : "FAIL"}] kinds \
  "[expr {[dict size $clusters] - [llength $incomplete]}] of [dict size $clusters] clusters complete [lrange $incomplete 0 2]"

# nets and drivers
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

proc driver_of {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      lappend drivers $iterm
    }
  }
  return $drivers
}

# The port that drives a net through buffers, inverters and clock gates,
# with the count of inversions on the way.
proc root_of {net} {
  set inversions 0
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $inversions]
    }
    set drivers [driver_of $net]
    if {[llength $drivers] != 1} {
      return {}
    }
    set inst [[lindex $drivers 0] getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      set from [$inst findITerm CLK]
    } elseif {[is_buffer $master]} {
      set from [$inst findITerm A]
    } else {
      return {}
    }
    if {$from eq "NULL"} {
      return {}
    }
    if {[string match *INV* [$master getName]]} {
      incr inversions
    }
    set net [$from getNet]
  }
  return {}
}

proc tied {net} {
  if {$net eq "NULL"} {
    return 0
  }
  set drivers [driver_of $net]
  if {[llength $drivers] != 1} {
    return 0
  }
  return [string match TIE* [[[[lindex $drivers 0] getInst] getMaster] getName]]
}

# loads of a net other than its drivers, as instance/pin or port names
proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads [$bterm getName]
  }
  return $loads
}

# Whether a flop's output reaches scan inputs and scan outputs alone. Hold
# repair can pad a scan link with a long string of buffers (nine between
# two spare flops of kspace_engine in run 22), so the bound only stops loops.
proc scan_only {net depth} {
  if {$depth > 32} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {![string match scan_out* [$bterm getName]]} {
      return 0
    }
  }
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "OUTPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$mterm getName] eq "SI" || ([$master isBlock] && [string match scan_in* [$mterm getName]])} {
      continue
    }
    if {![is_buffer $master] || [output_net $inst] eq "NULL" || ![scan_only [output_net $inst] [expr {$depth + 1}]]} {
      return 0
    }
  }
  return 1
}

# Inputs tied, outputs free. A flop's clock, scan enable and scan input
# are connected by the flow, and its output joins a chain.
set misused {}
foreach inst $spare_gates {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$mterm getName]
    if {[$mterm getIoType] eq "OUTPUT"} {
      if {[$iterm getNet] ne "NULL" && [llength [loads_of [$iterm getNet]]]} {
        lappend misused "[$inst getName]/$pin drives [lindex [loads_of [$iterm getNet]] 0]"
      }
    } elseif {![tied [$iterm getNet]]} {
      lappend misused "[$inst getName]/$pin not tied"
    }
  }
}
foreach inst $spare_flops {
  set name [$inst getName]
  if {![tied [[$inst findITerm D] getNet]]} {
    lappend misused "$name/D not tied"
  }
  set enable [[$inst findITerm SE] getNet]
  if {$enable eq "NULL" || [root_of $enable] ne {scan_en 0}} {
    lappend misused "$name/SE not on scan_en"
  }
  set output [[$inst findITerm QN] getNet]
  if {$output ne "NULL" && ![scan_only $output 0]} {
    lappend misused "$name/QN drives logic"
  }
}
report [expr {[llength $spare_gates] && [llength $spare_flops] && ![llength $misused] ? "PASS" : "FAIL"}] unused \
  "[llength $misused] faults on [llength $spare_gates] gates and [llength $spare_flops] flops [lrange $misused 0 2]"

# Whether a net is driven by an instance, straight or through one inverter or
# buffer.
proc fed_by {net source} {
  for {set depth 0} {$depth < 2 && $net ne "NULL"} {incr depth} {
    set drivers [driver_of $net]
    if {[llength $drivers] != 1} {
      return 0
    }
    set inst [[lindex $drivers 0] getInst]
    if {$inst eq $source} {
      return 1
    }
    if {![is_buffer [$inst getMaster]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

# The change's roles against the crossings: the sticky bit and the first stage
# are the same flops in the used list and in the configuration, the clear
# mask's target is the sticky bit, and each synchronizer stage takes its D
# from the flop before it, so the second stage follows the named first stage.
if {[dict size $crossing_roles]} {
  set faults {}
  if {[dict exists $used_roles second_stage]} {
    dict set crossing_roles second_stage [dict get $used_roles second_stage]
  } else {
    lappend faults "no second_stage in the used list"
    dict set crossing_roles second_stage none
  }
  foreach role {sticky_flop first_stage} {
    set listed [expr {[dict exists $used_roles $role] ? [dict get $used_roles $role] : "none"}]
    if {$listed ne [dict get $crossing_roles $role]} {
      lappend faults "$role is $listed in the used list and [dict get $crossing_roles $role] in the crossings"
    }
  }
  if {[dict get $crossing_roles clear_target] ne [dict get $crossing_roles sticky_flop]} {
    lappend faults "clear-mask target [dict get $crossing_roles clear_target] is not the sticky flop"
  }
  foreach {stage before} {first_stage sticky_flop second_stage first_stage} {
    set inst [$block findInst [dict get $crossing_roles $stage]]
    set source [$block findInst [dict get $crossing_roles $before]]
    if {$inst eq "NULL" || $source eq "NULL"} {
      lappend faults "no instance of the $stage or the $before in $def"
    } elseif {![fed_by [[$inst findITerm D] getNet] $source]} {
      lappend faults "[$inst getName] ($stage) does not take D from [$source getName] ($before)"
    }
  }
  report [expr {![llength $faults] ? "PASS" : "FAIL"}] roles \
    "sticky flop, first and second stage of the status synchronizer against the crossings, [llength $faults] faults [lrange $faults 0 2]"
}

# Clock leaves: each spare flop's clock net is driven by a tree buffer or
# clock gate that also clocks registers or memories of the function.
proc functional_sink {iterm} {
  global spare_names memories
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[dict exists $spare_names [$inst getName]]} {
    return 0
  }
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return [expr {[$master getName] in $memories && $pin eq "clk"}]
  }
  return [expr {$pin eq "CLK" && [regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]}]
}

set on_clock [dict create]
foreach clock [dict get $target clocks] {
  dict set on_clock $clock 0
}
set alone {}
set strays {}
set leaves [dict create]
foreach inst $spare_flops {
  set name [$inst getName]
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    lappend strays "$name unclocked"
    continue
  }
  lassign [root_of $net] root inversions
  if {$root eq "" || ![dict exists $on_clock $root] || $inversions % 2} {
    lappend strays "$name on '$root'"
    continue
  }
  dict incr on_clock $root
  set drivers [driver_of $net]
  set master [expr {[llength $drivers] == 1 ? [[[lindex $drivers 0] getInst] getMaster] : "NULL"}]
  if {$master eq "NULL" || !([is_buffer $master] || [string match ICG* [$master getName]])} {
    lappend strays "$name on [$net getName], no tree leaf"
    continue
  }
  if {![dict exists $leaves [$net getName]]} {
    set sinks 0
    foreach iterm [$net getITerms] {
      incr sinks [functional_sink $iterm]
    }
    dict set leaves [$net getName] $sinks
  }
  if {![dict get $leaves [$net getName]]} {
    lappend alone "$name on [$net getName]"
  }
}
set spare_leaves [llength [lmap {leaf sinks} $leaves {if {$sinks} continue; set leaf}]]
set missing {}
dict for {clock count} $on_clock {
  if {!$count} {
    lappend missing $clock
  }
}
set counts [join [lmap {clock count} $on_clock {list $count on $clock}] ", "]
report [expr {[llength $spare_flops] && ![llength $alone] && ![llength $strays] && ![llength $missing]
    ? "PASS" : "FAIL"}] clocks \
  "$counts, on [dict size $leaves] leaves, [llength $alone] flops on $spare_leaves leaves that clock spares alone,\
    [llength $strays] off the tree [lrange [concat $strays $alone] 0 2] [expr {[llength $missing] ? "no spare flop on $missing" : ""}]"

# Whether a clock net is free-running or behind a clock gate, with the
# enable net of the nearest gate, followed through buffers and gates.
proc leaf_kind {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [list free {}]
    }
    set drivers [driver_of $net]
    if {[llength $drivers] != 1} {
      return [list unknown {}]
    }
    set inst [[lindex $drivers 0] getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      set enable [[$inst findITerm ENA] getNet]
      return [list gated [expr {$enable eq "NULL" ? "unconnected" : [$enable getName]}]]
    }
    if {![is_buffer $master]} {
      return [list unknown {}]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list unknown {}]
}

# every spare flop's leaf, used ones included
set all_flops [concat $spare_flops [lmap inst $used_cells {if {![string match SDF* [[$inst getMaster] getName]]} continue; set inst}]]
set flop_leaf [dict create]
set kinds_count [dict create]
foreach inst $all_flops {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  lassign [root_of $net] root
  lassign [leaf_kind $net] kind enable
  dict set flop_leaf [$inst getName] [list $root $kind $enable [$net getName]]
  dict incr kinds_count "$root $kind"
  puts [format "check_spares: leaf %-28s %-8s %-8s %-30s %s" [$inst getName] $root $kind [$net getName] \
    [expr {$kind eq "gated" ? "enable $enable" : ""}]]
}
puts "check_spares: spare flop leaves: [join [lmap {key count} $kinds_count {list $count $key}] {, }]"

# the flops reserved for the planned change: the nearest of their clock to
# the register that the change joins, each on a free-running leaf
set reserved_faults {}
set reserved_count 0
foreach reservation [setting spare_reserved] {
  lassign $reservation purpose clock pattern count
  set anchor {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && ![dict exists $spare_names [$inst getName]]} {
      set anchor $inst
      break
    }
  }
  if {$anchor eq ""} {
    lappend reserved_faults "no register $pattern for $purpose"
    continue
  }
  lassign [$anchor getLocation] ax ay
  set ranked {}
  foreach inst $all_flops {
    if {![dict exists $flop_leaf [$inst getName]] || [lindex [dict get $flop_leaf [$inst getName]] 0] ne $clock} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend ranked [list [expr {hypot($x - $ax, $y - $ay)}] $inst]
  }
  set picks [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]]
  if {[llength $picks] < $count} {
    lappend reserved_faults "$purpose has [llength $picks] of $count $clock flops"
  }
  foreach pick $picks {
    lassign $pick distance inst
    incr reserved_count
    lassign [dict get $flop_leaf [$inst getName]] root kind enable net
    puts [format "check_spares: reserved %-14s %-28s %.1f um from %s, %s leaf %s %s" $purpose [$inst getName] \
      [um [expr {int($distance)}]] [$anchor getName] $kind $net [expr {$kind eq "gated" ? "(enable $enable)" : ""}]]
    if {$kind ne "free"} {
      lappend reserved_faults "[$inst getName] for $purpose on $kind leaf $net"
    }
  }
}
report [expr {![llength $reserved_faults] ? "PASS" : "FAIL"}] reserved \
  "$reserved_count flops reserved for the planned change, [llength $reserved_faults] not on free-running leaves [lrange $reserved_faults 0 2]"

# Working registers and memories on free-running leaves, by clock, and in
# each cluster one flop of each clock on such a leaf where one of them has a
# sink within reach.
set free_sinks [dict create]
set kind_of_net [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $spare_names [$inst getName]]} {
    continue
  }
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set pin [expr {[$master getName] in $memories ? [$inst findITerm clk] : "NULL"}]
  } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
    set pin [$inst findITerm CLK]
  } else {
    continue
  }
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    continue
  }
  set net [$pin getNet]
  if {![dict exists $kind_of_net [$net getName]]} {
    dict set kind_of_net [$net getName] [list [lindex [root_of $net] 0] [lindex [leaf_kind $net] 0]]
  }
  lassign [dict get $kind_of_net [$net getName]] root kind
  if {$kind eq "free"} {
    lassign [$pin getAvgXY] found x y
    dict lappend free_sinks $root [list $x $y]
  }
}
set reach [ord::microns_to_dbu [setting spare_free_reach]]
set short {}
set covered 0
set groups [dict create]
foreach inst $all_flops {
  if {[regexp {^(spare_\d+_\d+)_} [$inst getName] -> cluster] && [dict exists $flop_leaf [$inst getName]]} {
    dict lappend groups "$cluster [lindex [dict get $flop_leaf [$inst getName]] 0]" $inst
  }
}
dict for {key members} $groups {
  lassign $key cluster clock
  set within 0
  set free 0
  foreach inst $members {
    if {[lindex [dict get $flop_leaf [$inst getName]] 1] eq "free"} {
      incr free
    }
    lassign [$inst getLocation] x y
    foreach sink [expr {[dict exists $free_sinks $clock] ? [dict get $free_sinks $clock] : {}}] {
      if {abs([lindex $sink 0] - $x) + abs([lindex $sink 1] - $y) <= $reach} {
        set within 1
        break
      }
    }
  }
  if {$within} {
    incr covered
    if {!$free} {
      lappend short "$cluster has no $clock flop on a free-running leaf"
    }
  }
}
report [expr {![llength $short] ? "PASS" : "FAIL"}] free-leaves \
  "[expr {$covered - [llength $short]}] of $covered cluster clocks with a free-running leaf within\
    [setting spare_free_reach] um have a flop on one [lrange $short 0 2]"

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

# chains: every spare flop on a chain from a scan input to its scan output
set chained [dict create]
set broken {}
for {set index 0} {$index < [dict get $target chains]} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend broken "scan_in\[$index\] missing"
    continue
  }
  lassign [follow_chain [$port getNet]] flops end
  if {$end ne "scan_out\[$index\]"} {
    lappend broken "chain $index ends at '$end'"
  }
  set spares 0
  foreach flop $flops {
    dict set chained [$flop getName] 1
    incr spares [dict exists $spare_names [$flop getName]]
  }
  puts "check_spares: chain $index, [llength $flops] flops, $spares spare"
}
set unchained {}
foreach inst $spare_flops {
  if {![dict exists $chained [$inst getName]]} {
    lappend unchained [$inst getName]
  }
}
report [expr {[llength $spare_flops] && ![llength $unchained] && ![llength $broken] ? "PASS" : "FAIL"}] chains \
  "[expr {[llength $spare_flops] - [llength $unchained]}] of [llength $spare_flops] spare flops on\
    [dict get $target chains] chains [lrange [concat $broken $unchained] 0 2]"

finish
