Partition sign-off runs 1 and 2
===============================

The first whole sign-off run of ``coil_group`` (21 minutes) failed on three
faults of the flow and one of the configuration:

- ``electrical``: slew of 356 ps against 320 ps on ``scan_en`` at the split
  clock gates' test pins. The gate copies added loads, and ``repair_design``
  skips nets of ports under case analysis. The flow's hooks now repair those
  nets too.
- ``rtl``, ``equiv``, ``structure``, ``crossings``, ``power``, ``ir`` and
  ``gatesim`` stopped with an error, and ``parasitics`` failed on 20 nets:
  each spare cluster's tie net had the name of its tie cell, which the
  netlist reader refuses. The tie nets are now named ``spare_X_Y_low``.
- ``bench``, ``coverage`` and ``mutants`` stopped because the testbench
  instantiates the top's coil memories, which had no macro entry at this
  level.

The second run (43 minutes, LANES = 6, 22,977 synthesized cells) passed 26
checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 2
   * - setup SS / hold FF
     - +5.2 ps / +7.3 ps
   * - clock skew, port skew, clock slew at TT
     - 18.6 ps, 8.2 ps, 34 ps
   * - IR drop
     - 0.59% (limit 2.0%)
   * - power on the workload
     - 56.6 mW, of which 29.7 mW in the SRAMs (estimate)
   * - router violations, judged DRC markers
     - 0, 0
   * - utilization, final layout
     - 66.2%
   * - lines and branches covered
     - 100%, 100%

It failed ``gatesim`` on all 20 runs: the testbench compared an egress beat
at clk cycle 2, long before the reset had acted, and a random start state
showed ``m_axis_tvalid`` high there. The testbench now judges no output
before the reset has acted. ``record`` failed because no figures had been
recorded yet. The setup slack of sign-off was 5.7 ps below the flow's own
(+10.9 ps), on ``window_data[194]`` into the window register, where three
hold buffers sit for the fast corner's hold against a minimum input delay of
0.
