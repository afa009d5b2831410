Respin recut: STATUS bit 4 from the host gap alone
==================================================

Run 13 set ``lanes_starved`` on ``host_gap`` AND NOT ``computing`` AND NOT
``rowset_ready``. The two idle terms never change the result, because the
ingress holds ``s_axis_tready`` low in every cycle in which the lanes compute
or a loaded row set waits, so a host gap cannot fall in such a cycle. Two of
the change's gates (the NAND2 and one NOR2 in ``spare_3_4``) therefore served
no function, and hand-made mutants of either term survived every bench run.

The invariant is now stated in the interface specification under "Timing at
the ports" and held by the testbench's port checker in every run of both
revisions. The terms are gone from ``eco/02-lanes-starved.patch``, the
reference model and ``flow/eco/lanes_starved.tcl``, which also builds the
sticky bit's next state from fewer gates: NOT((``gap_n`` AND (``sticky_n`` OR
clear)) OR reset), from an AO22 wired as an OR2 and one AOI21, in place of an
AOI21, an AOI22 and a NOR2. The change's list of used spares now gives each
flop its role, and the top's sign-off configuration names the sticky flop
and the first synchronizer stage by instance in place of ``spare_*``.

The respin was cut again by ``make coil_group-layout kspace_engine-layout
REVISION=respin THREADS=4`` from the released base of run 14, which was not
rebuilt. The partition's change is as in run 13, and its final DEF and GDS
came out byte for byte as in run 14. The top's change takes the same four
reserved flops as before.

Change
------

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
   * - ``spare_3_7_0_6``, ``spare_3_7_0_4``
     - AO22 (as OR2), AOI21
     - ``spare_3_7``
     -
     - 13.1, 12.2
     - set by a gap, held unless cleared, cleared by the ``clk`` reset
   * - ``spare_3_7_0_flop0``
     - scan flop
     - ``spare_3_7``
     - ``clknet_leaf_59_clk``, free-running
     - 15.5
     - ``lanes_starved`` (role ``sticky_flop``)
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
     - synchronizer, first and second stage (roles ``first_stage`` and
       ``second_stage``)
   * - ``spare_3_7_0_1``, ``spare_3_7_1_6``
     - INV, AO22
     - ``spare_3_7``
     -
     - 14.8, 1.4
     - bit 4 of the read data when the ``STATUS`` read select is high

The change's own report (``build/respin/kspace_engine/eco/changes.txt``)
ends with::

    cells used: 11, nets routed again: 20

