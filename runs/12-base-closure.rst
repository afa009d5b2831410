Base closure: free-running spare leaves, chain order, port budgets
===================================================================

This record covers the base's rebuild after run 10: the spare flops that the
respin needs on free-running leaves, the scan chains ordered by clock leaf,
the memories read as macros when the port budgets find their reference, a
margin on slew repair and the thread count in each stage's settings. Two
trial builds were signed off on the way (a and b below), and the whole
sign-off of both revisions in run 14 closes it.

Spare flops on gated leaves
---------------------------

The spare check now reports each spare flop's leaf. On the run-10 flow
(rebuilt with the new check) most partition flops sat behind clock gates,
and in 16 of the top's 35 cluster clocks with a free-running leaf within
30 um no flop of that clock was on one. The four flops that the respin
needs were on free-running leaves at the top by chance only.

::

    coil_group     spare flop leaves: 99 {clk gated}, 1 {clk free}
                   FAIL free-leaves  1 of 14 cluster clocks ... have a flop on one
    kspace_engine  spare flop leaves: 145 {clk gated}, 73 {clk free}, 4 {ring_clk free}, 2 {ring_clk gated}
                   FAIL free-leaves  19 of 35 cluster clocks ... have a flop on one

The clock stage now hangs the reserved flops (the ``clk`` flop nearest the
``s_axis_tready`` register, the ``clk`` flop nearest the ``STATUS``
acknowledge register, the two ``ring_clk`` flops nearest the ring node's
request register) and one flop of each clock per cluster with a free-running
leaf within 30 um on free-running leaves alone. ``check-spares-gated-bad``
moves the first reserved flop onto a gated leaf in a copy of the DEF, and the
check fails ``reserved`` and ``free-leaves`` on it.

Hold buffers on the scan chains
-------------------------------

``make cell-classes`` found hold buffers out of proportion: 2,218 in the
partition and 5,551 in the top in run 10. The chains were stitched by
location before the tree existed, and links between two leaves took the
leaves' skew with no logic between QN and SI. The clock stage now orders each
chain by leaf once the tree stands, keeping its flops, first and last flop and
synchronizer pairs.

Sign-off findings on the way
----------------------------

Trial a (new spare leaves, chains as stitched) passed the partition and
failed the top:

::

    FAIL electrical  slew/func/SS: 37 pins over; worst spare_5_4_1_flop0/SE 0.3467 ns (at most 0.32)
    FAIL slack       hold/func/FF: -0.016139 ns, s_axis_tdata[104] to u_ingress.u_skid.pin_beat[104]$_DFF_P_/D
    FAIL clocks      port_skew/func/SS/clk: 0.039151 ns (at most 0.03545), spare_5_7_0_flop1/CLK

The hold miss came from the port budgets' reference register. Two causes
stood behind it. The layout tool read the kit's memory views, which do not
mark the fakeram cells as macros, so it counted the memories' clock pins
among the registers whose mean arrival the budgets count from, and took a
coil memory's clock pin as the reference. Sign-off, which reads the
abstracts, leaves the memories out and took an egress register 25 ps earlier
at FF, so the flow read +8.3 ps of hold where sign-off read -16 ps. The flow
now reads copies of the memory views marked as macros. The route and final
stages also picked the register before any wire was extracted, which run 11
("Flow timing against sign-off's") records and mends. The slew came from a scan enable net that the flow read just under
the limit, so repair now keeps 10% under the slew and load limits. Trial b
(chains by leaf, macro views, slew margin) passed slack and electrical at the
top and failed the port skew once more, at a spare flop that ended a chain:

::

    FAIL clocks      port_skew/func/SS/clk: 0.066439 ns (at most 0.03545), spare_1_0_1_flop0/CLK at 0.4239, mean 0.3575

A chain's last flop drives its scan output, which the functional mode times
as a port, and a spare flop on a free-running leaf of its own lay 66 ps from
the mean. The chain order now ends every chain on a working register.

A partition of trial b was also rebuilt by a make call with 4 threads where
the signed-off build had 8, and gave another DEF with the same stage stamps.
The thread count is now part of every stage's settings, and 8 is the default.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10
     - Run 14
   * - Partition: spare flops on free-running leaves
     - 1 of 100
     - 15 of 100
   * - Top: spare flops on free-running leaves, ``clk`` and ``ring_clk``
     - 73 of 218, 4 of 6
     - 80 of 218, 4 of 6
   * - Partition: hold buffers, cells on the final layout
     - 2,218, 29,000
     - 1,325, 28,360
   * - Top: hold buffers, cells on the final layout
     - 5,551, 33,398
     - 3,380, 30,631
   * - Partition: setup at SS, hold at FF (sign-off)
     - +14.1 ps, +9.2 ps
     - +2.8 ps, +8.6 ps
   * - Top: setup at SS, hold at FF, port skew (sign-off)
     - +27.6 ps, +8.2 ps, 28.0 ps
     - +38.0 ps, +4.8 ps, 21.8 ps

Cell counts leave out fill, taps and end caps, as ``make cell-classes``
counts them. The partition's setup slack fell from +14.1 to +2.8 ps because
its routed repair margin fell from 12 to 6.1 ps (run 11), so the repair no
longer moves nets that meet timing onto faster layers. Not checked: the
top's scan shift simulation on trials a and b (run 14 runs it on the final
layouts).
