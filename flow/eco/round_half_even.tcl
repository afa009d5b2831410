# Round half to even

set corners {SS FF}
set ::clock_tree_built 1
source flow/common/open.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
source flow/eco/spares.tcl
global_route -start_incremental

# The select stage registers bit 14 as the round-up bit. Round half to even takes bit 14 AND
# (bit 15 OR sticky), which one spare AO22 gives as bit 14 AND bit 15 OR bit 14 AND sticky,
# from the nets that load the select stage's registers.
set round [eco_find {u_round.stage1_round$*}]
set bit_14 [eco_net $round D]
set bit_15 [eco_net [eco_find {u_round.stage1_value\\\[0\\\]$*}] D]
set sticky [eco_net [eco_find {u_round.stage1_sticky$*}] D]

# rewire the spare AO22 nearest the round-up register into its input
set gate [eco_spare AO22* $round]
eco_connect $gate A1 $bit_14
eco_connect $gate A2 $bit_15
eco_connect $gate B1 $bit_14
eco_connect $gate B2 $sticky
eco_connect $round D [eco_output $gate Y eco_round_up]
lappend eco_endpoints [$round getName]/D
puts "eco: [$gate getName] drives [$round getName]/D"

# route the touched nets and save
eco_route $stage_dir/route_drc.rpt
eco_tables $stage_dir/used_spares.txt $stage_dir/changes.txt
source flow/eco/finish.tcl
