# The top's Liberty view for the chip against the top's own netlist, port by port
#
# Two sessions of one corner each. ENGINE_PHASE=netlist times the top's hand-off netlist on its
# hand-off SPEF, with the partition's sign-off views and the top's on-chip variation, and writes
# the worst setup and hold slack of each port to ports.tsv. ENGINE_PHASE=view times the top's
# Liberty view of the same corner as the one cell of a wrapper with the same ports, under the same
# constraints, and compares. Both sessions set the same constraints: every data port is timed
# against both clocks at 0 ps from an ideal clock at the chip, with no uncertainty, driver or
# load, as a chip that abuts the engine would see it. The chip's on-chip variation applies to the
# view's delay arcs as to any cell's, so the check allows a view to be pessimistic and fails a
# port whose slack on the view is more than ENGINE_TOLERANCE above the netlist's.

set failures 0
set checks 0
set lines {}

proc report {verdict name figure} {
  global failures checks lines corner
  incr checks
  if {$verdict ne "PASS"} {
    set verdict FAIL
    incr failures
  }
  set line [format "%s %s %-12s %s" $verdict $corner $name $figure]
  lappend lines $line
  puts $line
}

proc finish {} {
  global failures checks lines corner report_dir phase
  set verdict [expr {$failures > 0 || $checks == 0 ? "FAIL" : "PASS"}]
  lappend lines "$verdict engine-view-timing $corner: $checks checks, $failures failed"
  puts [lindex $lines end]
  set file [open $report_dir/summary.txt w]
  puts $file [join $lines \n]
  close $file
  exit [expr {$verdict eq "FAIL"}]
}

proc unreadable {what} {
  report FAIL read $what
  finish
}

foreach name {ENGINE_PHASE ENGINE_LEVEL ENGINE_CORNER ENGINE_DIR ENGINE_HANDOFF ENGINE_BLOCK_VIEWS
              ENGINE_VIEWS ENGINE_TOLERANCE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "engine view timing: $name is not set"
    exit 1
  }
}
set phase $::env(ENGINE_PHASE)
set level $::env(ENGINE_LEVEL)
set corner $::env(ENGINE_CORNER)
set report_dir $::env(ENGINE_DIR)
set tolerance $::env(ENGINE_TOLERANCE)
file mkdir $report_dir
set top kspace_engine
set partition coil_group
set netlist $::env(ENGINE_HANDOFF)/$level/handoff/$level.v
set spef $::env(ENGINE_HANDOFF)/$level/handoff/${level}_$corner.spef
set partition_view $::env(ENGINE_BLOCK_VIEWS)/${partition}_$corner.lib
set engine_view $::env(ENGINE_VIEWS)/${level}_$corner.lib
set derates constraints/$top/derates.sdc
set memories {fakeram_256x128}
set ports_file $report_dir/ports.tsv

# the same constraints in both sessions
proc constrain {} {
  global derates
  create_clock -name clk -period 709 [get_ports clk]
  create_clock -name ring_clk -period 8000 [get_ports ring_clk]
  set_clock_groups -asynchronous -group clk -group ring_clk
  set_propagated_clock [all_clocks]
  set data_inputs [all_inputs -no_clocks]
  foreach clock {clk ring_clk} {
    set_input_delay 0 -clock $clock -add_delay $data_inputs
    set_output_delay 0 -clock $clock -add_delay [all_outputs]
  }
  if {[catch {source $derates} message]} {
    unreadable "$derates: $message"
  }
}

proc finite {time} {
  expr {[string is double -strict $time] && abs($time) < 1e30}
}

# Worst slack of each data port, both checks. A port that no cell reads or drives reads a slack of
# 0 in the timer; it is listed as untimed instead.
proc port_slacks {} {
  global untimed
  set slacks {}
  set untimed {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set name [get_full_name $port]
    set net [get_nets -quiet $name]
    if {![llength $net] || ![llength [get_pins -quiet -of_objects $net]]} {
      lappend untimed $name
      continue
    }
    foreach check {max min} {
      set slack [get_property $port slack_$check]
      if {[finite $slack]} {
        dict set slacks $check,$name $slack
      }
    }
  }
  return $slacks
}

if {$phase eq "netlist"} {
  puts "engine view timing: netlist of $level at $corner on $spef, partition view $partition_view"
  foreach file [list $netlist $spef $partition_view $derates] {
    if {![file readable $file]} {
      unreadable "missing $file"
    }
  }
  set block_views [list $partition_view]
  if {[catch {source flow/common/timing_libraries.tcl} message]} {
    unreadable "libraries: $message"
  }
  if {[catch {read_verilog $netlist} message]} {
    unreadable "$netlist: $message"
  }
  if {[catch {link_design -no_black_boxes $top} linked] || !$linked} {
    unreadable "link of $top: a cell is in no Liberty file"
  }
  if {[catch {read_spef $spef} message]} {
    unreadable "$spef: $message"
  }
  constrain
  set slacks [port_slacks]
  if {![dict size $slacks]} {
    unreadable "no port of $top timed"
  }
  set file [open $ports_file w]
  puts $file "# worst slack of each port of $level at $corner on its netlist, ps"
  dict for {key slack} $slacks {
    lassign [split $key ,] check name
    puts $file [format "%s\t%s\t%.3f" $check $name $slack]
  }
  foreach name $untimed {
    puts $file "untimed\t$name\t-"
  }
  close $file
  puts "engine view timing: [dict size $slacks] port slacks written to $ports_file"
  exit 0
}

