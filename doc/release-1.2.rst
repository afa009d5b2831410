Release 1.2
===========

Release 1.2 of the k-space engine mends two faults of the top's RTL and lays
out both tops, ``kspace_engine_compact`` and ``kspace_engine``, again from
the mended netlist, each with its metal-only respin. The partition
``coil_group`` and its respin are unchanged and equal release 1.0.1's by
SHA-256. The compact top stays the layout for the next tapeout. Release 1.1
remains described in its own release notes, and its layouts rebuild from its
commit, ``ede087d``.

What changed
------------

RTL of the top, both revisions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- A row set that has loaded while the egress still holds beats of the
  previous filled row now waits, with ``s_axis_tready`` low, until the
  egress has queued that row's last beat. Before, its computation started at
  once and its filled-row header cut into the previous row, whose remaining
  beats and the new row's samples were then lost. This shows only when
  ``m_axis_tready`` holds the egress across the end of a filled row while
  the next row set loads. ``lanes_waiting`` stays low while the row set
  waits. The group rate (1,280 cycles) and the row-set figure (57,105
  cycles) do not change (design review, finding 44).
- A ``STATUS`` write that the node drops at the third ``ring_clk`` edge of a
  ring reset no longer clears sticky bits (design review, finding 45). The
  interface specification gives the node's answers edge by edge around a
  ring reset.

Layouts
~~~~~~~

- Both tops keep their outlines, floorplans, pins and supply grids. The
  layouts now read the partition's sign-off views, which sign-off and the
  hand-off read, in place of its layout views; synthesis keeps the layout
  views.
- Slew and load repair keeps 15% under the limits, where it kept 10%: on
  the first new layout sign-off read a scan enable branch at 0.329 ns
  against the 0.32 ns limit (run 22).
- ``kspace_engine`` takes the routed hold margin that the scatter rule
  gives, 4.2 ps, as the compact top already did.
- A new stage after routing, ``skew``, feeds a clock leaf that holds a port
  register more than 25 ps from the port registers' mean arrival from one
  level higher up the tree, and repairs on the extracted wires. On
  ``kspace_engine`` it moved the leaf of the ring node's ``STATUS``
  registers, which sign-off had read 44.4 ps late at FF against the 35.45 ps
  limit (run 23). On the compact top it moves nothing.
- The respins are cut from the new bases by the same change scripts. The
  compact top's change uses 13 spare cells, two of them buffers that pad
  the host gap flop's input; ``kspace_engine``'s uses 11. The respins'
  crossings name their new spare flops.
- The digests in ``flow/eco/base.sha256`` and ``flow/eco/respin.sha256`` are
  those of the new tops (runs 22 and 23). The partition's entries are
  unchanged.

For the integrator
~~~~~~~~~~~~~~~~~~

The ports, pins, outlines and cell names of both tops are unchanged. Take
the new GDS, LEF, Liberty, netlist, SPEF and SDC of both revisions. The
top's mean clock insertion delays and port hold slacks changed; the
integration notes give those of the new layouts.

Sign-off
--------

Run 24 built all six levels from a clean checkout of commit ``dd15877`` and
signed them off with the lock of the specification's limits judged and the
record written: ``SIGNOFF PASS`` for ``coil_group`` (28 checks) and its
respin (29), ``kspace_engine`` (29) and its respin (30), and
``kspace_engine_compact`` (29) and its respin (30). Every base and respin
equals its digests. The project's own checks, the XOR of each respin and the
hand-off comparison passed, except the view check of ``kspace_engine``: on
the partition's sign-off views the top reads the setup slack of two
partition scan outputs up to 1.84 ps above flat timing, where the check
allows 1.5 ps. The miss stands in ``signoff/pending``, so ``kspace_engine``
is not signed off by the project's own checks; the compact top is. The
release bars (``signoff run --release``) were not run on release 1.2.

.. list-table::
   :header-rows: 1

   * - Level, base / respin
     - Setup at SS
     - Hold at FF
   * - ``coil_group``
     - +2.8 / +2.8 ps
     - +8.6 / +8.6 ps
   * - ``kspace_engine``
     - +6.0 / +6.0 ps
     - +9.4 / +5.5 ps
   * - ``kspace_engine_compact``
     - +16.6 / +16.6 ps
     - +3.0 / +3.0 ps

The digests of the release are in ``flow/eco/base.sha256`` and
``flow/eco/respin.sha256``; ``make check-base LEVEL=<level>`` and
``make check-respin`` compare a build with them.
