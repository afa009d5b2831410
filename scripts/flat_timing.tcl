# Flat timing of the engine

set partition coil_group
set top kspace_engine
set top_level $top
if {[info exists ::env(FLAT_TOP)] && $::env(FLAT_TOP) ne ""} {
  set top_level $::env(FLAT_TOP)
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
  set line [format "%s %s/%s %-12s %s" $verdict $mode $corner $name $figure]
  lappend lines $line
  puts $line
}

proc note {name figure} {
  global lines mode corner
  set line [format "     %s/%s %-12s %s" $mode $corner $name $figure]
  lappend lines $line
  puts $line
}

proc finish {} {
  global failures checks lines mode corner report_dir
  set verdict [expr {$failures > 0 || $checks == 0 ? "FAIL" : "PASS"}]
  lappend lines "$verdict flat-timing $mode/$corner: $checks checks, $failures failed"
  puts [lindex $lines end]
  set file [open $report_dir/summary.txt w]
  puts $file [join $lines \n]
  close $file
  exit [expr {$verdict eq "FAIL"}]
}

# the first few names of a list, for a report line
proc first_of {names} {
  if {![llength $names]} {
    return ""
  }
  return " ([join [lrange $names 0 4] {, }][expr {[llength $names] > 5 ? ", ..." : ""}])"
}

# stop with a failure on anything that cannot be read
proc unreadable {what} {
  report FAIL read $what
  finish
}

# read the session's settings
foreach name {FLAT_MODE FLAT_CORNER FLAT_DIR FLAT_HANDOFF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "flat timing: $name is not set"
    exit 1
  }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report_dir $::env(FLAT_DIR)
file mkdir $report_dir
set sdc constraints/$top/$mode.sdc
if {[info exists ::env(FLAT_SDC)] && $::env(FLAT_SDC) ne ""} {
  set sdc $::env(FLAT_SDC)
}
set signoff_dir build/signoff
if {[info exists ::env(FLAT_SIGNOFF)] && $::env(FLAT_SIGNOFF) ne ""} {
  set signoff_dir $::env(FLAT_SIGNOFF)
}
set signoff_suffix ""
if {[info exists ::env(FLAT_SIGNOFF_SUFFIX)]} {
  set signoff_suffix $::env(FLAT_SIGNOFF_SUFFIX)
}

# The slow corner is checked for setup and the fast one for hold, each with the other side too.
set sides [dict get {SS {max min} TT {max min} FF {min max}} $corner]
set side [lindex $sides 0]
set side_name [dict get {max setup min hold} $side]
puts "flat timing: $mode at $corner, $side_name first, constraints $sdc"

# find the inputs
set partition_netlist $::env(FLAT_HANDOFF)/$partition/handoff/$partition.v
set partition_spef $::env(FLAT_HANDOFF)/$partition/handoff/${partition}_$corner.spef
set top_netlist $::env(FLAT_HANDOFF)/$top_level/handoff/$top_level.v
set top_spef $::env(FLAT_HANDOFF)/$top_level/handoff/${top_level}_$corner.spef
foreach file [list $partition_netlist $partition_spef $top_netlist $top_spef $sdc] {
  if {![file readable $file]} {
    unreadable "missing $file"
  }
}

# read the kit's libraries at this corner, and the SRAMs of both levels
set corners [list $corner]
set memories {fakeram7_256x32 fakeram_256x128}
set read_views 0
if {[catch {source flow/common/libraries.tcl} message]} {
  unreadable "libraries: $message"
}

# read both netlists and link the engine
foreach netlist [list $partition_netlist $top_netlist] {
  if {[catch {read_verilog $netlist} message]} {
    unreadable "$netlist: $message"
  }
}
if {[catch {link_design -no_black_boxes $top} linked] || !$linked} {
  unreadable "link of $top: a cell is in no Liberty file"
}
set copies [lmap cell [get_cells -filter "ref_name == $partition" *] { get_full_name $cell }]
puts "flat timing: [llength [get_cells -hierarchical *]] instances, partitions [join $copies {, }]"
if {![llength $copies]} {
  unreadable "no instance of $partition in $top"
}

# read the top's parasitics and those of each partition copy
set start [clock milliseconds]
if {[catch {read_spef $top_spef} message]} {
  unreadable "$top_spef: $message"
}
foreach copy $copies {
  if {[catch {read_spef -path $copy $partition_spef} message]} {
    unreadable "$partition_spef for $copy: $message"
  }
}
puts "flat timing: parasitics read in [expr {([clock milliseconds] - $start) / 1000.0}] s"

# a time that the timer found, which Tcl's doubles would also take as INF
proc finite {time} {
  expr {[string is double -strict $time] && abs($time) < 1e30}
}