if {$phase ne "view"} {
  puts "engine view timing: ENGINE_PHASE is netlist or view, not $phase"
  exit 1
}

puts "engine view timing: view $engine_view of $level at $corner against $ports_file"
foreach file [list $netlist $engine_view $ports_file $derates] {
  if {![file readable $file]} {
    unreadable "missing $file"
  }
}

# the netlist session's slacks
set stream [open $ports_file]
set netlist_slacks {}
set netlist_untimed {}
foreach line [split [read $stream] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set fields [split $line \t]
  lassign $fields check name slack
  if {[llength $fields] == 3 && $check eq "untimed" && $slack eq "-"} {
    lappend netlist_untimed $name
    continue
  }
  if {[llength $fields] != 3 || $check ni {max min} || ![finite $slack]} {
    close $stream
    unreadable "$ports_file: unparsed line '$line'"
  }
  dict set netlist_slacks $check,$name $slack
}
close $stream
if {![dict size $netlist_slacks]} {
  unreadable "$ports_file holds no slack"
}

# A wrapper of one cell, with the ports that the netlist's module declares.
set stream [open $netlist]
set header {}
set declarations {}
set names {}
set in_ports 0
while {[gets $stream line] >= 0} {
  if {[regexp "^module $top \\(" $line]} {
    set in_ports 1
    continue
  }
  if {!$in_ports} continue
  if {[regexp {^\s*(input|output)\s+(\[[0-9]+:[0-9]+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;\s*$} $line \
       -> direction range name]} {
    lappend declarations " $direction $range$name;"
    lappend names $name
  } elseif {[llength $names] && ![regexp {^\s*[,a-zA-Z_0-9]*[,);]\s*$} $line]} {
    break
  }
}
close $stream
if {[llength $names] < 2} {
  unreadable "$netlist: no port declarations of module $top"
}
set wrapper $report_dir/engine_chip.v
set file [open $wrapper w]
puts $file "// The top's view as the one cell of a chip, written by scripts/engine_view_timing.tcl"
puts $file "module engine_chip ([join $names {, }]);"
puts $file [join $declarations \n]
puts $file " $top u_engine ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
puts $file "endmodule"
close $file

set block_views [list $engine_view]
if {[catch {source flow/common/timing_libraries.tcl} message]} {
  unreadable "libraries: $message"
}
if {[catch {read_verilog $wrapper} message]} {
  unreadable "$wrapper: $message"
}
if {[catch {link_design -no_black_boxes engine_chip} linked] || !$linked} {
  unreadable "link of the wrapper: $top is in no Liberty file"
}
constrain
set view_slacks [port_slacks]
if {[llength $untimed]} {
  unreadable "the wrapper leaves [join $untimed {, }] unconnected"
}

set file [open $report_dir/differences.tsv w]
puts $file "# port\tcheck\tview_ps\tnetlist_ps\tview_less_netlist_ps"
foreach check {max min} {
  set ports [lsort -unique [concat \
    [lmap key [dict keys $netlist_slacks $check,*] { string range $key [string length $check,] end }] \
    [lmap key [dict keys $view_slacks $check,*] { string range $key [string length $check,] end }]]]
  set missing {}
  set over {}
  set worst ""
  set least ""
  foreach port $ports {
    set key $check,$port
    if {![dict exists $netlist_slacks $key] || ![dict exists $view_slacks $key]} {
      lappend missing $port
      continue
    }
    set view_slack [dict get $view_slacks $key]
    set netlist_slack [dict get $netlist_slacks $key]
    set difference [expr {$view_slack - $netlist_slack}]
    puts $file [format "%s\t%s\t%.2f\t%.2f\t%.2f" $port $check $view_slack $netlist_slack $difference]
    if {$worst eq "" || $difference > [lindex $worst 0]} {
      set worst [list $difference $port $view_slack $netlist_slack]
    }
    if {$least eq "" || $difference < [lindex $least 0]} {
      set least [list $difference $port]
    }
    if {$difference > $tolerance} {
      lappend over $port
    }
  }
  set check_name [dict get {max setup min hold} $check]
  if {$worst eq ""} {
    report FAIL "$check_name ports" "no port timed on both sides"
    continue
  }
  lassign $worst difference port view_slack netlist_slack
  report [expr {![llength $over] && ![llength $missing] ? "PASS" : "FAIL"}] "$check_name ports" \
    [format "%d ports, %d over %.1f ps, %d timed on one side only%s, %d read by no cell (%s), most optimistic %s: view %.1f ps, netlist %.1f ps, %+.1f ps; most pessimistic %s, %+.1f ps" \
      [expr {[llength $ports] - [llength $missing]}] [llength $over] $tolerance [llength $missing] \
      [expr {[llength $missing] ? " ([lindex $missing 0] first)" : ""}] \
      [llength $netlist_untimed] [join $netlist_untimed {, }] \
      $port $view_slack $netlist_slack $difference [lindex $least 1] [lindex $least 0]]
}
close $file
finish
