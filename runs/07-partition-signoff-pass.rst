Partition sign-off run 3: SIGNOFF PASS
======================================

The third whole sign-off run of ``coil_group`` took 34 minutes on the
partition built with the measured port budgets and the 12 ps routed repair
margin (run 06), and ended ``SIGNOFF PASS coil_group: 27 passed``. The
rerun of the committed flow from a clean checkout gave the same final DEF
and GDS, byte for byte.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS
     - +9.9 ps
   * - hold slack, FF
     - +10.1 ps
   * - synthesized cells (sign-off's count)
     - 23,139
   * - die, core
     - 121.8 x 82.6 um (10,092 um2), 9,654 um2
   * - cell area
     - 4,660 um2
   * - utilization, final layout
     - 66.8%
   * - power on the workload
     - 57.0 mW (estimate: SRAMs from their typical view)
   * - wire length
     - 138,730 um
   * - testbench, coverage, mutants, gate-level runs
     - pass, 100% lines and branches, 20 of 20 gate-level runs

The checks that had nothing to judge were ``frozen``, ``antenna`` (the kit
has no antenna rules), ``rebuilt``, ``levels``, ``goals``, ``faults`` and
``record``; this run wrote the figures to ``runs/signoff.csv``. Paths that
touch the weight memories rest on their typical-only timing view with a 10%
derate, so those slacks are estimates.
