# Port register skew repair

set corners {SS FF}
set ::clock_tree_built 1
source flow/common/open.tcl
tool_step timing
set_wire_rc -clock -layer $clock_wire_layer
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_sdc constraints/$design/func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
global_route -start_incremental

# Sign-off holds each register of clk that a data port reaches, or that
# reaches one, to 35.45 ps (5% of the period) from the mean arrival at those
# registers, at every corner. The clock stage hangs the coil memories from
# the parents of their nearest leaves, which can stretch a parent net so
# that a leaf at its far end runs late: on run 23's kspace_engine the leaf
# of the ring node's STATUS registers, with the last flop of a scan chain
# that drives scan_out[6], sat 44 ps late at FF at the end of a net that
# also feeds the eight north coil memories. A leaf that clocks a port
# register beyond the bound below is fed from one level higher up the
# tree, on a branch of its own. A leaf that also clocks a coil memory
# stays, since the memory's read paths hold no margin for an earlier clock.
# The bound leaves 10 ps for sign-off's extraction and the typical corner,
# which the flow does not time, and the stage stops when a port register
# still lies beyond the check's limit less that margin's third.
set skew_bound 25.0
set skew_stop 32.0
set untimed_ports {clk ring_clk rst_n ring_rst_n scan_en test_mode}

# the registers that a port reaches through logic, or that reach a port
proc flop {inst} {
  return [regexp {^SDF[HL]x} [[$inst getMaster] getName]]
}

proc logic {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![flop $inst] && ![string match ICG* [$master getName]]}]
}

proc port_registers {block untimed} {
  set registers [dict create]
  foreach port [$block getBTerms] {
    if {[$port getName] in $untimed || [$port getNet] eq "NULL"} {
      continue
    }
    set direction [$port getIoType]
    set nets [list [$port getNet]]
    set seen [dict create]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach term [$net getITerms] {
        set inst [$term getInst]
        if {$direction eq "INPUT" && [$term isInputSignal]} {
          set wanted isOutputSignal
        } elseif {$direction eq "OUTPUT" && [$term isOutputSignal]} {
          set wanted isInputSignal
        } else {
          continue
        }
        if {[flop $inst]} {
          dict set registers [$inst getName] $inst
        } elseif {[logic $inst]} {
          foreach other [$inst getITerms] {
            if {[$other $wanted] && [$other getNet] ne "NULL"} {
              lappend nets [$other getNet]
            }
          }
        }
      }
    }
  }
  return [dict values $registers]
}

# rising clk arrival at a clock pin, the middle of its early and late figure
proc clk_arrival {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# arrival of each clk port register at each corner, and their mean
set registers {}
set arrivals [dict create]
set mean [dict create]
foreach inst [port_registers $block $untimed_ports] {
  set pin [get_pins -quiet "[$inst getName]/CLK"]
  set found 1
  foreach corner $corners {
    set value [clk_arrival $pin $corner]
    if {$value eq ""} {
      set found 0
      break
    }
    dict set arrivals [$inst getName] $corner $value
  }
  if {$found} {
    lappend registers $inst
  }
}
foreach corner $corners {
  set sum 0.0
  foreach inst $registers {
    set sum [expr {$sum + [dict get $arrivals [$inst getName] $corner]}]
  }
  dict set mean $corner [expr {$sum / [llength $registers]}]
}
puts [format "skew: %d port registers of clk, mean arrival %.1f ps at SS and %.1f ps at FF" \
  [llength $registers] [dict get $mean SS] [dict get $mean FF]]

# the farthest from the mean at either corner
proc offset {name} {
  set most 0.0
  foreach corner $::corners {
    set away [expr {[dict get $::arrivals $name $corner] - [dict get $::mean $corner]}]
    if {abs($away) > abs($most)} {
      set most $away
    }
  }
  return $most
}

# the buffer that drives a net, or nothing
proc buffer_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal] && [string match BUF* [[[$term getInst] getMaster] getName]]} {
      return [$term getInst]
    }
  }
  return {}
}

