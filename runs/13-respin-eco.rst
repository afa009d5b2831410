Respin: round half to even and STATUS bit 4 as metal-only changes
=================================================================

The respin is made by ``make coil_group-layout kspace_engine-layout
REVISION=respin`` from the base's final databases of run 14. Each level's
change is a script of its own (``flow/eco/round_half_even.tcl``,
``flow/eco/lanes_starved.tcl``) that rewires spare cells placed in the base,
destroys the wires of the nets whose pins it changes, and routes them again
with an incremental global route and detailed routing. It adds, moves or
resizes no cell and leaves taps and fill as they are. The top's change takes
the respin partition's views and GDS.

Changes
-------

Round half to even, in each partition: one spare AO22 makes the round-up bit
bit 14 AND bit 15 OR bit 14 AND sticky, from the nets that load the select
stage's registers, and drives the round-up register in place of bit 14.

.. list-table::
   :header-rows: 1

   * - Spare cell
     - Kind
     - Cluster
     - Clock leaf
     - Logic, um
     - Pins
   * - ``spare_4_1_2_6``
     - AO22
     - ``spare_4_1``
     - none
     - 11.1
     - A1, B1 bit 14; A2 bit 15; B2 sticky; Y to ``u_round.stage1_round`` D

Nets cut: 1 (bit 14 off the round-up register's D). Nets made: 1
(``eco_round_up``). Nets routed again: 5, with the tie net that held the
AO22's inputs. Gates: 1 of the 30 allowed.

``STATUS`` bit 4, at the top: the host gap register at the ingress pins, the
set from the gap while the lanes are idle, the sticky bit, its two-flop
synchronizer into ``ring_clk`` and its merge into the ``STATUS`` read data.
Every flop of the kit's scan library has only an inverted output, so an
inverter restores the true value where the RTL's register takes it, and each
spare flop holds what the patched RTL's register holds.

.. list-table::
   :header-rows: 1

   * - Spare cell
     - Kind
     - Cluster
     - Clock leaf
     - Logic, um
     - Function
   * - ``spare_3_3_1_flop0``
     - scan flop
     - ``spare_3_3``
     - ``clknet_leaf_35_clk``, free-running
     - 6.6
     - ``host_gap``
   * - ``spare_3_3_0_3``
     - NOR2
     - ``spare_3_3``
     -
     - 7.9
     - ``s_axis_tready`` high and ``s_axis_tvalid`` low
   * - ``spare_3_4_0_2``
     - NAND2
     - ``spare_3_4``
     -
     - 11.9
     - ``computing`` or ``rowset_ready``
   * - ``spare_3_4_0_3``
     - NOR2
     - ``spare_3_4``
     -
     - 27.1
     - set: gap with the lanes idle
   * - ``spare_3_7_0_4``, ``spare_3_7_0_5``, ``spare_3_7_1_3``
     - AOI21, AOI22, NOR2
     - ``spare_3_7``
     -
     - 12.7, none, 15.4
     - held unless cleared, set wins, cleared by the ``clk`` reset
   * - ``spare_3_7_0_flop0``
     - scan flop
     - ``spare_3_7``
     - ``clknet_leaf_59_clk``, free-running
     - 15.5
     - ``lanes_starved``
   * - ``spare_3_7_0_0``, ``spare_3_7_1_0``
     - INV, INV
     - ``spare_3_7``
     -
     - 14.0, none
     - true value into each synchronizer stage
   * - ``spare_3_7_1_flop1``, ``spare_3_7_0_flop1``
     - scan flops
     - ``spare_3_7``
     - ``clknet_leaf_4_ring_clk`` and ``clknet_leaf_3_ring_clk``,
       free-running
     - none, 4.7
     - synchronizer, first and second stage
   * - ``spare_3_7_0_1``, ``spare_3_7_0_6``
     - INV, AO22
     - ``spare_3_7``
     -
     - 14.8, 1.3
     - bit 4 of the read data when the ``STATUS`` read select is high

Nets cut: 3 (the ring chain's link out of the first synchronizer stage, and
the first stage's scan input, re-stitched by metal around it so that no chain
leaves a synchronizer's first stage; the D input of ``ring_out_data[4]``).
Nets made: 10 (``eco_host_gap_next``, ``eco_lanes_busy``,
``eco_lanes_starved_set``, ``_kept``, ``_either_n``, ``_next``, ``_true``,
``_first``, ``_synced``, ``eco_status_read_data_4``). Nets routed again: 26.
Gates: 10, with 4 flops, 14 cells of the 30 allowed. The change's netlist
and the ``lanes_starved`` row of the spare check name the same flops.

Results
-------

Both levels of the respin passed the whole sign-off in run 14, each with its
``[frozen]`` table against the base's final layout and the goals of no cell
added, removed, resized or moved:

::

    SIGNOFF PASS coil_group_respin: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kspace_engine_respin: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
    frozen  cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=5   (coil_group_respin)
    frozen  cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=27  (kspace_engine_respin)

The top's change routed 26 nets again, as its own report
(``build/respin/kspace_engine/eco/changes.txt``) gives. The frozen check
counts 27 nets because it counts every net whose wires differ from the base:
detailed routing also moved a wire of ``net14083``, a net that the change
did not touch, which a comparison of the nets of the two final DEF files
shows.

.. list-table::
   :header-rows: 1

   * - Figure, sign-off
     - ``coil_group`` base
     - ``coil_group`` respin
     - ``kspace_engine`` base
     - ``kspace_engine`` respin
   * - setup at SS, hold at FF
     - +2.8, +8.6 ps
     - +2.8, +8.6 ps
     - +38.0, +4.8 ps
     - +25.5, +5.0 ps
   * - wire length
     - 142,601 um
     - 142,676 um
     - 560,161 um
     - 560,493 um
   * - power on the workload
     - 57.54 mW
     - 57.54 mW
     - 379.08 mW
     - 379.08 mW
   * - mutants caught, all and control
     - 29/30, 17/20
     - 29/30, 17/20
     - 27/30, 19/20
     - 27/30, 19/20

The top's setup falls by 12.5 ps in the respin because the host gap's NOR2
loads the buffered ``s_axis_tvalid`` net, whose path into the
``s_axis_tready`` register is the respin's worst (+20.6 ps in the flow). No
repair was needed, so no spare buffer is used. The changed paths, reported
by the change's stage at SS and FF, keep at least 21 ps of hold between the
synchronizer's two stages, which sit on two leaves, and over 300 ps of setup
on the sticky bit's set.

The project's own checks passed on both respin levels: the spare check with
the used cells listed (1 and 14 used; 2.43% and 3.80% of the cell area left
as spares), the scan shift through every chain (the top's ring chain one
flop shorter), flat timing across both levels (+17.7 ps setup at SS, +4.6 ps
hold at FF) and the four-state run of the patched RTL.

Both respin netlists were proved equal to the patched RTL by the project's
equivalence target (``make equiv-coil_group equiv-kspace_engine
REVISION=respin``), and the sign-off command's ``equiv`` and ``rtl`` checks
compared them with the resynthesized patched RTL and the patched RTL.

The XOR of each level's respin GDS against its base GDS (``make xor``):

::

    PASS base: 21 layers below M1 and marker layers, no difference              (coil_group)
    PASS above: 5 layers above M7 (V7, M8, V8, M9, V9), no difference
    PASS metal: 10 of 19 layers of M1-M7 and V1-V6 differ: M2 drawing (20/0) 34, V1 drawing (21/0) 37, ...
    PASS base: 21 layers below M1 and marker layers, no difference              (kspace_engine)
    PASS above: 5 layers above M7 (V7, M8, V8, M9, V9), no difference
    PASS metal: 12 of 23 layers of M1-M7 and V1-V6 differ: M2 drawing (20/0) 249, V1 drawing (21/0) 245, ...

Not checked: the change's logic on silicon; the two idle terms of the set
(``computing`` and ``rowset_ready``) never change the result, since the
engine keeps ``s_axis_tready`` low from the last beat of a computing row set
until its last slot leaves the lanes, so a mutant of either term survives
every run (found with hand-made mutants; the sign-off draw did not pick
them). Run 15 drops both terms.
