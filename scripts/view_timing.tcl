# Top timed on the partition's views, against flat timing

set partition coil_group
set top kspace_engine
set top_level $top
if {[info exists ::env(VIEW_TOP)] && $::env(VIEW_TOP) ne ""} {
  set top_level $::env(VIEW_TOP)
}

set failures 0
set checks 0
set lines {}

proc report {verdict name figure} {
  global failures checks lines mode corner
  incr checks
  if {$verdict ne "PASS"} {
    set verdict FAIL
    incr failures
  }
  set line [format "%s %s/%s %-10s %s" $verdict $mode $corner $name $figure]
  lappend lines $line
  puts $line
}

proc note {name figure} {
  global lines mode corner
  set line [format "     %s/%s %-10s %s" $mode $corner $name $figure]
  lappend lines $line
  puts $line
}

proc finish {} {
  global failures checks lines mode corner report_dir
  set verdict [expr {$failures > 0 || $checks == 0 ? "FAIL" : "PASS"}]
  lappend lines "$verdict view-timing $mode/$corner: $checks checks, $failures failed"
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

# read the session's settings
foreach name {VIEW_MODE VIEW_CORNER VIEW_DIR VIEW_LIBS VIEW_HANDOFF VIEW_FLAT VIEW_TOLERANCE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "view timing: $name is not set"
    exit 1
  }
}
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set report_dir $::env(VIEW_DIR)
set tolerance $::env(VIEW_TOLERANCE)
file mkdir $report_dir
set sides [dict get {SS {max min} TT {max min} FF {min max}} $corner]
set side [lindex $sides 0]
set side_name [dict get {max setup min hold} $side]
set view $::env(VIEW_LIBS)/${partition}_$corner.lib

# find the inputs
set netlist $::env(VIEW_HANDOFF)/$top_level/handoff/$top_level.v
set spef $::env(VIEW_HANDOFF)/$top_level/handoff/${top_level}_$corner.spef
set flat $::env(VIEW_FLAT)/pins.tsv
set sdc $::env(VIEW_HANDOFF)/$top_level/handoff/${top_level}_${mode}_$corner.sdc
puts "view timing: $mode at $corner, $side_name first, views $view, constraints $sdc"
foreach file [list $netlist $spef $view $flat $sdc] {
  if {![file readable $file]} {
    unreadable "missing $file"
  }
}

# read the kit at this corner, the coil memories and the partition's view
set memories {fakeram_256x128}
set block_views [list $view]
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
set copies [lmap cell [get_cells -filter "ref_name == $partition" *] { get_full_name $cell }]
if {![llength $copies]} {
  unreadable "no instance of $partition in $top"
}

# The hand-off SDC of this mode and corner names the register that the port budgets count from,
# as sign-off picks it.
if {[catch {read_sdc $sdc} message]} {
  unreadable "$sdc: $message"
}
set_propagated_clock [all_clocks]

proc finite {time} {
  expr {[string is double -strict $time] && abs($time) < 1e30}
}

# read flat timing's slack of each top endpoint and partition pin
set stream [open $flat]
set flat_slacks {}
foreach line [split [read $stream] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[llength [split $line \t]] != 4} {
    close $stream
    unreadable "$flat: unparsed line '$line'"
  }
  lassign [split $line \t] kind name check slack
  dict set flat_slacks $kind,$check,$name $slack
}
close $stream
if {![dict size $flat_slacks]} {
  unreadable "$flat holds no slack"
}

# slack of the same endpoints and pins on the views
set view_slacks {}
foreach check $sides {
  foreach end [find_timing_paths -path_delay $check -group_path_count 100000000 -endpoint_path_count 1] {
    set name [get_full_name [get_property $end endpoint]]
    if {[lindex [split $name /] 0] in $copies} continue
    set slack [get_property $end slack]
    if {![dict exists $view_slacks end,$check,$name] || $slack < [dict get $view_slacks end,$check,$name]} {
      dict set view_slacks end,$check,$name $slack
    }
  }
  foreach copy $copies {
    foreach pin [get_pins -of_objects [get_cells $copy]] {
      if {[llength [get_property $pin clocks]]} continue
      set slack [get_property $pin slack_$check]
      if {[finite $slack]} {
        dict set view_slacks pin,$check,[get_full_name $pin] $slack
      }
    }
  }
}

# View-based slack less flat slack, for each endpoint and pin timed in either; a pin that one
# side times and the other does not is a failure too.
set file [open $report_dir/differences.tsv w]
puts $file "# kind\tname\tcheck\tview_ps\tflat_ps\tview_less_flat_ps"
foreach check $sides {
  foreach kind {pin end} {
    set names [lsort -unique [concat \
      [lmap key [dict keys $flat_slacks $kind,$check,*] { string range $key [string length $kind,$check,] end }] \
      [lmap key [dict keys $view_slacks $kind,$check,*] { string range $key [string length $kind,$check,] end }]]]
    set missing {}
    set over {}
    set worst ""
    foreach name $names {
      set key $kind,$check,$name
      if {![dict exists $flat_slacks $key] || ![dict exists $view_slacks $key]} {
        lappend missing $name
        continue
      }
      set view_slack [dict get $view_slacks $key]
      set flat_slack [dict get $flat_slacks $key]
      set difference [expr {$view_slack - $flat_slack}]
      puts $file [format "%s\t%s\t%s\t%.2f\t%.2f\t%.2f" $kind $name $check $view_slack $flat_slack $difference]
      if {$worst eq "" || $difference > [lindex $worst 0]} {
        set worst [list $difference $name $view_slack $flat_slack]
      }
      if {$difference > $tolerance} {
        lappend over $name
      }
    }
    set what [dict get {pin "partition pins" end "top endpoints"} $kind]
    set check_name [dict get {max setup min hold} $check]
    if {$worst eq ""} {
      report FAIL "$check_name $kind" "no $what timed"
      continue
    }
    lassign $worst difference name view_slack flat_slack
    report [expr {![llength $over] && ![llength $missing] ? "PASS" : "FAIL"}] "$check_name $kind" \
      [format "%d %s, %d over %.1f ps, %d timed on one side only, most optimistic %s: view %.1f ps, flat %.1f ps, %+.1f ps" \
        [expr {[llength $names] - [llength $missing]}] $what [llength $over] $tolerance [llength $missing] \
        $name $view_slack $flat_slack $difference]
  }
}
close $file
finish
