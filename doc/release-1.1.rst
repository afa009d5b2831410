Release 1.1
===========

Release 1.1 of the k-space engine adds a compact layout of the top,
``kspace_engine_compact``, for the next tapeout, with its own metal-only
respin. It keeps the four levels of release 1.0.1 (``coil_group`` and
``kspace_engine``, each with its respin) as they were released, so that
either top can be integrated. It also corrects the hand-off faults found in
release 1.0.1. Release 1.0.1 remains described in its own release notes.

What changed
------------

Compact top
~~~~~~~~~~~

- ``kspace_engine_compact`` lays out the same netlist, constraints and
  partition on a die of 476.280 x 174.960 um (83,330 um2), against
  439.290 x 216.000 um (94,887 um2) for ``kspace_engine``, 12.2% less. The
  die is as high as the partition stack. The 16 coil memories stand in two
  rows at the die's south and north edges, and the centre band runs the
  die's full height between the west and east memory pairs (the
  specification, Compact top level).
- The partitions are clocked seven buffers after their leaf, four more than
  in ``kspace_engine``, because the window broadcast crosses two memory
  pairs to reach them. ``clk`` enters at the middle of the band's south end.
- The routed hold margin is 4.2 ps, as the top's scatter rule gives, in
  place of the released 3.1 ps.
- The respin is cut from the compact base by the same change scripts, which
  find their spares and registers by query. On the compact base the host
  gap flop hangs on a late leaf, so the change pads its input with three
  spare buffers, 14 spare cells in all. The scripts add no buffer on release
  1.0.1's top, whose respin stays equal to its digests.

Hand-off
~~~~~~~~

- The partition's sign-off views carry the partition's own on-chip
  variation and sign-off's extraction. Both tops are signed off and handed
  off on them; the layouts of both tops read the layout views, as release
  1.0.1's did (run 18).
- The digests cover every file that a respin's change stage reads, the
  signed-off respins, and the partition's views (``flow/eco/base.sha256``,
  ``flow/eco/respin.sha256``, ``flow/coil_group/views.sha256``).
- The GDS stage hashes every GDS and LEF that it merges, and a check
  compares each partition inside each top's GDS with the partition's own
  GDS.
- Each top also has sign-off's Liberty views, written as the partition's
  are, and these are the views for the chip (``signoff_views/``). The
  layout's views of the compact top, which were the chip's before, read up
  to 81.3 ps of setup and 41.6 ps of hold optimistic at a port against the
  top's netlist; sign-off's read within 0.4 ps of it on both tops and both
  revisions, and ``make LEVEL=<top> engine-view-timing`` holds them to
  1.5 ps (run 21).
- The hand-off comparison's bad input installs the SS file at FF, the
  channel check bounds every class of gap by its demand, and the spare check
  fails a second synchronizer stage wired past the first.

Sign-off
--------

Run 20 built all six levels from a clean checkout of commit ``ede087d`` and
signed them off with the lock of the specification's limits judged and the
record written: ``SIGNOFF PASS`` for ``coil_group`` (28 checks) and its
respin (29), ``kspace_engine`` (29) and its respin (30), and
``kspace_engine_compact`` (29) and its respin (30). Every base equals its
digests. The project's own checks, flat timing of both tops with the
partition, the view check, the XOR of each respin and the hand-off
comparison passed. Run 21 then ran ``signoff run --release`` on the same
build at all six levels, with ``signoff/pending`` empty: ``SIGNOFF PASS``
at each, with the ``lock``, ``record``, ``goals`` and ``mutants`` checks
passed.

.. list-table::
   :header-rows: 1

   * - Level, base / respin
     - Setup at SS
     - Hold at FF
   * - ``coil_group``
     - +2.8 / +2.8 ps
     - +8.6 / +8.6 ps
   * - ``kspace_engine``, on the partition's sign-off views
     - +28.5 / +25.5 ps
     - +4.8 / +5.0 ps
   * - ``kspace_engine_compact``
     - +14.5 / +14.5 ps
     - +3.2 / +2.7 ps

What did not change
-------------------

- The RTL, frozen at commit ``ca67b84``, and the respin's two patches.
- The testbench, which the specification's lock now holds.
- The partition's layout: its final DEF, database, GDS, abstract and netlist
  equal release 1.0.1's digests, which are release 1.0's.
- ``kspace_engine`` and both respins of release 1.0.1: their layouts equal
  their digests.

Compact top against the released top
------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``kspace_engine`` (run 17)
     - ``kspace_engine_compact`` (run 19)
   * - die
     - 439.290 x 216.000 um, 94,887 um2
     - 476.280 x 174.960 um, 83,330 um2
   * - standard cells without fill, area
     - 36,687, 4,502 um2
     - 37,829, 4,656 um2
   * - repeaters and port buffers
     - 11,688
     - 13,534
   * - hold buffers
     - 3,380
     - 1,702
   * - clock tree buffers and gates
     - 528
     - 422
   * - spare cells (clusters)
     - 1,176 (56)
     - 1,008 (48)
   * - taps and end caps
     - 6,056
     - 6,768
   * - wire length
     - 560,452 um
     - 655,390 um
   * - power on the workload, partitions included
     - 379.1 mW
     - 379.9 mW
   * - clock insertion delay of ``clk`` at SS, TT, FF
     - 352.6, 258.5, 206.0 ps
     - 391.6, 292.7, 237.5 ps

The compact spine costs 17% more wire and 1,846 more repeaters on the longer
crossings, about 39 ps more clock insertion delay at SS, and a little power.
It saves 11,557 um2 of die, 1,678 hold buffers and 8 spare clusters.
