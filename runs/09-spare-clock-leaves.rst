Spare flops on the clock leaves
===============================

The spare-cell check of the final layouts (``make check-spares``), run for
the first time on the layouts of run 07 and of the top's clean checkout in
run 08, passed the share, distance, cell kinds, tied inputs and chains of
both levels, and failed the clocks.

::

    FAIL clocks  100 on clk, 52 flops on 5 leaves that clock spares alone        (coil_group)
    FAIL clocks  110 on clk, 110 on ring_clk, 170 flops on 42 leaves that clock
                 spares alone                                                    (kspace_engine)

The spare flops sat on the clock roots when the tree was built, and the tree
builder gave every cluster away from working registers a leaf of its own. At
the top every cluster also held a ``ring_clk`` flop, while the 68 registers of
``ring_clk`` sit in the ring node, so most of the ``ring_clk`` tree served
spares.

The clock stage now holds the spare flops off the tree, builds it, and then
hangs each flop on a leaf that clocks working registers or a memory. At the
top every cluster starts with two flops on ``clk``, and the stitch stage moves
one flop of each set to ``ring_clk`` in the clusters within 30 um of a ring
register (3 clusters and 6 flops; at 15 um only one cluster qualified).

Four ways of choosing the leaf were tried, each judged by sign-off's clock
check (``--only clocks``) on trial builds. The limit is 60 ps of slew at
clock pins at TT.

.. list-table::
   :header-rows: 1

   * - Leaf of a spare flop
     - ``coil_group``
     - ``kspace_engine``
   * - nearest free-running leaf buffer
     - 106 ps at 32 pins: most registers sit behind clock gates, and the
       clusters among the weight memories hung on a leaf 60 um away
     - not run
   * - leaf with the nearest register, gated ones included, 3 um added for
       each spare flop that a leaf took
     - pass, 44 ps at most (memory pins)
     - 85 ps at 20 pins: clusters among the coil memories lay up to 76 um
       from any register; port skew 36.1 ps (limit 35.45) at a spare flop
       ending a chain
   * - as above, memory clock nets counted as leaves
     - pass
     - 79 ps at 44 pins: a memory's clock buffer (BUFx4) drove flops 35 um
       away
   * - as above, and a leaf whose spare flops reach 15 um beyond its own
       loads gets the strongest clock buffer, centred among its loads
     - pass (6 leaves changed)
     - 62 ps at 6 pins, two memory clock buffers with flops 8 um away
   * - as above, and a memory clock buffer that took spare flops gets the
       strongest buffer in place
     - pass, unchanged
     - pass, 16 of 16 items

A flop whose leaf loses its registers to a later repair of the tree is hung
again at the end of the clock stage (two at the top, with one leaf buffer
removed). The spare check then passed both levels.

The chain checks stopped following the top's ring chain: its scan input
reached the first flop, a spare flop in a cluster far from the port, through
the input buffer and seven repair buffers, one more than the checks
searched. They now search up to 32 buffers on a link.

The flow's own figures moved within their usual spread.

.. list-table::
   :header-rows: 1

   * - Flow figure
     - before (run 07, run 08)
     - after
   * - ``coil_group`` routed setup, SS
     - +5.7 ps
     - +18.2 ps
   * - ``coil_group`` routed hold, FF
     - +8.1 ps
     - +8.0 ps
   * - ``kspace_engine`` final setup, SS
     - +27.9 ps
     - +32.9 ps
   * - ``kspace_engine`` final hold, FF
     - +10.7 ps
     - +10.2 ps
