# Clock tree

set corners {SS FF}
source flow/common/open.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# price clock wires on the layer that the trunks take
set_wire_rc -clock -layer $clock_wire_layer

# Take the memories' clock pins off the clock before the tree is built. The tree builder would
# give them a tree of their own, clocked well ahead of the registers, which costs hold buffers
# on every memory output path; they join the register tree below instead.
set clock_net [[$block findBTerm clk] getNet]
set memory_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    if {[$pin getNet] eq $clock_net} {
      $pin disconnect
      lappend memory_pins $pin
    }
  }
}
puts "clock: [llength $memory_pins] memory clock pins held off the tree"

# hold the spare flops off the tree too
source flow/common/spare_clocks.tcl
set spare_pins [hold_spare_clocks $block]

# Split each clock gate that clocks more than gate_sinks registers into copies of gate_cell, one
# for each group of nearby registers, cut in halves along the longer side until each is small
# enough. A copy stands among its registers and drives them as a leaf, so its enable gets back the
# time that one gate at the head of a large subtree takes from it (120 ps ahead of the registers
# at the window register, whose enable comes straight from a port).
proc halves {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set middle [expr {[llength $sorted] / 2}]
  return [concat [halves [lrange $sorted 0 [expr {$middle - 1}]] $limit] \
                 [halves [lrange $sorted $middle end] $limit]]
}
set copies 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach term [$gated getITerms] {
    if {[$term isInputSignal]} {
      lassign [$term getAvgXY] found x y
      lappend sinks [list $term $x $y]
    }
  }
  set groups [halves $sinks $gate_sinks]
  if {[llength $groups] < 2} {
    continue
  }
  set master [$db findMaster $gate_cell]
  $gate swapMaster $master
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set copy [odb::dbInst_create $block $master "[$gate getName]_copy$index"]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gated getName]_copy$index"]
    [$copy findITerm GCLK] connect $net
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      lassign $sink term x y
      $term disconnect
      $term connect $net
      incr sum_x $x
      incr sum_y $y
    }
    $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $copy setPlacementStatus PLACED
    incr copies
  }
  puts "clock: [$gate getName] split into [llength $groups] gates of [lmap group $groups { llength $group }] registers"
}
if {$copies} {
  source flow/common/supplies.tcl
  detailed_placement
}

# build the tree for clk
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  {*}[tool_options clock_tree_synthesis]

# the driver of a net, or nothing
proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return {}
}

# 1 if a clock net reaches the clock port through buffers alone
proc ungated {net} {
  upvar clock_net clock_net
  while {$net ne $clock_net} {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 1
}

# gather the ungated buffers that drive register clock pins
set leaves {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set driver [driver_of $net]
  if {$driver ne "" && [dict exists $leaves [[$driver getInst] getName]] == 0 && [ungated $net]} {
    dict set leaves [[$driver getInst] getName] [$driver getInst]
  }
}
puts "clock: [dict size $leaves] ungated leaf buffers"

# Hang each memory on the register tree: a copy of the nearest leaf buffer, fed from that
# buffer's input, drives the memory's clock pin, so the memory sits at the depth of the registers.
foreach pin $memory_pins {
  lassign [$pin getAvgXY] found x y
  set best {}
  dict for {name leaf} $leaves {
    lassign [$leaf getLocation] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $leaf]
    }
  }
  set leaf [lindex $best 1]
  set memory [[$pin getInst] getName]
  set buffer [odb::dbInst_create $block [$leaf getMaster] "${memory}_clock_buffer"]
  set net [odb::dbNet_create $block "${memory}_clock"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "clock: $memory hangs on [$leaf getName]"
}

# hang the spare flops on the leaves of registers and memories
hang_spare_clocks $block $spare_pins $memories
source flow/common/supplies.tcl
detailed_placement
tool_step clock_tree_extended

# Read the constraints again with the tree built, so that port budgets count from the mean clock
# arrival at the registers.
source flow/common/restitch.tcl
set ::clock_tree_built 1
read_sdc constraints/$design/func.sdc
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# repair limits, setup and hold at SS and FF, then legalize
repair_design -slew_margin $limit_margin -cap_margin $limit_margin {*}[tool_options repair_design]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
rehang_spare_clocks $block $memories
detailed_placement
optimize_mirroring
check_placement

# report the tree and the worst paths at each corner
report_cts -out_file $stage_dir/cts.rpt
set report $stage_dir/timing.rpt
report_clock_skew > $report
foreach corner $corners {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -digits 1 >> $report
  report_checks -path_delay min -scenes $corner -group_path_count 10 -digits 1 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

source flow/common/figures.tcl
source flow/common/save.tcl
