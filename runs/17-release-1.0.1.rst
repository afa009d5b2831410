Release 1.0.1: both revisions from a clean checkout
===================================================

``make -j2 signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=7`` ran on a clean
clone of commit ``9a035a9``, placed where the sign-off command finds the
specification's locked limits, so that every run judged its ``lock`` check
(``LOCK PASS``) where run 14's clone could not. It built both levels of the
base at 8 threads, cut the respin of both levels from the base's final
databases, ran the whole sign-off of all four configurations, the project's
own checks of both revisions, the XOR, the hand-off comparison and the worst
paths, and ended with exit 0 in 156.5 minutes, slowed by a clean run of the CI
command and the first release runs, which shared the machine with it. The four runs were then
repeated with ``signoff run --release`` on the same build, each with its own
``--out``, two to four at a time.

::

    SIGNOFF PASS coil_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS coil_group_respin: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kspace_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS kspace_engine_respin: 30 passed; not applicable: antenna, rebuilt, faults, record
    PASS compare-handoff: 12 mode and corner pairs, 0 failures              (base, and again for the respin)
    signoff: both revisions signed off and checked
    SIGNOFF PASS coil_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults              (--release, 62.6 min)
    SIGNOFF PASS coil_group_respin: 30 passed; not applicable: antenna, rebuilt, levels, faults               (--release, 61.5 min)
    SIGNOFF PASS kspace_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults                   (--release, 87.1 min)
    SIGNOFF PASS kspace_engine_respin: 31 passed; not applicable: antenna, rebuilt, faults                    (--release, 84.7 min)

Released base
-------------

The base of this build equals release 1.0's: every entry of
``flow/eco/base.sha256`` (run 14's final DEF, GDS, LEF view and final
netlist of both levels) matched, and so did both final databases, which the
file does not list::

    PASS base: build/coil_group/final/final.def             (and the GDS, LEF and netlist)
    PASS base: build/kspace_engine/final/final.def          (and the GDS, LEF and netlist)
    sha256 final.odb: coil_group 71405336...5add1, kspace_engine f3b19c0c...2ded5, equal to run 14's

The base's sign-off figures are therefore those of run 14, and this run
gives them again: setup +2.8 ps and hold +8.6 ps in the partition, +38.0 and
+4.8 ps at the top.

Worst paths
-----------

``make worst-paths`` gives the path with the least slack of each level, mode
and corner, with its largest single delay. Functional mode:

.. list-table::
   :header-rows: 1

   * - Level, corner
     - Setup, ps
     - Setup path, largest delay
     - Hold, ps
     - Hold path
   * - ``coil_group``, SS
     - +2.8
     - ``step_bank[2] -> u_control.slot_bank[2]``; input external delay 500.0 ps, 71%
     - +25.8
     - ``spare_0_2_3_8 -> g_lane[1].u_lane.sticky_q``
   * - ``coil_group``, TT
     - +63.6
     - ``step_bank[2] -> u_control.slot_bank[2]``; input external delay 500.0 ps, 71%
     - +13.9
     - ``spare_0_2_1_8 -> spare_0_2_3_8``
   * - ``coil_group``, FF
     - +96.1
     - ``step_bank[2] -> u_control.slot_bank[2]``; input external delay 500.0 ps, 71%
     - +8.6
     - ``spare_0_3_2_8 -> spare_0_3_3_8``
   * - ``coil_group_respin``, SS
     - +2.8
     - ``step_bank[2] -> u_control.slot_bank[2]``; input external delay 500.0 ps, 71%
     - +25.8
     - ``spare_0_2_3_8 -> g_lane[1].u_lane.sticky_q``
   * - ``coil_group_respin``, TT
     - +63.3
     - ``step_bank[2] -> u_control.slot_bank[2]``; input external delay 500.0 ps, 71%
     - +13.9
     - ``spare_0_2_1_8 -> spare_0_2_3_8``
   * - ``coil_group_respin``, FF
     - +96.3
     - ``step_bank[2] -> u_control.slot_bank[2]``; input external delay 500.0 ps, 71%
     - +8.6
     - ``spare_0_3_2_8 -> spare_0_3_3_8``
   * - ``kspace_engine``, SS
     - +38.0
     - ``u_ingress.c_coil[0] -> g_coil[6].u_coil_memory.u_ram``; u_ingress.c_coil[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L) 69.7 ps, 10%
     - +22.2
     - ``scan_in[3] -> u_ingress.u_skid.pin_beat[152]``
   * - ``kspace_engine``, TT
     - +134.4
     - ``s_axis_tlast -> u_ingress.u_skid.s_axis_tready``; input external delay 355.0 ps, 50%
     - +11.8
     - ``scan_in[3] -> u_ingress.u_skid.pin_beat[152]``
   * - ``kspace_engine``, FF
     - +180.3
     - ``s_axis_tlast -> u_ingress.u_skid.s_axis_tready``; input external delay 355.0 ps, 50%
     - +4.8
     - ``scan_in[3] -> u_ingress.u_skid.pin_beat[152]``
   * - ``kspace_engine_respin``, SS
     - +25.5
     - ``s_axis_tvalid -> u_ingress.u_skid.s_axis_tready``; input external delay 355.0 ps, 50%
     - +22.2
     - ``scan_in[3] -> u_ingress.u_skid.pin_beat[152]``
   * - ``kspace_engine_respin``, TT
     - +117.0
     - ``s_axis_tvalid -> u_ingress.u_skid.s_axis_tready``; input external delay 355.0 ps, 50%
     - +11.4
     - ``scan_in[3] -> u_ingress.u_skid.pin_beat[152]``
   * - ``kspace_engine_respin``, FF
     - +169.7
     - ``s_axis_tvalid -> u_ingress.u_skid.s_axis_tready``; input external delay 355.0 ps, 50%
     - +5.0
     - ``scan_in[3] -> u_ingress.u_skid.pin_beat[152]``

