# Cell classes of a final layout

# Each class is a name pattern and a master pattern, both regular expressions.
# The names are those that synthesis, the flow's own stages and the repair
# steps give, so an instance that no class or more than one class takes
# fails the run, and its kind must be added here first.
set combinational {^(?!(TIE|SDF|DFF|DHL|DLL|ICG|FILLER|TAPCELL|DECAP))}
set repeater {^(BUF|INV|CKINV|HB)}
set classes {
  logic           "logic from synthesis"          {^_\d+_$}                               @combinational
  remap           "logic remapped by repair"      {^remap\d+$}                            @combinational
  tie             "tie cells of constant bits"    {^(_\d+_|.*\$_[A-Z]+_[A-Z0-9]+__\d+)$}   {^TIE}
  flop            "functional flops"              {^(?!spare_).*\$_[A-Z]+_[A-Z0-9]+_$}     {^(SDF|DFF)}
  spare_flop      "spare flops"                   {^spare_\d+_\d+_\d+_(flop)?\d+$}         {^SDF}
  spare_gate      "spare gates"                   {^spare_\d+_\d+_\d+_\d+$}                @combinational
  spare_tie       "spare cluster ties"            {^spare_\d+_\d+_tie$}                    {^TIE}
  clock_gate      "clock gates"                   {^(?!spare_)}                            {^ICG}
  clock_buffer    "clock tree buffers"            {^(clkbuf_.*|.*_clock_buffer|.*_clock_delay\d+)$} @repeater
  hold            "hold buffers"                  {^hold\d+$}                              @repeater
  repeater        "repeaters"                     {^(rebuffer|split|max_length|load_slew|wire)\d+$} @repeater
  port_buffer     "port buffers"                  {^(input|output)\d+$}                    {^BUF}
  tap             "taps"                          {^TAP_TAPCELL_ROW_}                      {^TAPCELL}
  endcap          "end caps"                      {^PHY_EDGE_ROW_}                         {^TAPCELL}
  fill            "fill"                          {^FILLER_}                               {^FILLER}
  macro           "macros"                        {.}                                      {}
}
set classes [string map [list @combinational $combinational @repeater $repeater] $classes]

set failures 0

proc fail {what} {
  global failures
  incr failures
  puts "FAIL $what"
}

# stop with a failure on anything that cannot be read
proc unreadable {what} {
  fail "read $what"
  puts "cell_classes: stopped"
  exit 1
}

foreach name {CHECK_LEVEL CHECK_DEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    unreadable "$name is not set"
  }
}
set level $::env(CHECK_LEVEL)
set def $::env(CHECK_DEF)
puts "cell_classes: $level, $def"

# read the flow's settings in an interpreter of their own
set config flow/$level/config.tcl
if {![file readable $config]} {
  unreadable "settings $config"
}
set settings [interp create]
$settings eval [list source $config]
proc setting {name {default {}}} {
  global settings
  if {![$settings eval [list info exists $name]]} {
    return $default
  }
  return [$settings eval [list set $name]]
}

# read the kit, the macros and the layout
set platform $::env(FLOW_HOME)/platforms/asap7
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach tag {L R SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach memory [setting memories] {
  lappend lefs $platform/lef/$memory.lef
}
foreach view [setting blocks] {
  set views build/$view/views
  if {[info exists ::env(BLOCK_VIEWS)]} {
    set views $::env(BLOCK_VIEWS)
  }
  lappend lefs $views/$view.lef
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

# take the component count from the DEF itself, so that an instance the reader dropped is seen
set declared {}
set file [open $def]
while {[gets $file line] >= 0} {
  if {[regexp {^COMPONENTS (\d+) ;} $line -> declared]} {
    break
  }
}
close $file
if {$declared eq ""} {
  unreadable "no COMPONENTS section in $def"
}

# sort every instance into the one class that takes it
set dbu [$block getDbUnitsPerMicron]
foreach {class label names masters} $classes {
  dict set count $class 0
  dict set area $class 0.0
}
set unknown {}
set doubled {}
set total 0
foreach inst [$block getInsts] {
  incr total
  set name [$inst getName]
  set master [$inst getMaster]
  set cell [$master getName]
  set taken {}
  foreach {class label names masters} $classes {
    if {$class eq "macro"} {
      set match [$master isBlock]
    } else {
      set match [expr {![$master isBlock] && [regexp -- $names $name] && [regexp -- $masters $cell]}]
    }
    if {$match} {
      lappend taken $class
    }
  }
  if {[llength $taken] == 0} {
    lappend unknown "$name ($cell)"
    continue
  }
  if {[llength $taken] > 1} {
    lappend doubled "$name ($cell) in [join $taken {, }]"
    continue
  }
  dict incr count $taken
  dict set area $taken [expr {[dict get $area $taken] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# the table, with shares of the standard-cell area without fill
set cell_area 0.0
dict for {class value} $area {
  if {$class ni {fill macro}} {
    set cell_area [expr {$cell_area + $value}]
  }
}
set lines {}
lappend lines [format "%-30s %8s %12s %7s" class count "area um2" share]
set summed 0
set placed 0
foreach {class label names masters} $classes {
  set number [dict get $count $class]
  incr summed $number
  if {$class ni {fill macro tap endcap}} {
    incr placed $number
  }
  if {$class eq "macro"} {
    lappend lines [format "%-30s %8d %12s %7s" $label $number - -]
  } elseif {$class eq "fill"} {
    lappend lines [format "%-30s %8d %12.1f %7s" $label $number [dict get $area $class] -]
  } else {
    set value [dict get $area $class]
    lappend lines [format "%-30s %8d %12.1f %6.1f%%" $label $number $value \
      [expr {$cell_area > 0 ? 100.0 * $value / $cell_area : 0.0}]]
  }
}
lappend lines [format "%-30s %8d %12.1f" "standard cells without fill" \
  [expr {$summed - [dict get $count fill] - [dict get $count macro]}] $cell_area]
lappend lines [format "%-30s %8d" "cells less fill, taps, end caps" $placed]
lappend lines [format "%-30s %8d" "instances" $total]
puts [join $lines \n]

# every instance in exactly one class, and as many as the DEF declares
if {[llength $unknown]} {
  fail "classes: no class takes [llength $unknown] of $total instances, such as [join [lrange $unknown 0 4] {, }]"
}
if {[llength $doubled]} {
  fail "classes: more than one class takes [llength $doubled] instances, such as [join [lrange $doubled 0 4] {; }]"
}
if {$summed != $total} {
  fail "count: the classes hold $summed instances of $total"
}
if {$total != $declared} {
  fail "count: $total instances read, the DEF declares $declared"
}

# write the table beside the level's build
set out build/$level/cell_classes
if {[info exists ::env(CELL_CLASSES_DIR)]} {
  set out $::env(CELL_CLASSES_DIR)
}
file mkdir $out
set file [open $out/classes.txt w]
puts $file "Cell classes of $level from $def, written by scripts/cell_classes.tcl"
puts $file [join $lines \n]
close $file

if {$failures} {
  puts "FAIL cell_classes: $level, $failures faults"
  exit 1
}
puts "PASS cell_classes: $level, $total instances in [expr {[llength $classes] / 4}] classes, written to $out/classes.txt"
exit 0
