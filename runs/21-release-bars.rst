Release bars of release 1.1, and the tops' views for the chip
==============================================================

Both parts ran on run 20's build, whose layouts and sign-off views are
release 1.1's. Nothing in it was rebuilt.

Release bars
------------

Run 20's clone, placed where the sign-off command finds the specification's
locked limits so that ``lock`` was judged, was brought to commit ``3495adb``,
which changes only documents and a picture, and ``signoff lock`` passed
(27 locked files, 0 pending rows). ``signoff run signoff/<level>.toml
--release -j 2 --out build/release/<level>`` then ran at all six levels side
by side on run 20's build, with ``signoff/pending`` empty::

    SIGNOFF PASS coil_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults                    (75 min)
    SIGNOFF PASS coil_group_respin: 30 passed; not applicable: antenna, rebuilt, levels, faults                     (73 min)
    SIGNOFF PASS kspace_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults                         (135 min)
    SIGNOFF PASS kspace_engine_respin: 31 passed; not applicable: antenna, rebuilt, faults                          (134 min)
    SIGNOFF PASS kspace_engine_compact: 30 passed; not applicable: frozen, antenna, rebuilt, faults                 (121 min)
    SIGNOFF PASS kspace_engine_compact_respin: 31 passed; not applicable: antenna, rebuilt, faults                  (122 min)

Each run's ``record`` check compared its figures with run 20's rows of
``runs/signoff.csv`` and passed (18 items at the partition, 19 at a top);
``lock``, ``goals`` (the compact die goal of 85,000 um2 among them) and
``mutants`` passed at every level. The figures are run 20's::

    level                          setup, ps  hold, ps  die, um2  wire, um   power, mW
    coil_group                     +2.8       +8.6      10,092    142,600   57.5
    coil_group_respin              +2.8       +8.6      10,092    142,680   57.5
    kspace_engine                  +28.5      +4.8      94,887    560,160   379.1
    kspace_engine_respin           +25.5      +5.0      94,887    560,450   379.1
    kspace_engine_compact          +14.5      +3.2      83,330    655,390   379.9
    kspace_engine_compact_respin   +14.5      +2.7      83,330    655,670   379.9

The mutant draw left the same survivors as run 20 at every level (two of
them named in each run's notes, for example ``rtl/top/sequencer.sv:230`` at
the tops and ``rtl/group/group_control.sv:114`` in the partition). The runs
shared the machine with the check below and, from the partition runs' end,
with a run of the CI command, which slowed the tops' runs against run 17's
87 minutes.

The tops' views for the chip
----------------------------

Release 1.1 left open that each top's Liberty views, which the chip reads,
were written as the partition's layout views are: on the layout tool's
extraction, with the partition's layout views inside and without the top's
on-chip variation in their checks. Commit ``7e0cdc0`` lets the
``signoff-views`` stage serve a top as it serves the partition (the top's
hand-off SPEF, the top's derates and the partition's sign-off views inside)
and adds ``make LEVEL=<top> engine-view-timing``. At each corner it times
the top's hand-off netlist on its SPEF, with the partition's sign-off views
and the top's derates, and in a second session the top's view as the one
cell of a wrapper with the same ports. Both sessions time every data port at
0 ps against both clocks, with ideal clocks and no driver, load or
uncertainty, and a view may read a port's slack at most 1.5 ps above the
netlist's, the partition view check's tolerance.

