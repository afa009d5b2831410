# Top level clock trees

set corners {SS FF}
source flow/common/open.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# price clock wires on the layer that the trunks take
set_wire_rc -clock -layer $clock_wire_layer

# Take the coil memories' clock pins off clk before the tree is built. The
# tree builder would give them a macro tree of their own, clocked well ahead
# of the registers, which costs hold buffers on every read path; they join
# the register tree below instead. The partitions stay on clk, as sinks whose
# insertion delay comes from their timing views.
set clock_net [[$block findBTerm clk] getNet]
set memory_pins {}
set partition_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $memories} {
    set pin [$inst findITerm clk]
    $pin disconnect
    lappend memory_pins $pin
  } elseif {$master in $blocks} {
    lappend partition_pins [$inst findITerm clk]
  }
}
puts "clock: [llength $memory_pins] memory clock pins held off the tree, [llength $partition_pins] partition clock pins on it"

# hold the spare flops of both clocks off the trees too
source flow/common/spare_clocks.tcl
set spare_pins [hold_spare_clocks $block]

# build the trees of clk and ring_clk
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

# 1 if a net reaches clk through buffers alone
proc ungated {net} {
  global clock_net
  while {$net ne $clock_net} {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 1
}

# gather the ungated buffers that drive register clock pins of clk
set leaves {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set driver [driver_of $net]
  if {$driver ne "" && ![dict exists $leaves [[$driver getInst] getName]] && [ungated $net]} {
    dict set leaves [[$driver getInst] getName] [$driver getInst]
  }
}
puts "clock: [dict size $leaves] ungated leaf buffers on clk"

# Hang each coil memory on the register tree: a copy of the nearest leaf
# buffer, fed from that buffer's input, drives the memory's clock pin, so
# the memory sits at the depth of the registers.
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

# Delay each partition's clock by a short chain of buffers at its pin, kept
# from later repairs.
foreach pin $partition_pins {
  set name [[$pin getInst] getName]
  for {set index 0} {$index < $partition_clock_buffers} {incr index} {
    set buffer [insert_buffer -load_pins [get_pins $name/clk] -buffer_cell $partition_clock_buffer \
      -buffer_name ${name}_clock_delay -net_name ${name}_clock_late]
    set_dont_touch $buffer
  }
  puts "clock: $name clocked $partition_clock_buffers buffers late"
}
source flow/common/supplies.tcl
detailed_placement

# Read the constraints again with the trees built, so that port budgets
# count from the mean clock arrival at the registers.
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

# report the trees, the partitions' clock arrivals with their own insertion
# delay, and the worst paths at each corner
report_cts -out_file $stage_dir/cts.rpt
set report $stage_dir/timing.rpt
report_clock_skew > $report
foreach corner $corners {
  report_clock_latency -scenes $corner -include_internal_latency >> $report
  report_checks -path_delay max -scenes $corner -group_path_count 10 -digits 1 >> $report
  report_checks -path_delay min -scenes $corner -group_path_count 10 -digits 1 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

source flow/common/figures.tcl
source flow/common/save.tcl
