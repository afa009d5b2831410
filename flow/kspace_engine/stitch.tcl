# Top level scan chains by clock and location

source flow/common/open.tcl

set block [ord::get_db_block]

# the clock port that reaches a clock pin, through buffers and clock gates
proc clock_root {term} {
  set net [$term getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return {}
}

# Move the second spare flop of each set to ring_clk in the clusters that lie
# within reach of a ring register, now that placement gives the ring node its
# place. Farther out a ring_clk flop would need a long branch of its own.
set ring_net [[$block findBTerm ring_clk] getNet]
set ring_places {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  if {[clock_root [$inst findITerm CLK]] eq "ring_clk"} {
    lappend ring_places [$inst getLocation]
  }
}
set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_\d+_\d+)_} [$inst getName] -> cluster]} {
    dict lappend clusters $cluster $inst
  }
}
set reach [ord::microns_to_dbu $ring_spare_reach]
set moved 0
set near 0
dict for {cluster members} $clusters {
  set sum_x 0
  set sum_y 0
  foreach inst $members {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $members]}]
  set y [expr {$sum_y / [llength $members]}]
  set nearest 1e12
  foreach place $ring_places {
    set nearest [expr {min($nearest, hypot([lindex $place 0] - $x, [lindex $place 1] - $y))}]
  }
  if {$nearest > $reach} {
    continue
  }
  incr near
  foreach inst $members {
    if {[string match *_flop1 [$inst getName]]} {
      set pin [$inst findITerm CLK]
      $pin disconnect
      $pin connect $ring_net
      incr moved
    }
  }
}
if {!$moved} {
  error "stitch: no spare cluster lies within $ring_spare_reach um of a ring register"
}
puts "stitch: $moved spare flops of $near clusters moved to ring_clk, [llength $ring_places] ring registers"

# gather the scan flops of each clock with their places
set domains [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]x\d_} [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_root [$inst findITerm CLK]]
  if {![dict exists $scan_clocks $clock]} {
    error "stitch: [$inst getName] is clocked from '$clock', which has no chain"
  }
  lassign [$inst getLocation] x y
  dict set domains $clock [$inst getName] [list $inst $x $y]
}

# A synchronizer's first stage must feed its second stage alone, so the
# chain runs from the one straight into the other and never ends on a first
# stage. A one-bit synchronizer's stages have no bit index, and a bus's
# index may stand escaped.
proc chain_units {flops} {
  set units {}
  set paired {}
  dict for {name entry} $flops {
    if {[regexp {^(.*)\.first((?:\\?\[\d+\\?\])?(?:\$.*)?)$} $name -> scope bit]} {
      set second "$scope.q$bit"
      if {![dict exists $flops $second]} {
        error "stitch: no second stage for synchronizer stage $name"
      }
      lappend units [list [lindex $entry 1] [lindex $entry 2] \
        [list [lindex $entry 0] [lindex [dict get $flops $second] 0]]]
      lappend paired $second
    }
  }
  dict for {name entry} $flops {
    if {[regexp {\.first(\\?\[\d+\\?\])?(\$.*)?$} $name] || $name in $paired} {
      continue
    }
    lappend units [list [lindex $entry 1] [lindex $entry 2] [list [lindex $entry 0]]]
  }
  return $units
}

proc net_of {term name} {
  global block
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $term connect $net
  }
  return $net
}

# Cut the spine into one column a chain, west to east, each with an equal
# count of flops. A chain enters from its scan input on the south edge and
# runs north to its scan output, turning at each row of units.
set first_chain 0
set old_nets {}
set report [open $stage_dir/chains.txt w]
dict for {clock count} $scan_clocks {
  set flops [dict get $domains $clock]
  set units [lsort -integer -index 0 [chain_units $flops]]
  set total [dict size $flops]
  set columns {}
  set column {}
  set filled 0
  foreach unit $units {
    lappend column $unit
    incr filled [llength [lindex $unit 2]]
    if {$filled >= ([llength $columns] + 1) * $total / double($count) && [llength $columns] < $count - 1} {
      lappend columns $column
      set column {}
    }
  }
  lappend columns $column

  for {set index 0} {$index < $count} {incr index} {
    set chain [expr {$first_chain + $index}]
    set order {}
    set step 0
    set bucket [ord::microns_to_dbu 2.0]
    foreach unit [lsort -integer -index 1 [lindex $columns $index]] {
      lappend rows([expr {[lindex $unit 1] / $bucket}]) $unit
    }
    foreach key [lsort -integer [array names rows]] {
      set direction [expr {$step % 2 ? "-decreasing" : "-increasing"}]
      foreach unit [lsort -integer $direction -index 0 $rows($key)] {
        lappend order {*}[lindex $unit 2]
      }
      incr step
    }
    array unset rows

    # scan_in feeds the first flop, each flop's QN the next one's SI
    set previous [net_of [$block findBTerm "scan_in\[$chain\]"] "scan_in\[$chain\]"]
    set link 0
    foreach inst $order {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $previous
      set previous [net_of [$inst findITerm QN] "scan_${chain}_$link"]
      incr link
    }

    # the last QN drives scan_out in place of its tie
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {[$scan_out getNet] ne "NULL"} {
      lappend old_nets [[$scan_out getNet] getName]
      $scan_out disconnect
    }
    $scan_out connect $previous

    puts "stitch: chain $chain on $clock, [llength $order] flops"
    puts $report "chain $chain clock $clock length [llength $order]"
    foreach inst $order {
      puts $report "  [$inst getName]"
    }
  }
  incr first_chain $count
}
close $report

# remove the ties and buffers that drove the scan outputs and now drive nothing
set removed 0
while {[llength $old_nets]} {
  set net [$block findNet [lindex $old_nets 0]]
  set old_nets [lrange $old_nets 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set loads 0
  set drivers {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      lappend drivers [$term getInst]
    } else {
      incr loads
    }
  }
  if {$loads} {
    continue
  }
  foreach inst $drivers {
    if {![regexp {^(TIE|BUF|INV|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        lappend old_nets [[$term getNet] getName]
      }
    }
    odb::dbInst_destroy $inst
    incr removed
  }
  odb::dbNet_destroy $net
}
puts "stitch: $removed ties and buffers removed"

source flow/common/save.tcl
