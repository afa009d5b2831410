Partition port budgets from the routed top
==========================================

The partition's port budgets were first estimated from the plan's wire
lengths. On the routed top (run 05) the arrival at each partition pin was
measured against the mean clock arrival at the partition's registers
(166.6 ps after its clock pin in the partition's own routed layout, so its
registers sit at 337.5 to 340.5 ps in the top's frame), with the top's own
derates and uncertainty.

.. list-table::
   :header-rows: 1

   * - Port group
     - Estimate (ps)
     - Worst measured (ps)
     - Budget now (ps)
   * - ``window_data``
     - 480
     - 487
     - 500
   * - ``window_load``
     - 480
     - 379
     - 390
   * - ``step_*``
     - 300
     - 488
     - 500
   * - ``weight_*``
     - 300
     - 465
     - 480
   * - ``rst_n``
     - 300
     - 428
     - 440
   * - ``scan_in``, ``scan_en``
     - 300
     - 433
     - 450
   * - ``result_valid`` (output)
     - 350
     - 471
     - 480
   * - ``result_data`` (output)
     - 350
     - 378
     - 390
   * - ``scan_out`` (output)
     - 350
     - 474
     - 490

With ``window_load`` at 500 ps too, the partition missed by 42 ps at
placement: the port drives the window register's clock gate enables, whose
clock arrives ahead of the registers. It keeps its own, measured budget.

With the new budgets the flow's routed partition had +5.7 ps of setup slack,
and sign-off's slack check read -1.96 ps on ``window_data[31]`` into the
window register, one endpoint of 9,371. Sign-off's extraction had read the
window port paths 6 to 8 ps worse than the flow's in run 04 as well, so the
routed setup repair margin rose from 3 to 12 ps.

.. list-table::
   :header-rows: 1

   * - Routed partition
     - Flow WNS SS (ps)
     - Sign-off setup SS (ps)
     - Sign-off hold FF (ps)
     - Utilization
   * - estimated budgets (run 04)
     - +10.9
     - +5.2
     - +7.3
     - 66.2%
   * - measured budgets, margin 3 ps
     - +5.7
     - -2.0
     -
     - 66.4%
   * - measured budgets, margin 12 ps
     - +16.1
     - +9.9
     - +10.1
     - 66.8%
