# Scan chain order by clock leaf

# Order each chain again once the clock tree stands, so that the flops of one leaf follow each
# other. A link between two leaves meets their skew with no logic between QN and SI, and the
# hold repair pads it; a link within a leaf needs nothing. The chain keeps its flops, its first
# and its last flop, and a synchronizer's two stages stay together.
proc scan_buffer {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|TIE)} [$master getName]]} {
    return 0
  }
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
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc output_of {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getNet]
    }
  }
  return NULL
}

# the next scan flop after a net, through buffers and inverters
proc next_flop {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 64 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
          continue
        }
        set inst [$term getInst]
        if {[[$term getMTerm] getName] eq "SI"} {
          return $inst
        }
        if {[scan_buffer $inst] && [output_of $inst] ne "NULL"} {
          lappend further [output_of $inst]
        }
      }
    }
    set nets $further
  }
  return {}
}

set restitch_block [ord::get_db_block]
set report [open $stage_dir/chains.txt w]
set loose {}
set crossings_before 0
set crossings_after 0
for {set chain 0} {[set port [$restitch_block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {incr chain} {
  set flops {}
  set flop [next_flop [$port getNet]]
  while {$flop ne "" && [llength $flops] < 100000} {
    lappend flops $flop
    set flop [next_flop [output_of $flop]]
  }
  if {![llength $flops]} {
    continue
  }

  # units of one flop, or a synchronizer's two stages, with the leaf of their first flop
  set units {}
  for {set index 0} {$index < [llength $flops]} {incr index} {
    set flop [lindex $flops $index]
    set unit [list $flop]
    if {[regexp {\.first(\\?\[\d+\\?\])?\$} [$flop getName]] && $index + 1 < [llength $flops]} {
      incr index
      lappend unit [lindex $flops $index]
    }
    lappend units [list [[[$flop findITerm CLK] getNet] getName] $unit]
  }

  # The last flop drives the scan output, which the functional mode times as a port, so it must
  # be a working register: a spare flop on a free-running leaf of its own set the port skew 66 ps
  # off the mean. The last working unit ends the chain, and the scan output's loads move to it.
  set tail [expr {[llength $units] - 1}]
  while {$tail >= 0 && [string match spare_* [[lindex $units $tail 1 0] getName]]} {
    incr tail -1
  }
  if {$tail < 0} {
    error "restitch: chain $chain holds spare flops alone"
  }
  set last [lindex $units $tail]
  set old_tail [lindex $flops end]
  set tail_loads {}
  if {$tail != [llength $units] - 1} {
    set tail_net [output_of $old_tail]
    foreach term [$tail_net getITerms] {
      if {[$term isInputSignal]} {
        lappend tail_loads $term
      }
    }
    lappend tail_loads {*}[$tail_net getBTerms]
  }

  # leaves in the order in which the chain first reaches them, the last unit kept last
  set groups [dict create]
  foreach unit [lreplace $units $tail $tail] {
    dict lappend groups [lindex $unit 0] [lindex $unit 1]
  }
  set order {}
  dict for {leaf members} $groups {
    foreach unit $members {
      lappend order {*}$unit
    }
  }
  lappend order {*}[lindex $last 1]

  # link each flop's SI to the QN of the flop before it, where that changed
  set previous [lindex $order 0]
  foreach flop [lrange $order 1 end] {
    set before [lindex $flops [expr {[lsearch -exact $flops $flop] - 1}]]
    if {$before ne $previous} {
      set si [$flop findITerm SI]
      lappend loose [[$si getNet] getName]
      $si disconnect
      $si connect [output_of $previous]
    }
    set previous $flop
  }
  if {[llength $tail_loads]} {
    set tail_net [output_of [lindex $order end]]
    foreach load $tail_loads {
      $load disconnect
      $load connect $tail_net
    }
    puts "restitch: chain $chain ends on [[lindex $order end] getName] in place of [$old_tail getName]"
  }
  puts $report "chain $chain length [llength $order]"
  foreach flop $order {
    puts $report "  [$flop getName]"
  }
  foreach {list counter} [list $flops crossings_before $order crossings_after] {
    set leaf {}
    foreach flop $list {
      set here [[[$flop findITerm CLK] getNet] getName]
      if {$leaf ne "" && $here ne $leaf} {
        incr $counter
      }
      set leaf $here
    }
  }
}

close $report

# take out the buffers of the old links, which now drive nothing
set removed 0
while {[llength $loose]} {
  set net [$restitch_block findNet [lindex $loose 0]]
  set loose [lrange $loose 1 end]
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
  if {$loads || [llength $drivers] != 1 || ![scan_buffer [lindex $drivers 0]]} {
    continue
  }
  set inst [lindex $drivers 0]
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
      lappend loose [[$term getNet] getName]
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
}
puts "restitch: leaf crossings on the chains $crossings_before before, $crossings_after after, $removed link buffers removed"
