Integration notes
=================

The k-space engine (``kspace_engine``) is delivered as one hard block with
four placed copies of its partition ``coil_group`` inside. The accelerator
carries two engines, and each is placed as a block of its own. This page
gives you what you need to place and connect the engine: clocks, resets, port
budgets, placement, power, scan and the hand-off views. The ports and their
behaviour are in :doc:`the interface specification <interface>`, and the
budgets are derived in the :doc:`specification <specification>`.

Routing, GDS and sign-off at full level are not done yet in this version.
The outline, budgets and pin sides below are the planned ones, and the
figures marked as estimates rest on the SRAMs' typical-only models.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Notes
   * - ``clk``
     - 1.41 GHz (709 ps) at SS, 0.63 V, 100 C
     - 100 MHz
     - every port except the ring ports, setup uncertainty 21 ps, hold 8 ps
   * - ``ring_clk``
     - 125 MHz (8 ns)
     - 100 MHz
     - asynchronous to ``clk``, ring ports only

The two clocks need no phase relation. All crossings between them are inside
the engine. The clock insertion delay and the skew at the port registers will
be measured on the final layout and given with the timing view.

Resets
------

Both resets are asynchronous inputs, active low. The engine synchronizes each
to its own clock, in assertion as well as in release, so you can drive them
from any source. Each clock domain can be reset alone.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock domain
     - Minimum low time
   * - ``rst_n``
     - ``clk``
     - 64 ``clk`` periods and 5 ``ring_clk`` periods, whichever is longer
       (45.4 ns in ``func``)
   * - ``ring_rst_n``
     - ``ring_clk``
     - 4 ``ring_clk`` periods (32 ns in ``func``)

Both clocks must run during a reset. ``s_axis_tready`` and ``m_axis_tvalid``
go low on the third ``clk`` edge at which ``rst_n`` is low, and neither rises
before the fourth ``clk`` edge after ``rst_n`` rises. A block cut by the reset
ends without ``tlast``, and after the reset the engine expects and sends a
header marked by ``tuser[0]``. The interface specification, section Resets,
gives the full behaviour.

Port budgets
------------

The budgets below are the external delays that the neighbours may take, in
``func`` at SS. Outputs are driven straight from registers, and data and valid
inputs are registered at their pins. The ready inputs drive skid-buffer
enables inside the engine, which leaves about 400 ps after the 285 ps budget
of ``m_axis_tready``.

.. list-table::
   :header-rows: 1

   * - Ports
     - Neighbour
     - Clock
     - Budget
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``,
       ``s_axis_tuser``
     - DMA
     - ``clk``
     - 355 ps input delay
   * - ``s_axis_tready``
     - DMA
     - ``clk``
     - 355 ps output delay
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``,
       ``m_axis_tuser``
     - FFT
     - ``clk``
     - 285 ps output delay
   * - ``m_axis_tready``
     - FFT
     - ``clk``
     - 285 ps input delay
   * - ``ring_in_valid``, ``ring_in_data``
     - previous ring node
     - ``ring_clk``
     - 3.6 ns input delay
   * - ``ring_out_valid``, ``ring_out_data``
     - next ring node
     - ``ring_clk``
     - 3.6 ns output delay

Placement
---------

The planned outline is about 513 x 216 um (estimate). It is fixed at RTL
freeze from the measured cell area, and the LEF view gives the final one. The
engine routes on M1 to M7 and leaves the layers above M7 free.

Inside the block, the four partitions sit 2 x 2 about a vertical spine that
holds the 16 coil memories and the top's logic. The ingress pins are on the
south edge of the spine, facing the DMA. The egress and ring pins are on its
north edge, facing the FFT and the ring.

.. list-table::
   :header-rows: 1

   * - Instance
     - Position in the block
     - Orientation
   * - ``u_group0``
     - lower left
     - R0
   * - ``u_group1``
     - upper left
     - MX
   * - ``u_group2``
     - lower right
     - MY
   * - ``u_group3``
     - upper right
     - R180

The coil memories of the north row are placed R0 and MY, and those of the
south row MX and R180.

Power
-----

The supply pins, ``VDD`` and ``VSS``, are M7 straps over the whole die.
Connect them from the layers above M7. Inside, they join the partitions' M6
straps and the spine's M5 and M6 grid.

The engine's static IR drop limit is 3% of the supply per rail, counted from
its M7 straps, with 1.0% in the top and 2.0% in each partition. The drop in your
grid above the straps is not part of it. The SRAMs are taken at 5 mW per coil
memory and 2 mW per weight memory, which is 80 mW + 40 mW = 120 mW for the 36
SRAMs. The power of the logic will be taken from the sustained workload.

Scan
----

The engine has 56 scan chains. Shift them in ``shift`` mode, with
``scan_en`` high and both clocks at 100 MHz. ``scan_en`` is also the test
enable of every clock gate.

.. list-table::
   :header-rows: 1

   * - Chains
     - Level
     - Clock
   * - 0 to 6
     - top
     - ``clk``
   * - 7
     - top
     - ``ring_clk``
   * - 8 + 12p + k, k from 0 to 11
     - chain k of partition ``u_group<p>``
     - ``clk``

``scan_out`` stays low until the chains are stitched. Shift overwrites every
register, so apply both resets at their minimum lengths before you start
functional traffic after scan.

Hand-off views
--------------

``make`` builds the hand-off views from a clean checkout of the repository.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - layout of the engine with its four partitions and 36 SRAMs
   * - LEF
     - outline, pins, routing blockages up to M7 and the M7 supply straps
   * - Liberty
     - timing view of the engine's ports at the sign-off corners
   * - netlist
     - Verilog netlist of the top with the partitions' netlists
   * - SPEF
     - extracted parasitics of each level
   * - SDC
     - constraints for ``func`` and ``shift``, with the port budgets above

What is not built yet
---------------------

In this version, routing, GDS and sign-off at full level are not done. The
views above that depend on them (GDS, SPEF, the final LEF and Liberty) do not
exist yet, and the outline, the IR drop and the port timing are planned
figures, not measured ones.
