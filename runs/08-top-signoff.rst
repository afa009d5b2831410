Top level sign-off run 1 and the M7 grid
========================================

The first whole sign-off run of ``kspace_engine`` took 81 minutes, on the top
routed with the partition of run 04, and ended ``SIGNOFF FAIL`` with 26
checks passed.

::

    FAIL  structure  unread_input: test_mode
    FAIL  ir         drop/VDD: 2.8156 % (at most 1), 19.7 mV at u_group2 (377.73, 60.417)
                     drop/VSS: 3.2086 % (at most 1), 22.5 mV at u_group0 (60.912, 60.033)
    FAIL  levels     coil_group: build/signoff/coil_group/report.json says FAIL
    ERROR record     runs/signoff.csv has no row for kspace_engine
    PASS  drc        3 of 3 (194 of 968 windows; markers only in stock rules)

Setup slack was +27.8 ps at SS and hold +9.1 ps at FF; power on the
workload was 375 mW, 369 mW of it in the partitions and coil memories as
their runs and limits give it (an estimate).

``test_mode`` has no reader, because every clock gate's test enable is
``scan_en`` and every reset is synchronous. It is listed under
``[[allow]]`` with that reason.

The drop came from the partitions. Sign-off feeds each partition's power at
the middle of each of its 15 M6 straps a net, and the nearest M7 strap lay up
to 3.1 um away, so one via array and 3 um of 0.288 um M6 carried 4.8 mA a
strap. A harness on the same analysis reproduced 2.81% and 3.21% and
compared grids.

.. list-table::
   :header-rows: 1

   * - M7 grid
     - Cut pitch (um)
     - VDD
     - VSS
   * - 0.544 um straps every 10.8 um, as built
     - 0.34 x 0.08
     - 2.81%
     - 3.21%
   * - same
     - 0.078 x 0.078
     - 2.39%
     - 2.83%
   * - a pair straddling each partition's middle, pitch 10.925 um
     - 0.34 x 0.08
     - 1.28%
     - 1.27%
   * - same
     - 0.078 x 0.078
     - 0.65%
     - 0.64%

A first new grid, 1.2 um straps astride each partition's middle, read
0.79% in sign-off's partial power and IR run, but the kit's deck, run on
windows of its GDS, found M7.W.2 (M7 at most 0.64 um wide) on every strap,
which no stock block breaks. The grid now puts a pair of 0.544 um VSS and VDD
straps astride every partition's middle, at a pitch that divides the
distance between the west and east middles, with the M6 to M7 cuts at
0.078 um. The harness, a trial analysis kept in the build folder and not in the
project, reads 0.64% on both nets, and the same window check
found no V6 or M7 marker beyond the stock ones. Sign-off's power and IR
checks on a clean checkout with this grid then read 0.65% on VDD and 0.64%
on VSS (limit 1.0%), with 376.7 mW on the workload. The routed top with it had +36.3 ps of setup
slack and +10.9 ps of hold in the flow, with no router violation.

A clean checkout of the flow with this grid and the partition of run 07
routed the top with +27.9 ps of setup slack and +10.7 ps of hold in the
flow, no router violation, and sign-off's slack check read +30.2 ps setup
and +10.5 ps hold.

A third whole run (72 minutes) on the top with the final grid, but routed
against the partition of run 04, ended ``SIGNOFF FAIL`` with 28 checks
passed, ``drc`` and ``lvs`` among them: setup +35.9 ps, hold +10.6 ps.
``levels`` failed because that build's partition run was the failing run 2,
and ``record`` stayed open. Not run yet: a whole run of the top built with
the partition of run 07 in the same build, which ``make signoff`` gives.
