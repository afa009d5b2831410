Partition views against flat timing
===================================

Run 17 left flat timing reading the top's and crossing paths 10.4 ps worse
than the top's sign-off at SS (27.6 against 38.0 ps), with the cause not
shown. This run took run 17's build of release 1.0.1 as it stood, found the
cause path by path, and wrote a second set of the partition's views for
sign-off. No layout was built again: every stage of both levels read its
inputs unchanged, and the layout's views, rewritten by the changed view
script, came out byte for byte as released.

``make flat-timing`` against ``build/signoff`` gave run 17's figures again::

    func/SS compare kspace_engine flat 27.6 ps (top and crossing paths), sign-off 38.0 ps, flat less sign-off -10.4 ps
    func/SS setup top    worst 38.0 ps
    func/SS setup into   worst 27.6 ps

The top's own paths agree. The difference lies on the paths into the
partitions, whose worst is the same in both: ``u_reflection.stage_b_virtual``
into ``u_group3/window_data[155]`` and on to ``u_window.position[155]``.
Sign-off of the top reads it at +42.9 ps on the partition's views, flat
timing at +27.6 ps, so the views were 15.3 ps optimistic on it.

Cause
-----

A view's setup and hold checks keep the derates of the session that writes
them, while the top derates only a view's delay arcs, as it does any cell's.
The layout's views were written without the partition's derates, so each
check at a partition input took the clock path to the capturing register and
the data path from the pin to it at their plain delays, where flat timing
derates them by 5% each way. Views written again with one term at a time
split each difference into its parts (``B`` is the layout's views moved to
sign-off's extraction, and each term is the change in the view's slack).
The worst setup paths at SS:

.. list-table::
   :header-rows: 1

   * - Pin
     - Flat, ps
     - Layout's views, ps
     - Extraction
     - Data path derate
     - Clock path derate
     - Sign-off's views, ps
   * - ``u_group3/window_data[155]``
     - 27.6
     - 42.8
     - +0.5
     - -6.5
     - -8.4
     - 28.4
   * - ``u_group2/window_data[155]``
     - 31.4
     - 46.5
     - +0.4
     - -6.4
     - -8.4
     - 32.1
   * - ``u_group0/window_data[25]``
     - 32.3
     - 48.6
     - -1.0
     - -6.1
     - -8.5
     - 33.0
   * - ``u_group3/window_data[316]``
     - 34.4
     - 49.0
     - -0.2
     - -5.3
     - -8.3
     - 35.2

Over all 1,684 partition pins the layout's views read 13.6 ps above flat
timing on average at SS setup, and at most 18.7 ps (``step_bank[2]``, whose
path holds two hold buffers inside). At FF hold the worst pins are the scan
inputs, 7.9 ps optimistic on ``u_group2/scan_in[5]`` (flat +7.1 ps), of which
5.5 ps come from the clock path and 2.8 ps from the data path. The extraction
moves the worst window inputs by -1.0 to +0.5 ps, and any pin by -3.1 to
+4.7 ps at SS setup and -1.4 to +1.3 ps at FF hold. The views set no driving cell, so the
driving cell is in no arc. The clock-to-output arcs came out equal with and
without the derates, so the out paths were right in both sets.

The other part of the 10.4 ps was already inside the sign-off figure: the
top's worst path was its own (+38.0 ps), so the crossing paths' true +27.6
ps never showed.

A second difference lay in flat timing itself. It counted the top's port
budgets from its own pick of the register nearest the mean clock arrival,
where sign-off's pick (named in the hand-off SDC) shares more of the tree
with the egress registers: ``m_axis_tdata`` read 4.4 ps apart at FF, and the
top's hold 5.4 ps flat against 4.8 ps at sign-off. Flat timing now takes
sign-off's register from the hand-off SDC and reads 4.9 ps.

Fix
---

``make signoff-views`` writes the same abstract and a Liberty view of each
corner from the final database, on the hand-off SPEF (equal to sign-off's
extraction) with the partition's own derates. Both tops are signed off on
them, and the top's hand-off SDC is resolved on them. The layout's views,
which release 1.0.1's top was built from, stay in ``views/``, so that top
still builds to its digests; a new top reads sign-off's views for its layout
as well. ``flow/coil_group/views.sha256`` holds both sets of both revisions.

``make view-timing`` then holds every partition pin and top endpoint of the
top timed on sign-off's views to flat timing, in ``func`` and ``shift`` at SS
and FF. All passed on both revisions within the tolerance of 1.5 ps::

    PASS func/SS setup pin  1684 partition pins, 0 over 1.5 ps, most optimistic u_group3/scan_in[1]: +0.9 ps
    PASS func/SS hold pin   1684 partition pins, 0 over 1.5 ps, most optimistic u_group1/result_data[2]: +1.3 ps
    PASS func/FF hold pin   1684 partition pins, 0 over 1.5 ps, most optimistic u_group2/result_data[15]: +0.6 ps
    PASS func/FF setup end  11647 top endpoints, 0 over 1.5 ps, most optimistic scan_out[19]: +1.0 ps
    view-timing-bad: the check failed the layout's views, as it must   (up to +18.7 ps)

The remaining 1.3 ps is the out paths' hold at SS: a view holds one table
per arc, taken on the late slews inside the partition, while flat timing's
early paths use the early ones.

The top's sign-off slack check on sign-off's views (``signoff run
signoff/<top>.toml --only slack -j 4 --out build/signoff_views/<top>``,
36 of 36 items passed at each top):

.. list-table::
   :header-rows: 1

   * - Top
     - Setup at SS, ps, run 17
     - Setup at SS, ps, this run
     - Hold at FF, ps, run 17
     - Hold at FF, ps, this run
     - Worst path into a partition, SS setup / FF hold, ps
   * - ``kspace_engine``
     - +38.0
     - +28.5
     - +4.8
     - +4.8
     - +42.9 to +28.5 (``window_data[155]``) / +14.9 to +6.5 (``scan_in[7]``)
   * - ``kspace_engine_respin``
     - +25.5
     - +25.5
     - +5.0
     - +5.0
     - +42.9 to +28.5 / +15.0 to +6.7

Every other figure of the two runs (TT, the shift mode, hold at SS and TT)
equals run 17's. Flat timing less sign-off is now -0.9 ps at SS and +0.1 ps
at FF on the base, and -0.2 and 0.0 ps on the respin, whose worst path is
its own ``s_axis_tvalid`` input.

Not run
-------

The whole sign-off of either top was not run on sign-off's views, so
neither top is signed off on them yet. ``make handoff-compare`` against run
17's reports fails, as it must, on the top's setup at SS (28.48 ps read back,
37.98 ps in run 17); the slack-only runs carry no clock arrival figures for
it to compare with. CI was not run. The top's own Liberty views for the chip
are still written on the layout tool's extraction without the top's derates
inside; the same cause applies to them. In the ``shift`` mode at SS, flat
timing and the view check both read the ring path ``ring_in_data[29]`` to
``u_ring.ring_out_data[0]`` 6.3 ps below sign-off's figure, a difference of
the timer in which they run, not of the views; it was not looked into.
