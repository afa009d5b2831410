Whole sign-off of both levels
=============================

Both levels were rebuilt with the spare flops of run 09 on their clock
leaves and signed off in one build of commit ``85823f7``, the partition
first, so that the top's ``levels`` check read the partition's passing
report. A clean checkout of ``b158dbe`` later rebuilt the same DEF, GDS and
timing views of both levels, byte for byte.

The partition's run took 20 minutes and ended
``SIGNOFF PASS coil_group: 28 passed``. The top's first run took 40 minutes
at 12 threads and passed 29 checks, ``drc``, ``lvs``, ``ir``, ``clocks`` and
``levels`` among them, and failed ``record`` alone.

::

    PASS  levels  coil_group: build/signoff/coil_group/report.json says PASS
    FAIL  record  pending/*: nothing fails under the pending row kspace_engine:record: remove the row
          note: 17 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL kspace_engine (not signed off): 29 passed; failed: record

The row in ``signoff/pending`` had stood for the missing record; with the
figures written, it was removed and the top was run again in full.
The second run took 32 minutes and ended
``SIGNOFF PASS kspace_engine: 30 passed``, with ``record`` passing its 19
figures against the first run's. The figures below are the same in both
runs of the top.

::

    PASS  levels  1 of 1 items passed
    PASS  record  19 of 19 items passed
    SIGNOFF PASS kspace_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

A second whole run of the partition with ``--record``, on the same build,
passed 27 checks and wrote the partition's figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``coil_group``
     - ``kspace_engine``
   * - setup slack, func, SS
     - +14.1 ps
     - +27.6 ps (``s_axis_tvalid`` to the ingress ready register)
   * - hold slack, FF
     - +9.2 ps
     - +8.2 ps
   * - clock slew at clock pins, TT (limit 60 ps)
     - 35.2 ps
     - 44.0 ps
   * - port skew, SS (limit 35.5 ps)
     - 7.0 ps
     - 28.0 ps, at a spare flop that ends a chain
   * - mean clock arrival at the registers, SS
     - 166.7 ps
     - 348.0 ps on ``clk``, 116.1 ps on ``ring_clk``
   * - static IR drop (limit 2.0% and 1.0%)
     - 0.54% VDD, 0.63% VSS
     - 0.65% VDD, 0.65% VSS
   * - power on the workload, TT
     - 57.2 mW
     - 377.4 mW, 371.8 mW of it in the partitions and coil memories
       (an estimate: their runs and the SRAMs' stated power)
   * - router violations, opens
     - 0, 0
     - 0, 0 (558,442 um of wire)
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100% (one unreachable arm excluded)
   * - mutants, all and control
     - 29 of 30, 17 of 20
     - 27 of 30, 19 of 20

The deck's DRC ran on 36 of the partition's 117 windows and on 194 of the
top's 968, as the command draws them; it found no marker outside the rules
that stock blocks break too.

The project's own checks passed on the same build: the floorplan check of
the placed and of the final layout of each level, the spare-cell check of
each final layout, flat timing of both levels (+26.1 ps setup at SS and
+7.9 ps hold at FF over 49,131 endpoints in both modes), the equivalence of
both final netlists with the RTL, the scan shift through all 56 chains and
the four-state simulation.

Flat timing and the levels' own sign-off agree. On the top's paths and the
crossing paths, flat timing read +28.4 ps of setup at SS against the top's
+27.6 ps on the partition's views, and +7.9 ps of hold at FF against +8.2 ps.
On the partition's paths it read +26.1 ps of setup against +14.1 ps in the
partition's own run, whose port budgets stand in for the top, and +9.6 ps of
hold against +9.2 ps. The mean clock arrival at the top's registers was
345.4 ps flat and 348.0 ps in sign-off at SS.

``make signoff`` on a clean checkout of ``0b9b1f7``, at 8 threads, then ran
the whole sequence in one go in 55 minutes: the layouts of both levels came
out byte for byte as above, ``SIGNOFF PASS`` at both levels (``lock`` was
not applicable in that checkout), and every one of the
project's scripts passed. ``make ci`` on another clean checkout, with an
empty ``HOME``, passed in 34 minutes.