# the late leaves of the port registers beyond the bound
set late [dict create]
foreach inst $registers {
  set name [$inst getName]
  set away [offset $name]
  if {abs($away) <= $skew_bound} {
    continue
  }
  if {$away < 0} {
    error [format "skew: %s runs %.1f ps early, which the stage does not mend" $name $away]
  }
  set leaf_net [[$inst findITerm CLK] getNet]
  set leaf [buffer_of $leaf_net]
  if {$leaf eq ""} {
    error "skew: $name has no leaf buffer"
  }
  set memory 0
  foreach term [$leaf_net getITerms] {
    if {[[[$term getInst] getMaster] isBlock]} {
      set memory 1
    }
  }
  if {$memory} {
    puts [format "skew: %s %+.1f ps from the mean, on the leaf of a coil memory, kept" $name $away]
    continue
  }
  dict lappend late [$leaf getName] [list $name $away]
}

# feed each late leaf from the net above its parent buffer
set touched [dict create]
set report [open $stage_dir/moved.txt w]
puts $report [format "%-24s %-24s %-24s %s" leaf "parent net" "new net" "port registers, ps from the mean"]
dict for {name found} $late {
  set leaf [$block findInst $name]
  set term [$leaf findITerm A]
  set parent_net [$term getNet]
  set parent [buffer_of $parent_net]
  if {$parent eq ""} {
    error "skew: the parent of $name is no buffer"
  }
  set net [[$parent findITerm A] getNet]
  set kept [lmap object [list $leaf $parent_net $net] {if {![$object isDoNotTouch]} continue; $object setDoNotTouch 0; set object}]
  $term disconnect
  $term connect $net
  foreach object $kept {
    $object setDoNotTouch 1
  }
  dict set touched [$parent_net getName] $parent_net
  dict set touched [$net getName] $net
  set registers_text [join [lmap entry $found {format "%s %+.1f" {*}$entry}] ", "]
  puts $report [format "%-24s %-24s %-24s %s" $name [$parent_net getName] [$net getName] $registers_text]
  puts "skew: $name moves from [$parent_net getName] to [$net getName], for $registers_text"
}
close $report

# route the touched clock nets again: their wires go, the incremental global
# route gives them guides, and detailed routing routes them
if {[dict size $touched]} {
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -verbose
  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route -output_drc $stage_dir/route_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
}
puts "skew: [dict size $late] leaves fed anew, [dict size $touched] clock nets routed again"

# The new arrivals move paths through the touched nets' other sinks, so
# repair on the extracted wires as the route stage does.
if {[dict size $touched]} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  read_sdc constraints/$design/func.sdc
  set_propagated_clock [all_clocks]
  tool_step routed
}

# count the router's markers
detailed_route -check_only -output_drc $stage_dir/drc.rpt
set markers 0
if {[file exists $stage_dir/drc.rpt]} {
  set file [open $stage_dir/drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
set stage_figures [list "router_violations $markers" "leaves_fed_anew [dict size $late]"]

source flow/common/save.tcl

# time the extracted wires at each corner, with the late registers' arrivals
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_sdc constraints/$design/func.sdc
set_propagated_clock [all_clocks]
set report $stage_dir/timing.rpt
report_clock_skew > $report
set lines {}
foreach corner $corners {
  dict for {name found} $late {
    foreach entry $found {
      lassign $entry register away
      lappend lines [format "%s at %s: %.1f ps, mean before the change %.1f ps" $register $corner \
        [clk_arrival [get_pins "$register/CLK"] $corner] [dict get $mean $corner]]
    }
  }
}
set file [open $report a]
puts $file [join $lines "\n"]
close $file
foreach line $lines {
  puts "skew: $line"
}

# stop on a port register that still lies too far from the new mean
foreach corner $corners {
  set sum 0.0
  set values [dict create]
  foreach inst $registers {
    set value [clk_arrival [get_pins "[$inst getName]/CLK"] $corner]
    dict set values [$inst getName] $value
    set sum [expr {$sum + $value}]
  }
  set centre [expr {$sum / [llength $registers]}]
  set worst 0.0
  set worst_name {}
  dict for {name value} $values {
    if {abs($value - $centre) > abs($worst)} {
      set worst [expr {$value - $centre}]
      set worst_name $name
    }
  }
  puts [format "skew: at %s the port registers lie within %.1f ps of their mean %.1f ps, the most %s" \
    $corner [expr {abs($worst)}] $centre $worst_name]
  if {abs($worst) > $skew_stop} {
    error [format "skew: %s lies %.1f ps from the mean at %s, over %.1f ps" $worst_name $worst $corner $skew_stop]
  }
}
foreach corner $corners {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -digits 1 >> $report
  report_checks -path_delay min -scenes $corner -group_path_count 10 -digits 1 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
source flow/common/figures.tcl