# clock arrival at a register pin, midway between early and late as sign-off measures it
proc latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![finite $early] || ![finite $late]} {
    return ""
  }
  expr {($early + $late) / 2}
}

# The top's sign-off times the partitions as macros and counts its port budgets from the register
# nearest the mean clock arrival at the top's own registers. Its pick is named in the top's hand-off
# SDC of this mode and corner, which the hand-off comparison holds to sign-off's, so take the same
# register here: another register near the mean shares another part of the tree with the port
# registers and gives the port paths another pessimism removal (4.4 ps at FF on m_axis_tdata).
# Each time the constraints source a file, at_mean_arrival is replaced by this one.
set top_sdc $::env(FLAT_HANDOFF)/$top_level/handoff/${top_level}_${mode}_$corner.sdc
if {![file readable $top_sdc]} {
  unreadable "missing $top_sdc"
}
set stream [open $top_sdc]
set references {}
foreach line [split [read $stream] \n] {
  if {[regexp {\-clock \[get_clocks \{([^\}]*)\}\].*-reference_pin \[get_pins \{([^\}]*)\}\]} $line -> clock pin]} {
    dict set references $clock $pin
  }
}
close $stream

proc top_reference {clock} {
  global references top_sdc
  set_propagated_clock [all_clocks]
  if {![dict exists $references $clock]} {
    unreadable "no reference register of $clock in $top_sdc"
  }
  list -clock $clock -reference_pin [get_pins [dict get $references $clock]]
}

proc keep_top_reference {args} {
  proc ::at_mean_arrival {clock} {
    top_reference $clock
  }
}
trace add execution source leave keep_top_reference

# read the constraints on the built tree, as sign-off does
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  unreadable "$sdc: $message"
}
trace remove execution source leave keep_top_reference

# The top's constraints derate only its own SRAMs. Add the partition's derates, which give the
# weight memories the 10% of a typical-only view.
if {[catch {read_sdc constraints/$partition/derates.sdc} message]} {
  unreadable "constraints/$partition/derates.sdc: $message"
}
set_propagated_clock [all_clocks]

