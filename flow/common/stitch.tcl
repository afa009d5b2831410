# Scan chain stitching by location

source flow/common/open.tcl

set block [ord::get_db_block]

# gather the scan flops with their places
set flops [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]x\d_} [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    dict set flops [$inst getName] [list $inst $x $y]
  }
}

# A synchronizer's first stage feeds its second stage alone, so the chain goes from the one
# straight into the other, and a chain never ends on a first stage.
set units {}
set paired {}
dict for {name entry} $flops {
  if {[regexp {^(.*)\.first(\[\d+\].*)$} $name -> scope bit]} {
    set second [dict keys $flops "$scope.q$bit"]
    if {[llength $second] != 1} {
      error "stitch: no second stage found for synchronizer stage $name"
    }
    lappend units [list [lindex $entry 1] [lindex $entry 2] [list [lindex $entry 0] [lindex [dict get $flops $second] 0]]]
    lappend paired $second
  }
}
dict for {name entry} $flops {
  if {[regexp {\.first\[\d+\]} $name] || $name in $paired} {
    continue
  }
  lappend units [list [lindex $entry 1] [lindex $entry 2] [list [lindex $entry 0]]]
}
set total [dict size $flops]
puts "stitch: $total scan flops in [llength $units] units, $scan_chains chains"

# Cut the core into one band a chain, from south to north, each with an equal count of flops.
# Each chain runs west from the ports along the lower half of its band and back east along the
# upper half, so that it starts and ends next to the east edge.
set units [lsort -integer -index 1 $units]
set chains {}
set band {}
set count 0
set chain 0
foreach unit $units {
  lappend band $unit
  incr count [llength [lindex $unit 2]]
  if {$count >= ($chain + 1) * $total / double($scan_chains) && $chain < $scan_chains - 1} {
    lappend chains $band
    set band {}
    incr chain
  }
}
lappend chains $band

proc net_of {term name} {
  upvar block block
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $term connect $net
  }
  return $net
}

set report [open $stage_dir/chains.txt w]
set old_nets {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set band [lsort -integer -index 1 [lindex $chains $chain]]
  set half [expr {[llength $band] / 2}]
  set lower [lsort -integer -decreasing -index 0 [lrange $band 0 [expr {$half - 1}]]]
  set upper [lsort -integer -index 0 [lrange $band $half end]]
  set order {}
  foreach unit [concat $lower $upper] {
    lappend order {*}[lindex $unit 2]
  }

  # scan_in feeds the first flop, each flop's QN the next one's SI
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [net_of $scan_in "scan_in\[$chain\]"]
  set index 0
  foreach inst $order {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [net_of [$inst findITerm QN] "scan_${chain}_$index"]
    incr index
  }

  # the last QN drives scan_out in place of its tie
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {[$scan_out getNet] ne "NULL"} {
    lappend old_nets [[$scan_out getNet] getName]
    $scan_out disconnect
  }
  $scan_out connect $previous

  puts $report "chain $chain length [llength $order]"
  foreach inst $order {
    puts $report "  [$inst getName]"
  }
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
  set removable 1
  foreach inst $drivers {
    if {![regexp {^(TIE|BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set removable 0
    }
  }
  if {!$removable} {
    continue
  }
  foreach inst $drivers {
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
puts "stitch: [llength $chains] chains of [lmap band $chains { tcl::mathop::+ {*}[lmap unit $band { llength [lindex $unit 2] }] }] flops, $removed ties and buffers removed"

source flow/common/save.tcl
