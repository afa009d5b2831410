# Metal-only changes on spare cells

# A change rewires spare cells that stand placed since the base layout: it adds, moves or resizes
# no cell, and routes again only the nets whose pins it changes.
source flow/common/spare_clocks.tcl
set eco_block [ord::get_db_block]
set eco_used {}
set eco_nets {}
set eco_endpoints {}
set eco_unchained {}
set eco_roles [dict create]

# the one instance whose name matches a pattern
proc eco_find {pattern} {
  set found {}
  foreach inst [$::eco_block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] instances match $pattern"
  }
  return [lindex $found 0]
}

# the net on a pin, which must have one
proc eco_net {inst pin} {
  set term [$inst findITerm $pin]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    error "eco: [$inst getName]/$pin has no net"
  }
  return [$term getNet]
}

# the net of a port, after the input buffer that the flow puts at the pin
proc eco_port_net {name} {
  set port [$::eco_block findBTerm $name]
  if {$port eq "NULL"} {
    error "eco: no port $name"
  }
  set net [$port getNet]
  set loads [lmap term [$net getITerms] {if {[$term isOutputSignal]} continue; set term}]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set net [eco_net [[lindex $loads 0] getInst] Y]
  }
  return $net
}

# a net whose pins change, so that its wires are routed again
proc eco_touch {net} {
  if {$net ni $::eco_nets} {
    lappend ::eco_nets $net
  }
}

# Of the nets that buffers and inverters copy from a net, the one of the given polarity (0 alike,
# 1 inverted) whose driver is nearest an instance, so that a new load takes the copy at hand.
proc eco_copy_of {net inverted near} {
  lassign [$near getLocation] x y
  set best {}
  set front [list [list $net 0]]
  set seen {}
  while {[llength $front]} {
    set next {}
    foreach entry $front {
      lassign $entry candidate polarity
      if {$candidate in $seen} {
        continue
      }
      lappend seen $candidate
      if {$polarity == $inverted} {
        foreach term [$candidate getITerms] {
          if {[$term isOutputSignal]} {
            lassign [[$term getInst] getLocation] dx dy
            set distance [expr {hypot($dx - $x, $dy - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
              set best [list $distance $candidate]
            }
          }
        }
      }
      foreach term [$candidate getITerms] {
        set cell [$term getInst]
        set master [[$cell getMaster] getName]
        if {[$term isOutputSignal] || [string match spare_* [$cell getName]] || ![regexp {^(BUF|INV)} $master]} {
          continue
        }
        set output [[$cell findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend next [list $output [expr {$polarity ^ [string match INV* $master]}]]
        }
      }
    }
    set front $next
  }
  if {$best eq ""} {
    error "eco: no copy of [$net getName] of polarity $inverted"
  }
  return [lindex $best 1]
}

# a net by its name in the RTL, whose brackets the database keeps escaped
proc eco_find_net {name} {
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set net [$::eco_block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  error "eco: no net $name"
}

# Whether a spare cell's inputs are all on tie cells and its outputs drive nothing. A spare
# flop's output already drives the next flop of its scan chain.
proc eco_free {inst} {
  set flop [string match SDF* [[$inst getMaster] getName]]
  foreach term [$inst getITerms] {
    set mterm [$term getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getName] in {CLK SE SI}} {
      continue
    }
    set net [$term getNet]
    if {[$term isOutputSignal]} {
      if {!$flop && $net ne "NULL" && [llength [$net getITerms]] > 1} {
        return 0
      }
    } else {
      if {$net eq "NULL"} {
        return 0
      }
      set tied 0
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
          set tied 1
        }
      }
      if {!$tied} {
        return 0
      }
    }
  }
  return 1
}

# Take the free spare cell of a kind nearest an instance, or the named spare cell.
proc eco_spare {pattern near} {
  if {[string match spare_* $pattern] && ![string match *\\** $pattern]} {
    set inst [eco_find $pattern]
    if {$inst in $::eco_used || ![eco_free $inst]} {
      error "eco: $pattern is not free"
    }
    lappend ::eco_used $inst
    return $inst
  }
  lassign [$near getLocation] x y
  set best {}
  foreach inst [$::eco_block getInsts] {
    if {![string match spare_* [$inst getName]] || ![string match $pattern [[$inst getMaster] getName]]
        || $inst in $::eco_used || ![eco_free $inst]} {
      continue
    }
    lassign [$inst getLocation] sx sy
    set distance [expr {hypot($sx - $x, $sy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $inst]
    }
  }
  if {$best eq ""} {
    error "eco: no free spare $pattern"
  }
  lappend ::eco_used [lindex $best 1]
  return [lindex $best 1]
}

# The spare flops that the base reserves for a purpose of the change: the nearest flops of its
# clock to the register that the change joins, by the rule of the clock stage (spare_reserved).
proc eco_reserved {purpose} {
  foreach reservation $::spare_reserved {
    lassign $reservation name clock pattern count
    if {$name ne $purpose} {
      continue
    }
    lassign [[eco_find $pattern] getLocation] ax ay
    set ranked {}
    foreach inst [$::eco_block getInsts] {
      if {![string match spare_* [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} {
        continue
      }
      set source [clock_source [eco_net $inst CLK]]
      if {$source eq "" || [$source getName] ne $clock} {
        continue
      }
      lassign [$inst getLocation] x y
      lappend ranked [list [expr {hypot($x - $ax, $y - $ay)}] $inst]
    }
    set flops [lmap pick [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]] {lindex $pick 1}]
    if {[llength $flops] != $count} {
      error "eco: [llength $flops] of $count spare flops on $clock for $purpose"
    }
    foreach inst $flops {
      if {$inst in $::eco_used || ![eco_free $inst]} {
        error "eco: reserved [$inst getName] is not free"
      }
      lappend ::eco_used $inst
    }
    return $flops
  }
  error "eco: no spare flops reserved for $purpose"
}

# Name the part that a used spare cell plays, for the used list and the checks that compare it with
# the sign-off configuration's crossings.
proc eco_role {inst role} {
  dict set ::eco_roles [$inst getName] $role
}

# Connect a pin to a net, taking it off its old net. The flow holds spare cells and their tie
# nets with dont_touch, which the change lifts for the moment of the edit alone.
proc eco_connect {inst pin net} {
  set term [$inst findITerm $pin]
  if {$term eq "NULL"} {
    error "eco: no pin [$inst getName]/$pin"
  }
  set held [list $inst $net]
  if {[$term getNet] ne "NULL"} {
    lappend held [$term getNet]
  }
  set kept [lmap object $held {if {![$object isDoNotTouch]} continue; $object setDoNotTouch 0; set object}]
  if {[$term getNet] ne "NULL"} {
    eco_touch [$term getNet]
    $term disconnect
  }
  $term connect $net
  eco_touch $net
  foreach object $kept {
    $object setDoNotTouch 1
  }
}

# the net that an output pin drives, made with the given name where it has none
proc eco_output {inst pin name} {
  set term [$inst findITerm $pin]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::eco_block $name]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $term connect $net
    $inst setDoNotTouch $kept
  }
  eco_touch $net
  return $net
}

# The tie net that holds a spare cell's inputs, to park a pin that a change frees.
proc eco_tie_net {inst} {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$term isOutputSignal]} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
        return $net
      }
    }
  }
  error "eco: no tie net at [$inst getName]"
}

