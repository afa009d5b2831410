Release 1.2
===========

``make -j2 signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=7`` ran on a clean
clone of commit ``dd15877`` beside the specification's lock, so that every
sign-off run judged ``lock``. It rebuilt both revisions of all three levels,
each base and respin equal to the digests of runs 22 and 23, and signed off
all six levels with the record. It then stopped with exit 2 after 95
minutes, in ``make view-timing`` of ``kspace_engine``. The steps that
``make signoff`` runs after that one (flat timing and the view check of the
other revisions and of the compact top, their bad inputs, the XOR,
``check-respin``, the hand-off comparison of both revisions and the worst
paths) were then run by hand, with the same targets, on the same build.
CI's command ran on a second clean clone of the same commit at the same time
and passed every step in 77 minutes::

    ci: every step passed

Sign-off
--------

::

    SIGNOFF PASS coil_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS coil_group_respin: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kspace_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS kspace_engine_compact: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS kspace_engine_respin: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS kspace_engine_compact_respin: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Level, base and respin
     - Setup at SS
     - Hold at FF
     - Port skew at SS
     - Power
     - Static IR drop
   * - ``coil_group``
     - +2.8, +2.8 ps
     - +8.6, +8.6 ps
     - 5.8 ps
     - 57.5 mW
     - 0.54%, 0.69%
   * - ``kspace_engine``
     - +6.0, +6.0 ps
     - +9.4, +5.5 ps
     - 33.5 ps
     - 379.1 mW
     - 0.65%, 0.65%
   * - ``kspace_engine_compact``
     - +16.6, +16.6 ps
     - +3.0, +3.0 ps
     - 16.2 ps
     - 380.0 mW
     - 0.65%, 0.66%

Mutants: 29 of 30 and 17 of 20 at the partition, 27 of 30 and 19 of 20 at
each top, the survivors of runs 20 and 22. Coverage 100% of lines and
branches at every level.

Own checks
----------

Passed: the floorplan checks of each placed and final layout, the spare
checks of both revisions, equivalence, scan shift and unknown values of both
revisions, the tops' views for the chip against their netlists in both
revisions, the partitions inside each top's GDS, the hand-off read-back of
every level, flat timing of both tops in both revisions (``kspace_engine``
+3.3 ps setup at SS and +8.7 ps hold at FF, respin +5.4 ps; compact top
+17.5 ps and +3.0 ps), the XOR of each respin (no difference below M1 or
above M7), ``check-respin`` against the respin digests, and the hand-off
comparison of both revisions (18 mode and corner pairs each, every pair
within 0.01 ps); the bad inputs of flat timing, the view check and the
hand-off comparison failed as they must.

Failed: ``make view-timing`` on ``kspace_engine``, base and respin::

    FAIL func/SS setup pin  1684 partition pins, 1 over 1.5 ps, 0 timed on one side only, most optimistic u_group2/scan_out[11]: view 48.9 ps, flat 47.1 ps, +1.7 ps
    FAIL func/FF setup pin  1684 partition pins, 2 over 1.5 ps, 0 timed on one side only, most optimistic u_group2/scan_out[11]: view 208.7 ps, flat 206.9 ps, +1.8 ps

On the partition's sign-off views the top reads the setup slack of
``u_group2/scan_out[11]`` into ``scan_out[43]`` 1.74 ps above flat timing
at SS and 1.84 ps at FF, and of ``u_group0/scan_out[11]`` into
``scan_out[19]`` 1.56 ps above it at FF, against the check's 1.5 ps. Every
hold check and every other partition pin and top endpoint is within it, and
the compact top passes at every pin. The partition's scan outputs carry the
view's longest clock-to-output arcs, about 310 ps at SS (315 ps to
``u_group2/scan_out[11]``, 308 ps to ``u_group2/scan_out[10]``, which passes),
and the check's 1.5 ps was set from the slew spread of a view's single
table. Why these two ports alone go over was not found. The miss stands in
``signoff/pending``.

The worst setup path at SS and hold path at FF of each base, from ``make
worst-paths``::

    coil_group             func   SS     setup        2.8  step_bank[2] -> u_control.slot_bank[2]$_DFF_P_ (clk)
    coil_group             func   FF     hold         8.6  spare_0_3_2_8 -> spare_0_3_3_8 (clk)
    kspace_engine          func   SS     setup        6.0  u_reflection.stage_b_virtual$_DFF_P_ -> u_group0 (clk)
    kspace_engine          func   FF     hold         9.4  ring_in_data[31] -> u_ring.ring_out_data[31]$_DFF_P_ (ring_clk)
    kspace_engine_compact  func   SS     setup       16.6  g_coil[12].u_coil_memory.u_ram -> u_reflection.g_hold[0].word[95]$_DFF_P_ (clk)
    kspace_engine_compact  func   FF     hold         3.0  ring_in_data[0] -> u_ring.scratch[0]$_DFF_P_ (ring_clk)

``kspace_engine``'s worst setup is the window broadcast into ``u_group0``,
and the compact top's a coil memory read; both tops' worst hold is a ring
input in ``ring_clk``.
