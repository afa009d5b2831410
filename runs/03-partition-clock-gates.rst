Partition clock tree: clock gates split by place
================================================

The first clock tree of the partition missed setup by 15.9 ps at SS (TNS
-30.3 ps) after repair, with 462 clock buffers and 1,907 hold buffers. The
worst path ran from ``window_load`` through an OR gate to the enable of the
window register's single clock gate. That gate sat at the head of a subtree
of 320 registers, so it was clocked about 125 ps before them and its enable
had 42 ps of the cycle. ``-clone_clock_gates`` changed nothing, because the
tree builder sees no late port before the SDC has its reference pins.

Every clock gate with more than 64 registers is now split before the tree
into ICGx4 copies, one per group of nearby registers, each placed at its
group's centre. The 25 large gates became 116.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS SS (ps)
     - TNS SS (ps)
     - Hold FF (ps)
     - Clock buffers
     - Utilization
   * - clock, one gate each
     - -15.9
     - -30.3
     - +8.1
     - 462
     - 66.5%
   * - clock, ICGx1 copies
     - -5.1
     - -22.1
     - +7.9
     - 191
     - 64.6%
   * - clock, ICGx4 copies
     - +6.2
     - 0
     - +1.3
     - 188
     - 64.7%
   * - global route, ICGx4 copies
     - +4.9
     - 0
     - +8.6
     -
     - 65.2%
   * - detailed route, extracted
     - +11.3
     - 0
     - +7.2
     -
     - 65.2%

Latency fell from 235 to 243 ps to 172 to 192 ps. Global routing had 540
tracks over on its first pass, all at the port column, and none after its
extra rounds with 25% of M2 to M6 held back. Detailed routing left no
violation. The netlist then has 116 clock gates where the RTL has 40; the
equivalence proof covers the split gates.