In shift mode every setup path has over 4.4 ns, since scan shifts at a tenth
of the functional rate, and hold is the functional figure: the same paths
are the worst.

The partition's +2.8 ps at SS is the thinnest figure of the design. It is
the budgeted input ``step_bank[2]`` into ``u_control.slot_bank[2]``, where the
input budget of 500 ps takes 71% of the period. The budget comes from the
top: ``step_*`` leaves a register of the sequencer's pipeline in the centre
band (``u_sequencer.g_pipe[2].bank[2]``) and is broadcast to all four
partitions; the budget of the partition's constraints was set from an
earlier routed top, where the last partition pin was reached 488 ps after
the mean clock arrival at the partition's registers. In flat timing of this
build (both netlists with this build's hand-off SPEF at SS) the same path
has:

.. list-table::
   :header-rows: 1

   * - Copy
     - Slack, ps
   * - ``u_group0``
     - +156.6
   * - ``u_group1``
     - +183.8
   * - ``u_group2``
     - +148.2
   * - ``u_group3``
     - +179.7

In ``u_group2`` the pin is reached about 385 ps after the capturing
register's clock, not 500 ps. Inside the partition the path is the port
buffer and two hold buffers (``hold3792`` and ``hold3793``, 73 ps at SS),
which the ports' hold budget of 0 ps asks for. A step budget drawn from
this routed top (about 400 ps) would give the path about 100 ps more in the
partition's own sign-off, and a hold budget from the top's shortest arrival
could spare the two buffers. Both change the base layout, so they wait for
the next one.

Respin
------

The respin was cut again at 8 threads, as in CI. The partition's change is
as in run 15 (one AO22, five nets routed again). The top's change used 11
spare cells, 7 gates and the 4 reserved flops, and routed 20 nets again; the
change's report and sign-off's ``frozen`` check agree at 20 nets, with no
cell added, removed, resized or moved. Its sign-off reads +25.5 ps of setup
at SS (``s_axis_tvalid`` into the ready register) and +5.0 ps of hold at
FF, as in runs 14 and 15. The XOR found no difference on the 21
layers below M1 or above M7 at either level::

    PASS base: 21 layers below M1 and marker layers, no difference                (both levels)
    PASS above: 5 layers above M7 (V7, M8, V8, M9, V9), no difference
    PASS metal: 12 of 23 layers of M1-M7 and V1-V6 differ: M2 drawing (20/0) 222, V1 drawing (21/0) 216, ...   (kspace_engine)

Own checks
----------

From the same ``make signoff``, for both revisions unless marked::

    check_floorplan: 8 checks, 0 failed (coil_group placed, final), 9 checks, 0 failed (kspace_engine placed, final)
    check_spares: 8 checks, 0 failed; 9 checks, 0 failed (kspace_engine respin, with the roles)
    PASS roles   sticky flop, first and second stage of the status synchronizer against the crossings, 0 faults
    PASS flat-timing func/SS, func/FF, shift/SS, shift/FF: 5 checks each, 0 failed
         setup +20.8 ps at SS, hold +5.4 ps at FF, both revisions, on the hand-off SPEF
    equiv-coil_group, equiv-kspace_engine: verdict: EQUIVALENT (exit 0)
    scan-coil_group: SCAN PASS: 12 chains; scan-kspace_engine: SCAN PASS: 56 chains
    XCHECK PASS: 89614 checks, no unknown control output, 546 egress beats, 120 ring answers
    PASS compare-handoff: 12 mode and corner pairs, 0 failures; its bad input failed, as it must
    PASS base: every entry of flow/eco/base.sha256, before each change stage and the XOR

Flat timing reads +20.8 ps of setup where run 14 read +17.6 ps, on the same
layout: the hand-off SPEF now comes from sign-off's extraction. Its comparison
with each level's sign-off figure was not printed in this run, because the
flat check ran beside the sign-off runs under ``make -j2`` and found no
report yet; a later read of the same hand-off against the finished reports
gave flat less sign-off of -10.4 ps for the top's and crossing paths and
+18.0 ps for the partition's.

Not run
-------

The CI command was run on a clean clone of commit ``4733df8``, two commits
before this release's (which add a run record and a comment), with an empty
HOME: every step passed in about 68 minutes. It was not run on ``9a035a9``
itself before this record. Nothing of the sign-off was skipped or waived;
``signoff/pending`` is empty.