# Route again what the change touched: the wires of each touched net are destroyed, the
# incremental global route gives them guides, and detailed routing routes them on the signal
# layers. Taps, fill and every other wire stay as they were.
proc eco_route {drc_report} {
  foreach net $::eco_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -verbose
  lassign [split $::signal_layers -] bottom top
  detailed_route -output_drc $drc_report -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
}

# Write the list of spare cells used, each with its role where it has one, and a table of each with
# its cluster, clock leaf, distance to the nearest cell of the logic that it joins, and the nets on
# its pins.
proc eco_tables {used_file table_file} {
  set used [open $used_file w]
  set table [open $table_file w]
  puts $table [format "%-26s %-22s %-10s %-30s %8s  %s" spare cell cluster leaf "logic um" pins]
  foreach inst $::eco_used {
    set role [expr {[dict exists $::eco_roles [$inst getName]] ? [dict get $::eco_roles [$inst getName]] : ""}]
    puts $used [string trimright "[$inst getName] $role"]
    regexp {^(spare_\d+_\d+)_} [$inst getName] -> cluster
    lassign [$inst getLocation] x y
    set nearest {}
    set pins {}
    set leaf -
    foreach term [$inst getITerms] {
      set mterm [$term getMTerm]
      set net [$term getNet]
      if {[$mterm getSigType] in {POWER GROUND} || $net eq "NULL"} {
        continue
      }
      if {[$mterm getName] eq "CLK"} {
        set leaf [$net getName]
        continue
      }
      if {[$mterm getName] eq "SE"} {
        continue
      }
      lappend pins "[$mterm getName]=[$net getName]"
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {[string match spare_* [$cell getName]] || [string match TIE* [[$cell getMaster] getName]]} {
          continue
        }
        lassign [$cell getLocation] ox oy
        set distance [ord::dbu_to_microns [expr {int(hypot($ox - $x, $oy - $y))}]]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
      }
    }
    puts $table [format "%-26s %-22s %-10s %-30s %8s  %s" [$inst getName] [[$inst getMaster] getName] $cluster \
      $leaf [expr {$nearest eq "" ? "-" : [format %.1f $nearest]}] [string trimright "[join $pins " "] [expr {$role eq "" ? "" : "role=$role"}]"]]
  }
  puts $table "cells used: [llength $::eco_used], nets routed again: [llength $::eco_nets]"
  close $used
  close $table
}
