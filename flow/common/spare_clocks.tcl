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

# the clock port's net that a net comes from, through tree buffers and clock gates, or nothing
proc clock_source {net} {
  return [lindex [clock_path $net] 0]
}

# The clock port's net that a net comes from, whether a clock gate lies on the way, and the
# enable net of the gate nearest the net; an empty source where the tree cannot be followed.
proc clock_path {net} {
  set gated 0
  set enable {}
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [list $net $gated $enable]
    }
    set driver {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set master [[$driver getMaster] getName]
    if {[string match BUF* $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      if {!$gated} {
        set enable [[[$driver findITerm ENA] getNet] getName]
      }
      set gated 1
      set net [[$driver findITerm CLK] getNet]
    } else {
      return {}
    }
  }
  return {}
}

# the distance from a point to the nearest sink of each leaf of a clock
proc leaf_distances {sinks source x y free_only} {
  set nearest [dict create]
  foreach sink $sinks {
    lassign $sink net sink_source sx sy gated
    if {$sink_source ne $source || ($free_only && $gated)} {
      continue
    }
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {![dict exists $nearest $net] || $distance < [dict get $nearest $net]} {
      dict set nearest $net $distance
    }
  }
  return $nearest
}

proc least {distances} {
  set best {}
  dict for {net distance} $distances {
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# Hang each held pin on a leaf of its clock: a net that a tree buffer or a clock gate drives to
# the clock pins of working registers or memories. Most registers of the partition sit behind
# clock gates, a free-running leaf can lie 60 um from a cluster among the weight memories, and a
# cluster among the top's coil memories can lie 76 um from any register. The leaf whose nearest
# sink is closest takes the flop, with 3 um added for each spare flop that it took already, so
# that a cluster spreads over the leaves around it.
#
# A flop behind a clock gate clocks only while the gate's enable is high, so a change that uses
# it as a plain register would fail. Two kinds of flop therefore take free-running leaves alone:
# those that the level reserves for a planned change (spare_reserved: the nearest flops of a
# clock to a register of the logic that the change joins), and in each cluster one flop of each
# clock where a free-running leaf of that clock has a sink within spare_free_reach.
proc hang_spare_clocks {block held memories} {
  set sinks {}
  set sources [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]]} {
      continue
    }
    if {[regexp {^(SDF|DFF)} $master]} {
      set pin [$inst findITerm CLK]
    } elseif {$master in $memories} {
      set pin [$inst findITerm clk]
    } else {
      continue
    }
    set net [$pin getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {![dict exists $sources $net]} {
      set driver {}
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
          set driver [[$term getInst] getMaster]
        }
      }
      set path {}
      if {$driver ne "" && [regexp {^(BUF|ICG)} [$driver getName]]} {
        set path [clock_path $net]
      }
      dict set sources $net $path
    }
    lassign [dict get $sources $net] source gated
    if {$source ne ""} {
      lassign [$pin getAvgXY] found x y
      lappend sinks [list $net $source $x $y $gated]
    }
  }

  # choose the flops that take free-running leaves alone, once for the whole level
  if {![info exists ::spare_free_only]} {
    set ::spare_free_only [dict create]
    foreach reservation $::spare_reserved {
      lassign $reservation purpose clock pattern count
      set anchor {}
      foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
          set anchor $inst
          break
        }
      }
      if {$anchor eq ""} {
        error "clock: no register $pattern for the spare flops of $purpose"
      }
      lassign [$anchor getLocation] ax ay
      set ranked {}
      foreach entry $held {
        lassign $entry pin source
        set inst [$pin getInst]
        if {[$source getName] ne $clock || [dict exists $::spare_free_only [$inst getName]]} {
          continue
        }
        lassign [$inst getLocation] x y
        lappend ranked [list [expr {hypot($x - $ax, $y - $ay)}] [$inst getName]]
      }
      foreach pick [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]] {
        dict set ::spare_free_only [lindex $pick 1] $purpose
        puts "clock: [lindex $pick 1] reserved for $purpose, [format %.1f [ord::dbu_to_microns [expr {int([lindex $pick 0])}]]] um from [$anchor getName]"
      }
    }
    set reach [ord::microns_to_dbu $::spare_free_reach]
    set groups [dict create]
    foreach entry $held {
      lassign $entry pin source
      set inst [$pin getInst]
      if {[regexp {^(spare_\d+_\d+)_} [$inst getName] -> cluster]} {
        dict lappend groups "$cluster [$source getName]" $entry
      }
    }
    set clusters 0
    dict for {key entries} $groups {
      set best {}
      foreach entry $entries {
        lassign $entry pin source
        set inst [$pin getInst]
        if {[dict exists $::spare_free_only [$inst getName]]} {
          set best {}
          break
        }
        lassign [$inst getLocation] x y
        set distance [least [leaf_distances $sinks $source $x $y 1]]
        if {$distance ne "" && $distance <= $reach && ($best eq "" || $distance < [lindex $best 0])} {
          set best [list $distance [$inst getName]]
        }
      }
      if {$best ne ""} {
        dict set ::spare_free_only [lindex $best 1] "[lindex $key 0] [lindex $key 1]"
        incr clusters
      }
    }
    puts "clock: [dict size $::spare_free_only] spare flops take free-running leaves alone, $clusters by cluster"
  }

  set taken [dict create]
  set step [ord::microns_to_dbu 3.0]
  foreach entry $held {
    lassign $entry pin source
    set inst [$pin getInst]
    lassign [$inst getLocation] x y
    set nearest [leaf_distances $sinks $source $x $y [dict exists $::spare_free_only [$inst getName]]]
    set best {}
    dict for {net distance} $nearest {
      set cost [expr {$distance + $step * ([dict exists $taken $net] ? [dict get $taken $net] : 0)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $net]
      }
    }
    if {$best eq ""} {
      error "clock: no leaf of [$source getName] for [[$pin getInst] getName]"
    }
    set net [lindex $best 1]
    $pin connect $net
    dict incr taken $net
  }
  puts "clock: [llength $held] spare flops hung on [dict size $taken] register leaves"

  # Centre the driver of a leaf among its loads, and give it the strongest clock buffer, where
  # the spare flops took the leaf over 15 um beyond its own loads: among the top's coil memories
  # a memory's clock buffer drove flops 35 um off at 79 ps of slew (60 at most at TT). A memory's
  # clock buffer that took spare flops nearer gets the strongest buffer alone: with three flops
  # 8 um off its slew was 62 ps.
  set reach [ord::microns_to_dbu 15.0]
  set strong [[ord::get_db] findMaster [lindex $::clock_buffers end]]
  set moved 0
  set sized 0
  dict for {net count} $taken {
    set driver {}
    set loads {}
    set memory 0
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      } else {
        lassign [$term getAvgXY] found x y
        lappend loads [list $x $y [string match spare_* [[$term getInst] getName]]]
        if {[[[$term getInst] getMaster] isBlock]} {
          set memory 1
        }
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    lassign [$driver getLocation] dx dy
    set far_spare 0
    set far_working 0
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      lassign $load x y spare
      set distance [expr {abs($x - $dx) + abs($y - $dy)}]
      if {$spare} {
        set far_spare [expr {max($far_spare, $distance)}]
      } else {
        set far_working [expr {max($far_working, $distance)}]
      }
      incr sum_x $x
      incr sum_y $y
    }
    if {$far_spare > $reach && $far_spare > $far_working} {
      $driver swapMaster $strong
      $driver setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
      $driver setPlacementStatus PLACED
      incr moved
    } elseif {$memory} {
      $driver swapMaster $strong
      incr sized
    }
  }
  puts "clock: $moved leaf buffers centred among their loads with the spare flops, $sized memory clock buffers sized up"
}

# Hang again the spare flops whose leaf lost its registers to a later repair of the tree, and
# remove the leaf buffers that are left driving nothing.
proc rehang_spare_clocks {block memories} {
  set held {}
  set orphans {}
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    set pin [$inst findITerm CLK]
    set net [$pin getNet]
    set working 0
    set driver {}
    foreach term [$net getITerms] {
      set other [$term getInst]
      if {[$term isOutputSignal]} {
        set driver $other
      } elseif {![string match spare_* [$other getName]]} {
        set working 1
      }
    }
    if {$working} {
      continue
    }
    lappend held [list $pin [clock_source $net]]
    $pin disconnect
    if {$driver ne "" && $driver ni $orphans} {
      lappend orphans $driver
    }
  }
  if {![llength $held]} {
    return
  }
  hang_spare_clocks $block $held $memories

  set removed 0
  foreach driver $orphans {
    set output [$driver findITerm Y]
    if {$output eq "NULL" || [llength [[$output getNet] getITerms]] > 1} {
      continue
    }
    set net [$output getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
  }
  puts "clock: [llength $held] spare flops hung again, $removed leaf buffers removed"
}