# count drivers with loads that no SPEF annotates; unloaded outputs and spare cells have no wires
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set unannotated {}
set unloaded 0
foreach line [split $text \n] {
  if {![regexp {^\s+(\S+/\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : ""}]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend unannotated $name
  } else {
    incr unloaded
  }
}
report [expr {![llength $unannotated] ? "PASS" : "FAIL"}] annotation \
  "[llength $unannotated] drivers with loads unannotated[first_of $unannotated], $unloaded without loads"

# Count endpoints without a check. An input that drives nothing, and a data pin that is timed for
# setup alone under a set_max_delay with its hold cut, are no gaps.
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
set open_ends {}
foreach line [split $text \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set port [get_ports -quiet $name]
  if {[llength $port]} {
    if {[get_property $port direction] eq "input" && ![llength [get_pins -quiet -of_objects [get_nets -quiet $name]]]} continue
    set slack [get_property $port slack_max]
  } else {
    set slack [get_property [get_pins $name] slack_max]
  }
  if {[finite $slack]} continue
  lappend open_ends $name
}
report [expr {![llength $open_ends] ? "PASS" : "FAIL"}] constrained \
  "[llength $open_ends] endpoints unconstrained[first_of $open_ends]"

# Split the registers by level, leaving out the clock gates. Top ports count with the top. The
# arrival figures take the registers of clk alone, without the SRAMs.
set top_starts [all_inputs -no_clocks]
set top_ends [all_outputs]
set partition_starts {}
set partition_ends {}
set registers {}
set on_clk {}
foreach cell [all_registers -cells -rise_clock clk -edge_triggered] {
  dict set on_clk [get_full_name $cell] 1
}
foreach cell [all_registers -cells] {
  if {[get_property $cell is_clock_gate]} continue
  set name [get_full_name $cell]
  set copy [lindex [split $name /] 0]
  if {$copy ni $copies} {
    set copy $top
  }
  set clock_pins [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
  set data_pins [get_pins -quiet -of_objects $cell -filter "direction == input && is_register_clock == 0"]
  if {[dict exists $on_clk $name] && ![get_property $cell is_macro] && ![get_property $cell is_memory]} {
    dict lappend registers $copy {*}$clock_pins
  }
  if {$copy eq $top} {
    lappend top_starts {*}$clock_pins
    lappend top_ends {*}$data_pins
  } else {
    dict lappend partition_starts $copy {*}$clock_pins
    dict lappend partition_ends $copy {*}$data_pins
  }
}
set all_partition_starts [concat {*}[dict values $partition_starts]]
set all_partition_ends [concat {*}[dict values $partition_ends]]

# worst path to each endpoint, the worse one where an endpoint is in several groups
proc endpoint_paths {side args} {
  set found {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 {*}$args] {
    set name [get_full_name [get_property $end endpoint]]
    if {![dict exists $found $name] || [get_property $end slack] < [get_property [dict get $found $name] slack]} {
      dict set found $name $end
    }
  }
  return [dict values $found]
}

# worst slack, total negative slack and failing endpoints of a set of paths
proc slack_figures {ends} {
  set worst ""
  set total 0.0
  set failing 0
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  if {$worst eq ""} {
    return [list "" 0.0 0 0]
  }
  return [list $worst $total $failing [llength $ends]]
}

proc slack_line {figures} {
  lassign $figures worst total failing count
  if {$worst eq ""} {
    return "no paths"
  }
  format "worst %.1f ps, TNS %.1f ps, %d of %d endpoints failing" $worst $total $failing $count
}

# time every endpoint, then the paths by where they start and end
set start [clock milliseconds]
foreach check $sides {
  set ends [endpoint_paths $check]
  set end_slacks($check) [lmap end $ends { list [get_full_name [get_property $end endpoint]] [get_property $end slack] }]
  set figures [slack_figures $ends]
  report [expr {[lindex $figures 0] ne "" && [lindex $figures 0] >= 0 ? "PASS" : "FAIL"}] \
    [dict get {max setup min hold} $check] [slack_line $figures]
}

set groups [dict create \
  top [list $top_starts $top_ends] \
  into [list $top_starts $all_partition_ends] \
  out [list $all_partition_starts $top_ends]]
foreach copy $copies {
  dict set groups $copy [list [dict get $partition_starts $copy] [dict get $partition_ends $copy]]
}
set paths {}
foreach {group ends} $groups {
  lassign $ends from to
  dict set paths $group [endpoint_paths $side -from $from -to $to]
  note "$side_name $group" [slack_line [slack_figures [dict get $paths $group]]]
}
set crossing [concat [dict get $paths into] [dict get $paths out]]
set inside [concat {*}[lmap copy $copies { dict get $paths $copy }]]
note "$side_name cross" [slack_line [slack_figures $crossing]]
note "$side_name inside" [slack_line [slack_figures $inside]]
puts "flat timing: paths timed in [expr {([clock milliseconds] - $start) / 1000.0}] s"

# write the worst path of each group
set file $report_dir/paths.rpt
close [open $file w]
foreach {group ends} $groups {
  lassign $ends from to
  set text ""
  with_output_to_variable text {
    report_checks -path_delay $side -from $from -to $to -format full_clock -digits 1
  }
  set stream [open $file a]
  puts $stream "### $side_name, $group\n$text"
  close $stream
}

proc spread {values} {
  if {![llength $values]} {
    return "none"
  }
  set sorted [lsort -real $values]
  format "%d registers, %.1f to %.1f ps, mean %.1f ps" [llength $values] [lindex $sorted 0] [lindex $sorted end] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Insertion delay at the registers that launch or capture the crossing paths, and the skew,
# capture less launch, of each such pair, in both directions.
set port_registers {}
set file [open $report_dir/port_registers.rpt w]
puts $file "# launch and capture clock pins of the crossing paths, clock arrival in ps, skew in ps"
foreach direction {into out} {
  set skews {}
  foreach end [dict get $paths $direction] {
    set start_pin [get_property $end startpoint]
    set capture [get_property $end endpoint_clock_pin]
    if {![llength $capture] || [get_property $start_pin is_port] || [get_property [get_property $end endpoint] is_port]} continue
    set launch [lindex [get_pins -of_objects [get_cells -of_objects $start_pin] -filter "is_register_clock == 1"] 0]
    set launch_latency [latency $launch]
    set capture_latency [latency $capture]
    if {$launch_latency eq "" || $capture_latency eq ""} continue
    foreach pin [list $launch $capture] at [list $launch_latency $capture_latency] {
      set name [get_full_name $pin]
      set copy [lindex [split $name /] 0]
      dict set port_registers [expr {$copy in $copies ? $copy : $top}] $name $at
    }
    set skew [expr {$capture_latency - $launch_latency}]
    lappend skews [list $skew [get_full_name $launch] [get_full_name $capture]]
    puts $file [format "%s %.1f %s %.1f %.1f" [get_full_name $launch] $launch_latency [get_full_name $capture] \
      $capture_latency $skew]
  }
  if {![llength $skews]} {
    note "skew $direction" "no register pairs"
    continue
  }
  set skews [lsort -real -index 0 $skews]
  lassign [lindex $skews 0] least least_launch least_capture
  lassign [lindex $skews end] most most_launch most_capture
  note "skew $direction" [format "%d pairs, %.1f ps (%s to %s) to %.1f ps (%s to %s)" [llength $skews] \
    $least $least_launch $least_capture $most $most_launch $most_capture]
}
close $file
foreach level [lsort [dict keys $port_registers]] {
  note "arrival $level" "at crossing paths, [spread [dict values [dict get $port_registers $level]]]"
}

# Write the slack of every top endpoint and of every partition pin of each copy, for the
# comparison with the top timed on the partition's views. A partition pin's slack is that of its
# single leaf pin inside the copy: the port buffer's input, or the output buffer's output.
set file [open $report_dir/pins.tsv w]
puts $file "# kind\tname\tcheck\tslack_ps"
foreach check $sides {
  foreach end $end_slacks($check) {
    lassign $end name slack
    if {[lindex [split $name /] 0] in $copies} continue
    puts $file [format "end\t%s\t%s\t%.2f" $name $check $slack]
  }
}
foreach copy $copies {
  foreach pin [get_pins $copy/*] {
    set direction [get_property $pin direction]
    set leaves [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $pin]]]
    set leaves [lmap leaf $leaves {
      if {($direction eq "output") != ([get_property $leaf direction] eq "output")} continue
      if {[llength [get_property $leaf clocks]]} continue
      set leaf
    }]
    foreach check $sides {
      set slacks [lmap leaf $leaves {
        set slack [get_property $leaf slack_$check]
        if {![finite $slack]} continue
        set slack
      }]
      if {![llength $slacks]} continue
      puts $file [format "pin\t%s\t%s\t%.2f" [get_full_name $pin] $check [tcl::mathfunc::min {*}$slacks]]
    }
  }
}
close $file

# mean arrival at each level's registers, and the top register that the port budgets count from
set all_latencies {}
foreach level [lsort [dict keys $registers]] {
  set values {}
  foreach pin [dict get $registers $level] {
    set at [latency $pin]
    if {$at ne ""} {
      lappend values $at
    }
  }
  lappend all_latencies {*}$values
  dict set means $level [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  note "arrival $level" "at all registers of clk, [spread $values]"
}
set reference ""
if {[info exists outside] && [set at [lsearch $outside -reference_pin]] >= 0} {
  set reference [get_full_name [lindex $outside $at+1]]
}
report [expr {$reference ne "" && [lindex [split $reference /] 0] ni $copies ? "PASS" : "FAIL"}] port-budgets \
  [format "from %s at %.1f ps, mean of the top's registers %.1f ps, of all registers %.1f ps" \
    [expr {$reference eq "" ? "no reference pin" : $reference}] [expr {$reference eq "" ? 0 : [latency [get_pins $reference]]}] \
    [dict get $means $top] [expr {[tcl::mathop::+ {*}$all_latencies] / [llength $all_latencies]}]]

# compare with sign-off of the top on the partition's views, and of the partition alone
proc signoff_figure {level pattern} {
  set file $::signoff_dir/$level$::signoff_suffix/report.json
  if {![file readable $file]} {
    return ""
  }
  set stream [open $file]
  set text [read $stream]
  close $stream
  if {![regexp $pattern $text -> value]} {
    return ""
  }
  expr {$value * 1000.0}
}

# Each level's sign-off times its own paths and, against its port budgets, its half of the
# crossing paths, so the crossing paths count with both levels here.
set figure ${side_name}_slack_${mode}_${corner}_ns
set flat_top [lindex [slack_figures [concat [dict get $paths top] $crossing]] 0]
set flat_partition [lindex [slack_figures [concat $inside $crossing]] 0]
foreach level [list $top_level $partition] flat [list $flat_top $flat_partition] what {"top and crossing paths" "partition and crossing paths"} {
  set signed [signoff_figure $level "\"$figure\": (\[-+0-9.eE\]+)"]
  if {$signed eq "" || $flat eq ""} {
    note "compare $level" "no sign-off figure $figure in $signoff_dir/$level$signoff_suffix/report.json"
  } else {
    note "compare $level" [format "flat %.1f ps (%s), sign-off %.1f ps, flat less sign-off %.1f ps" \
      $flat $what $signed [expr {$flat - $signed}]]
  }
}
set signed [signoff_figure $top_level "\"port_skew/$mode/$corner/clk\",\[^\}\]*mean (\[0-9.\]+)"]
if {$signed ne ""} {
  note "compare arrival" [format "mean at the top's registers: flat %.1f ps, sign-off %.1f ps" [dict get $means $top] $signed]
}
finish