The sign-off frozen check counts the same 20 nets as rerouted, so this time
the router moved no wire of a net that the change did not touch. Nets made:
7 (``eco_host_gap_next``, ``eco_lanes_starved_dropped``, ``_next``,
``_true``, ``_first``, ``_synced``, ``eco_status_read_data_4``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure, top respin
     - Run 13 (build of run 14)
     - Run 15
   * - spare cells used, gates and flops
     - 14 (10 and 4) in three clusters
     - 11 (7 and 4) in two clusters
   * - nets routed again, change's report and frozen check
     - 26 and 27
     - 20 and 20
   * - setup at SS, hold at FF, sign-off
     - +25.5, +5.0 ps
     - +25.5, +5.0 ps
   * - wire length
     - 560,493 um
     - 560,452 um
   * - sticky bit's input, worst setup at SS (flow)
     - over 300 ps
     - 311.7 ps, from the ``clk`` reset
   * - hold between the synchronizer stages at FF (flow)
     - at least 21 ps
     - 21.1 ps
   * - spare cells left, share of cell area
     - 3.80%
     - 3.80%

The sign-off runs of this recut, each with ``-j 4`` and its own ``--out``::

    kspace_engine_respin --only crossings,frozen,equiv,rtl,routing,slack: 6 passed
      PASS crossings 9 of 9 items, 13 crossings; PASS frozen 14 of 14, nets_rerouted=20
      PASS equiv 6 of 6; PASS rtl 6 of 6; PASS slack 36 of 36; PASS routing 6 of 6
    coil_group_respin --only routing,slack,frozen: 3 passed (+2.8 ps setup, +8.6 ps hold)
    kspace_engine_respin --only design,bench,coverage: 3 passed, lines 652 of 652, branches 236 of 236
    coil_group_respin --only design,bench,coverage: 3 passed, lines 126 of 126, branches 20 of 20

In ``crossings/crossings.tsv`` the named entries take the sticky bit's two
crossings::

    func  spare_3_7_0_flop0     clk       spare_3_7_1_flop1  ring_clk  synchroniser/u_ingress.weights_valid
    func  u_ring.clear_mask[4]  ring_clk  spare_3_7_0_flop0  clk       qualified/u_ring.clear_mask

A first try also listed the second stage among the synchronizer's targets,
and the crossing check failed it (``spare_3_7_0_flop1: matches no crossing
that an earlier entry has not taken``), since a crossing names first stages
alone. The spare check therefore takes the second stage from the used list
and checks that it takes its input from the named first stage.

Every bench run of both revisions printed the port checker's rule on
``s_axis_tready`` as met, for example::

    port rule: filled-row block 1, s_axis_tready low from the row set's last beat until 684 of 688 result beats were taken

The project's own checks on the recut, each with ``REVISION=respin
THREADS=4`` where it reads the respin:

::

    PASS roles   sticky flop, first and second stage of the status synchronizer against the crossings, 0 faults
    check_spares: 9 checks, 0 failed (kspace_engine), 8 checks, 0 failed (coil_group)
    check-spares-roles-bad: the check failed the swapped stages, as it must
    check_floorplan: 8 checks, 0 failed (coil_group final), 9 checks, 0 failed (kspace_engine final)
    equiv-coil_group: verdict: EQUIVALENT (exit 0)    equiv-kspace_engine: verdict: EQUIVALENT (exit 0)
    scan-coil_group: SCAN PASS: 12 chains gave back their patterns
    scan-kspace_engine: SCAN PASS: 56 chains gave back their patterns
    XCHECK PASS: 89614 checks, no unknown control output, 546 egress beats, 120 ring answers
    ready-invariant-bad: the port checker fired on the changed RTL, as it must
    respin-rtl-bad: the patches failed on the changed RTL, as they must

The XOR of each level's respin GDS against its base GDS (``make xor``), and
its bad inputs (``make xor-bad``), which failed the moved cell and passed the
added wire and the base against itself:

::

    PASS base: 21 layers below M1 and marker layers, no difference              (coil_group)
    PASS above: 5 layers above M7 (V7, M8, V8, M9, V9), no difference
    PASS metal: 10 of 19 layers of M1-M7 and V1-V6 differ: M2 drawing (20/0) 34, V1 drawing (21/0) 37, ...
    PASS base: 21 layers below M1 and marker layers, no difference              (kspace_engine)
    PASS above: 5 layers above M7 (V7, M8, V8, M9, V9), no difference
    PASS metal: 12 of 23 layers of M1-M7 and V1-V6 differ: M2 drawing (20/0) 222, V1 drawing (21/0) 216, ...

Whole sign-off
--------------

The whole sign-off of the top's respin then ran on the recut
(``signoff run signoff/kspace_engine_respin.toml -j 4``), with the
partition's report of run 14 copied into ``build/signoff/coil_group_respin``,
since the partition's layout is the same:

::

    PASS  mutants  27 of 30 caught (2 others proved equivalent); control 19 of 20 caught (1 set aside)
    PASS  gatesim  24 of 24 items passed
    PASS  drc      3 of 3 items passed (194 of 968 windows)
    PASS  ir       VDD 0.67%, VSS 0.71% (at most 1%)
    FAIL  levels   coil_group: build/signoff/coil_group_respin/report.json says PASS, but changed since:
                   build/respin/rtl/top/ingress_skid.sv, build/respin/rtl/top/kspace_engine.sv
    SIGNOFF FAIL kspace_engine_respin (not signed off): 29 passed; failed: levels; not applicable: lock, antenna, rebuilt, faults

The partition's report lists the whole patched RTL among its inputs, and
the patch changed two of the top's files, so the copied report no longer
counts. The partition's respin sign-off was therefore run whole on this
build, and the top's ``levels`` check again with its own ``--out``:

::

    SIGNOFF PASS coil_group_respin: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
      (setup +2.8 ps, hold +8.6 ps, mutants 29 of 30 and 17 of 20, 57.54 mW)
    kspace_engine_respin --only levels: PASS levels 1 of 1 items passed

Together the two runs of the top pass every check of its configuration, but
not in one run, so the top's respin has no single ``SIGNOFF PASS`` on this
recut.

Not run
-------

The base was not rebuilt or signed off again. The base's coverage and
mutants at both levels, and the partition's base bench, were not run again
with the new port checker; the top's base bench was (16 of 16 runs pass).
The respin's hand-off files, their read-back and the flat timing across both
levels were not made again. The layouts were cut at 4 threads, where CI and
run 14 use 8. The partition's came out the same, and the top's may route its
changed nets differently at 8 threads.
