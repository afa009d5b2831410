# Sticky STATUS bit 4: lanes starved by a host gap

set corners {SS FF}
set ::clock_tree_built 1
source flow/common/open.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
source flow/eco/spares.tcl
global_route -start_incremental

# Every flop of the kit's scan library has only an inverted output, so each register of the
# change is read from QN, and an inverter restores the true value where the RTL's register takes
# it, so that each spare flop holds what the RTL's register holds.
set ready [eco_find {u_ingress.u_skid.s_axis_tready$*}]
set output [eco_find {u_ring.ring_out_data\\\[4\\\]$*}]
set valid [eco_port_net s_axis_tvalid]
set clear [eco_find_net {u_ring.u_status.status_clear[4]}]
set read [eco_find_net u_ring.status_read]
set reset_n [eco_net [eco_find {u_reset_sync.reset$*}] QN]

# the spare flops that the base hangs on free-running leaves for this change
set gap_flop [eco_reserved host_gap]
set sticky_flop [eco_reserved lanes_starved]
lassign [eco_reserved status_sync] first second
lassign [$sticky_flop getLocation] sx sy
lassign [$first getLocation] fx fy
lassign [$second getLocation] ox oy
if {hypot($ox - $sx, $oy - $sy) < hypot($fx - $sx, $fy - $sy)} {
  lassign [list $second $first] first second
}
puts "eco: host gap [$gap_flop getName], sticky bit [$sticky_flop getName],\
  synchronizer [$first getName] then [$second getName]"
eco_role $gap_flop host_gap_flop
eco_role $sticky_flop sticky_flop
eco_role $first first_stage
eco_role $second second_stage

# host gap at the ingress pins: s_axis_tready high and s_axis_tvalid low
set gate [eco_spare NOR2* $ready]
eco_connect $gate A [eco_net $ready QN]
eco_connect $gate B $valid
eco_connect $gap_flop D [eco_output $gate Y eco_host_gap_next]
set gap_n [eco_net $gap_flop QN]

# Pad the host gap flop's input with spare buffers of the nearest clusters while its hold slack
# lies under the routed hold margin. The flop's leaf can be later on the tree than the ingress
# ports' reference register, and a metal-only change adds no cell.
proc gap_hold {pin} {
  estimate_parasitics -placement
  return [get_property [get_pins $pin] slack_min]
}
set gap_pin [$gap_flop getName]/D
set pads 0
while {[set gap_slack [gap_hold $gap_pin]] < $routed_hold_margin && $pads < 3} {
  set pad [eco_spare BUF* $gap_flop]
  eco_connect $pad A [eco_net $gap_flop D]
  eco_connect $gap_flop D [eco_output $pad Y eco_host_gap_pad$pads]
  incr pads
}
puts [format "eco: host gap flop hold slack %.1f ps before routing, %d spare buffers in its input" $gap_slack $pads]

# Sticky bit: set by a gap, held unless cleared, a set winning over a clear, and cleared by the clk
# reset. No term for idle lanes is needed, because s_axis_tready is low whenever the lanes compute
# or a loaded row set waits. With the flops' inverted outputs the next state is
# NOT((gap_n AND (sticky_n OR clear)) OR reset): an AO22 with both pairs on one net each serves as
# the OR2, and one AOI21 does the rest.
set sticky_n [eco_net $sticky_flop QN]
set dropped [eco_spare AO22* $sticky_flop]
eco_connect $dropped A1 $sticky_n
eco_connect $dropped A2 $sticky_n
eco_connect $dropped B1 $clear
eco_connect $dropped B2 $clear
set next [eco_spare AOI21* $sticky_flop]
eco_connect $next A1 $gap_n
eco_connect $next A2 [eco_output $dropped Y eco_lanes_starved_dropped]
eco_connect $next B [eco_copy_of $reset_n 1 $sticky_flop]
eco_connect $sticky_flop D [eco_output $next Y eco_lanes_starved_next]
lappend eco_endpoints [$sticky_flop getName]/D [$gap_flop getName]/D

# Two-flop synchronizer into ring_clk. The first stage leaves its scan chain, whose link is
# made straight from the flop before it to the flop after it, and its scan input is tied.
set chain_in [eco_net $first SI]
set chain_out [eco_net $first QN]
foreach term [$chain_out getITerms] {
  if {![$term isOutputSignal]} {
    eco_connect [$term getInst] [[$term getMTerm] getName] $chain_in
  }
}
eco_connect $first SI [eco_net $first D]
lappend eco_unchained [$first getName]
set true_sticky [eco_spare INV* $first]
eco_connect $true_sticky A $sticky_n
eco_connect $first D [eco_output $true_sticky Y eco_lanes_starved_true]
set true_first [eco_spare INV* $second]
eco_connect $true_first A $chain_out
eco_connect $second D [eco_output $true_first Y eco_lanes_starved_first]
lappend eco_endpoints [$first getName]/D [$second getName]/D

# read as bit 4 of the STATUS read data, which reads 0 in the base design
set true_second [eco_spare INV* $output]
eco_connect $true_second A [eco_net $second QN]
set synced [eco_output $true_second Y eco_lanes_starved_synced]
set old_data [eco_net $output D]
set merge [eco_spare AO22* $output]
eco_connect $merge A1 $read
eco_connect $merge A2 $synced
eco_connect $merge B1 $old_data
eco_connect $merge B2 $old_data
eco_connect $output D [eco_output $merge Y eco_status_read_data_4]
lappend eco_endpoints [$output getName]/D

# route the touched nets and save
eco_route $stage_dir/route_drc.rpt
eco_tables $stage_dir/used_spares.txt $stage_dir/changes.txt
source flow/eco/finish.tcl
