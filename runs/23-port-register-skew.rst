Port register skew of the new kspace_engine
===========================================

``make -j2 signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=6`` ran on a clean
clone of commit ``15a6870`` beside the specification's lock. It rebuilt all
three levels of both revisions, each base equal to the digests of run 22,
and stopped with exit 2 after 79 minutes, when ``kspace_engine`` failed::

    SIGNOFF PASS coil_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS coil_group_respin: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL kspace_engine (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS kspace_engine_compact: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The two respins of the tops were not signed off in this run. CI's command
ran on a second clean clone of the same commit at the same time and passed
every step in 84 minutes.

Failure
-------

::

    fail port_skew/func/TT/clk: 0.040754 ns (at most 0.03545), u_ring.u_status.u_request_sync.q$_DFF_P_/CLK at 0.3165, mean 0.2758; 2 of 532 port registers over
    fail port_skew/func/FF/clk: 0.04443 ns (at most 0.03545), u_ring.u_status.u_request_sync.q$_DFF_P_/CLK at 0.2649, mean 0.2204; 2 of 532 port registers over

At SS the same register read 35.2 ps, just inside the limit. The
synchronizer flop is a port register because it ends a scan chain and
drives ``scan_out[6]``; ``u_ring.u_status.block_error`` ends another. Both
hang on ``clkbuf_leaf_36_clk`` near the ring node at the north edge, whose
input reached 223.7 ps at FF against 170.3 ps at its parent's output
``clkbuf_7_4__f_clk``, in the centre of the die. The clock stage hangs each
coil memory from the parent of its nearest leaf, and all eight north
memories had chosen leaves under this parent, so its net spans the north
memory row and the leaf at its far end runs late. The slack check of run 22
does not include the clock check, so the layout passed there.

Fix
---

A new stage, ``skew``, runs on the routed database of both tops before the
final stage. It finds the port registers by their connection to the data
ports (532 on ``kspace_engine``, the count that sign-off gives), times their
``clk`` arrival on the extracted wires at SS and FF, and feeds each leaf
that holds one more than 25 ps from the mean from the net above its
parent. It routes the two nets again, repairs on the extracted wires as the
route stage does, and stops when a port register still lies more than
32 ps from the mean. A leaf that also clocks a coil memory stays.

Three forms were tried on this layout, each timed with ``signoff run
--only clocks,slack,electrical``:

.. list-table::
   :header-rows: 1

   * - Form
     - Result
   * - move the late registers to the nearest leaf within 12.5 ps of the
       mean, 100 to 112 um away
     - port skew 33.7 ps at SS, but 20 clock pins of that leaf at 73.4 ps
       of slew at TT (limit 60 ps)
   * - feed the late leaves from one level up, the coil memory leaf of
       ``spare_3_0_0_flop1`` (+25.8 ps) among them
     - coil memory read paths at -13.2 ps of setup and -5.1 ps of hold in
       the flow
   * - feed only register leaves from one level up, then repair on the
       extracted wires
     - pass: port skew 33.5 ps at SS, 27.6 ps at TT, 25.2 ps at FF;
       clock slew 47.7 ps at TT; setup +6.0 ps, hold +9.4 ps

The repair after the change inserted 365 hold buffers and 4 repeaters and
resized nine cells, since the leaf's move shifted the arrivals under both nets;
``kspace_engine`` now has 37,960 cells without fill, 369 more than in run
22. The farthest port register is now the spare flop on the memory leaf,
33.5 ps from the mean at SS. On the compact top the stage moves nothing;
its final DEF, GDS, netlist, LEF and chains are unchanged, and only its
final database is written again (commit ``2f0d3b2``).

The respin of ``kspace_engine`` was cut again from the new base: 11 spare
cells, 20 nets, and its clocks, slack, electrical and frozen checks pass
(setup +6.0 ps, hold +5.5 ps, against +1.5 ps in run 22). The digests of
both tops' bases and of ``kspace_engine``'s respin were written from this
build, made from commit ``2f0d3b2``.