It ran in a scratch clone of ``7e0cdc0`` on a copy of run 20's build folders
of the partition, both tops and the three respins. Every stage up to the
hand-off found its inputs unchanged; only the tops' ``signoff_views`` stages
ran (28 s each). Worst difference, view less netlist, over 701 ports of each
top (``test_mode``, which no cell reads, is listed apart)::

    level, revision              corner  setup: most optimistic, most pessimistic   hold: most optimistic, most pessimistic
    kspace_engine_compact        SS      +0.2 scan_in[1],  -5.8 ring_in_data[26]    +0.1 m_axis_tdata[225], -8.3 ring_in_data[1]
                                 TT      +0.1 scan_in[7],  -3.7 ring_in_data[26]    +0.1 scan_out[32],      -8.6 ring_in_data[1]
                                 FF      +0.1 scan_en,     -2.7 ring_in_data[26]    +0.1 scan_in[2],        -5.5 ring_in_data[1]
    kspace_engine_compact_respin SS      +0.2 scan_in[1],  -4.7 ring_in_data[20]    +0.1 m_axis_tdata[182], -8.3 ring_in_data[1]
                                 TT      +0.1 scan_in[7],  -3.1 ring_in_data[18]    +0.1 scan_out[32],      -8.6 ring_in_data[1]
                                 FF      +0.1 scan_en,     -2.4 ring_in_data[18]    +0.1 s_axis_tdata[116], -5.5 ring_in_data[1]
    kspace_engine                SS      +0.4 scan_en,     -6.3 ring_in_data[29]    +0.2 scan_in[14],       -11.6 ring_in_data[1]
                                 TT      +0.3 scan_en,     -4.1 ring_in_data[28]    +0.2 scan_out[32],      -7.5 ring_in_data[1]
                                 FF      +0.0 scan_in[14], -2.9 ring_in_data[26]    +0.2 scan_out[32],      -5.8 ring_in_data[1]
    kspace_engine_respin         SS      +0.4 scan_en,     -6.3 ring_in_data[26]    +0.2 scan_in[14],       -11.8 ring_in_data[1]
                                 TT      +0.3 scan_en,     -4.0 ring_in_data[26]    +0.2 scan_out[32],      -7.6 ring_in_data[1]
                                 FF      +0.0 scan_in[14], -2.9 ring_in_data[26]    +0.2 scan_out[32],      -5.9 ring_in_data[1]
    PASS engine-view-timing, every level and corner: 0 ports over 1.5 ps, 0 timed on one side only

The bad input, the compact top's layout views in place of its sign-off
views at SS, failed as it must::

    FAIL SS setup ports  701 ports, 385 over 1.5 ps, most optimistic scan_en: view -975.5 ps, netlist -1056.8 ps, +81.3 ps
    FAIL SS hold ports   701 ports, 383 over 1.5 ps, most optimistic scan_in[48]: view -183.2 ps, netlist -224.8 ps, +41.6 ps
    engine-view-timing-bad: the check failed the layout's views, as it must

In the CI command's run of commit ``fd9f90b`` from a clean clone, whose
rebuilt bases the respin's change stage found equal to their digests, the
compact top gave the same lines and release 1.0.1's top failed as well::

    FAIL SS setup ports  701 ports, 610 over 1.5 ps, most optimistic scan_en: view -1532.0 ps, netlist -1630.8 ps, +98.7 ps
    FAIL SS hold ports   701 ports, 377 over 1.5 ps, most optimistic scan_in[55]: view -187.6 ps, netlist -226.3 ps, +38.7 ps

So the views that the tops handed to the chip as their Liberty were
optimistic by up to 98.7 ps of setup and 41.6 ps of hold at a port;
the sign-off views are within 0.4 ps, and pessimistic by up to 11.8 ps at
the ring inputs, whose cause was not looked into. The slacks at 0 ps input
and output delay are the check's model, not the chip's budgets: ``scan_en``
fans out to every scan flop and clock gate, is held by case analysis in
``func`` and changes only with both clocks at 100 MHz in ``shift``, and the
ports' budgets are those of the integration notes, Port budgets.

CI
--

The CI command (``.ci/run`` with an empty HOME) ran on a clean clone of
commit ``fd9f90b``, the last commit of this run that changes a build file,
and ended with ``ci: every step passed`` in 134 minutes, sharing the
machine with the tops' release runs for its first hour.
