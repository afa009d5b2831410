# Spare flops on the clock tree

# Take the spare flops' clock pins off their clocks before the tree is built, and note each pin
# with its clock net. Left on, they would get leaves of their own wherever a cluster stands away
# from working registers, and an ECO that uses them would then add a branch to the tree.
proc hold_spare_clocks {block} {
  set held {}
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      continue
    }
    lappend held [list $pin [$pin getNet]]
    $pin disconnect
  }
  puts "clock: [llength $held] spare flop clock pins held off the tree"
  return $held
}

# the clock net that a net reaches through buffers alone, or nothing
proc buffered_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return $net
    }
    set driver {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return {}
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

# Hang each held pin on the nearest leaf of its clock that clocks working registers: a net that
# a tree buffer drives, ungated, to register clock pins.
proc hang_spare_clocks {block held} {
  set leaves {}
  set seen {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [$net getName] in $seen} {
      continue
    }
    lappend seen [$net getName]
    set driver {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set root [buffered_root $net]
    if {$root ne ""} {
      lappend leaves [list $net $root {*}[$driver getLocation]]
    }
  }

  foreach entry $held {
    lassign $entry pin root
    lassign [$pin getAvgXY] found x y
    set best {}
    foreach leaf $leaves {
      lassign $leaf net leaf_root lx ly
      if {$leaf_root ne $root} {
        continue
      }
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $net]
      }
    }
    if {$best eq ""} {
      error "clock: no leaf of [$root getName] for [[$pin getInst] getName]"
    }
    $pin connect [lindex $best 1]
  }
  puts "clock: [llength $held] spare flops hung on [llength $leaves] register leaves"
}
