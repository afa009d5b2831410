Top RTL mends and new top layouts
=================================

The specification's testbench gained two tests of the top. ``test=ties``
now sends its row set a second time and holds the egress from the first
filled row's last group until the second row set has loaded, and
``test=reset_min,seed=5`` takes a ``STATUS`` write at each ``ring_clk``
edge across a ring reset. Both failed on the RTL of both revisions, which
the bench of the sign-off command showed on commit ``d42f40b``::

    fail run/test=reset_min,seed=5: BENCH FAIL: 1 errors
    fail run/test=ties: BENCH FAIL: 692 errors
    BENCH ERROR ... egress beat 686 (filled row, group 42 ...): expected tuser 0 tlast 0, seen tuser 1 tlast 0
    reset_min write in a ring reset edge 3: a STATUS write that the ring reset dropped cleared block_error

RTL
---

The ingress handed a loaded row set to the sequencer in the cycle after its
last write, whatever the egress still held, so the next computation opened
its filled row over the last beats of the one before. The hand-off now waits
in ``rowset_loaded`` while ``merge_egress`` holds ``filled_open``; the
ingress holds its next header meanwhile and ``lanes_waiting`` stays low. The
ring node took a ``STATUS`` write at the edge at which only its pin reset
was active, so a write that got no answer still cleared sticky bits; the
write is now qualified with the pin reset (commit ``12a4f8e``).

On the mended RTL the sign-off command's function checks gave:

.. list-table::
   :header-rows: 1

   * - Level
     - Bench
     - Coverage
     - Mutants
   * - ``kspace_engine``
     - 16 of 16 runs
     - 4 of 4 items, 1 of 349 points left out
     - 27 of 30, 19 of 20, survivors 1, 10, 17, 110
   * - ``kspace_engine_respin``
     - 16 of 16 runs
     - 4 of 4 items
     - not run (outside CI, as before)
   * - ``coil_group``
     - 15 of 15 runs
     - 3 of 3 items
     - 29 of 30, 17 of 20, survivors 5, 90, 92, 101

The group and row-set figures stay at 1,280 and 57,105 cycles. The survivors
are the mutants that survived before; the draw numbers the rounding output
gate 110 (was 108), the sequencer's coil reset value 101 (was 100), and the
source lines moved by one to five lines. The sequencer's mutant proof takes
the new input and still proves the window position mutant equivalent (29 s);
its bad input, the coil reset value mutant, still ends in a counterexample.

First layouts
-------------

Both tops were laid out again from the new netlist (13,074 cells by
sign-off's count, 37 more) with the settings of release 1.1, and timed with
``signoff run --only slack,electrical``::

    kspace_engine_compact  FAIL electrical: slew/func/SS: 36 pins over; worst u_ingress.weight_data[5]$_DFF_P_/SE 0.3293 ns (at most 0.32)
    kspace_engine_compact  slack: setup_slack_ns=0.016095 hold_slack_ns=0.000738
    kspace_engine          slack: setup_slack_ns=0.023693 hold_slack_ns=0.007163

The 36 pins are one branch of the scan enable tree in the ingress, driven by
``rebuffer1052``. The flow's repair keeps slew 10% under the 0.32 ns limit,
so it read the branch under 0.288 ns, at least 12% below sign-off's
0.329 ns. The compact top's
worst hold, +0.7 ps at FF, was ``scan_in[35]`` into ``u_group2``, where the
sign-off views check the partition's scan input 65.3 ps after its clock pin.
The layout reads the partition's layout views, whose checks carry no
on-chip variation, and held the same class of path at +3.7 ps.

Fixes
-----

- Both tops are laid out on the partition's sign-off views, the views that
  sign-off and the hand-off read. Synthesis keeps the layout's views.
- Slew and load repair keeps 15% under the limits.
- ``kspace_engine`` takes the routed hold margin that the scatter rule gives,
  4.2 ps; it had kept 3.1 ps only to rebuild the released layout. The
  compact top took 4.2 ps already, and its setting now comes from the top's.

Commit ``d870112``.

.. list-table:: Sign-off's slack and electrical checks, base layouts
   :header-rows: 1

   * - Layout
     - Setup at SS
     - Hold at FF
     - Electrical
   * - compact top, release 1.1 (run 20)
     - +14.5 ps
     - +3.2 ps
     - pass
   * - compact top, first layout
     - +16.1 ps
     - +0.7 ps
     - 36 slew pins over
   * - compact top, on the sign-off views, 15%
     - +16.6 ps
     - +3.0 ps
     - pass
   * - ``kspace_engine``, release 1.0.1 (run 20)
     - +28.5 ps
     - +4.8 ps
     - pass
   * - ``kspace_engine``, first layout
     - +23.7 ps
     - +7.2 ps
     - pass
   * - ``kspace_engine``, on the sign-off views, 15%
     - +6.8 ps
     - +7.8 ps
     - pass
   * - ``kspace_engine``, and 4.2 ps routed hold margin
     - +6.2 ps
     - +9.1 ps
     - pass

The compact top's layout after its setting moved into the top's file is the
same as before by SHA-256 of its final DEF. On ``kspace_engine`` the worst
setup path is now the window broadcast, ``u_reflection.stage_b_virtual``
into ``u_group0``, at +6.2 ps, which the flow read at +9.5 ps. On release
1.0.1's layout the layout's views had read the worst window input 15.3 ps
better than flat timing (run 18), so the layout there saw this path class as
easier than sign-off did.

Own checks
----------

The floorplan checks of the placed and final layouts and ``make channels``
passed on both tops (plain channels at most 9.504 um). The spare check
failed once on ``kspace_engine``::

    FAIL unused                 1 faults on 896 gates and 224 flops {spare_0_7_0_flop1/QN drives logic}

Hold repair had padded the scan link from ``spare_0_7_0_flop1`` to
``spare_0_7_0_flop0`` with nine buffers, and the check gave up after eight.
The link holds buffers alone and ends at a scan input, as the rule asks, so
the bound is now 32 and only guards against loops; ``check-spares-bad`` and
``check-spares-gated-bad`` still fail as they must (commit ``8af0ee4``).

Respin
------

The base digests of both tops were written from this build (commit
``cb43bec``), and each top's respin was cut from them by the released change
scripts. The compact top's change took other spare flops than before
(sticky bit ``spare_4_5_0_flop0``, synchronizer ``spare_4_5_0_flop1`` then
``spare_4_5_1_flop1``), and ``kspace_engine``'s another sticky flop
(``spare_3_7_1_flop0``), so the spare check's roles failed against the
crossings until the respins' sign-off configurations named them (commit
``15a6870``).

.. list-table::
   :header-rows: 1

   * - Respin
     - Cells used
     - Nets routed again
     - Setup at SS
     - Hold at FF
     - Frozen
   * - compact top
     - 13 (9 gates, 2 of them pad buffers, and 4 flops)
     - 22
     - +16.6 ps
     - +3.0 ps
     - pass
   * - ``kspace_engine``
     - 11 (7 gates and 4 flops)
     - 20
     - +6.2 ps
     - +1.5 ps
     - pass

The respin's hold of ``kspace_engine`` is its change's own path, the host gap
flop ``spare_3_3_1_flop0`` into the sticky flop ``spare_3_7_1_flop0``, whose
leaves lie 12 um apart. The change script pads only the host gap flop's
input (34.7 ps of hold before routing, no pad). The XOR of each respin found
no difference below M1 or above M7. The respins' digests were written from
the same build.

Not run here: the whole sign-off, the hand-off comparison, flat timing and
the equivalence, scan and unknown-value checks of the new layouts, which
run 23 ran from a clean checkout.
