Release 1.1
===========

``make -j2 signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=6`` ran on a clean
clone of commit ``ede087d`` placed beside the specification's lock, so that
every sign-off run judged ``lock``. It rebuilt both revisions of the
partition, release 1.0.1's top and the compact top from the RTL, signed off
the six levels with the record, and ran the project's own checks. CI's
command (``.ci/run``, with an empty HOME) ran on a second clean clone of the
same commit at the same time and passed every step in 113 minutes::

    ci: every step passed

Layouts
-------

Every base layout of the build equals its digests in
``flow/eco/base.sha256``: the partition and ``kspace_engine`` those of
release 1.0.1 (run 17, which equal run 14's), and ``kspace_engine_compact``
that of run 19 (final DEF ``cd90bf54...``). Each top's respin change stage
checked its base against them before it ran.

Sign-off
--------

Each top ran on the partition's sign-off views (run 18)::

    SIGNOFF PASS coil_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS coil_group_respin: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kspace_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS kspace_engine_compact: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS kspace_engine_respin: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS kspace_engine_compact_respin: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS
     - Hold at FF
     - Power
     - Static IR drop
   * - ``coil_group``, respin
     - +2.8, +2.8 ps
     - +8.6, +8.6 ps
     - 57.5 mW
     - 0.69%
   * - ``kspace_engine``, respin
     - +28.5, +25.5 ps
     - +4.8, +5.0 ps
     - 379.1 mW
     - 0.71%
   * - ``kspace_engine_compact``, respin
     - +14.5, +14.5 ps
     - +3.2, +2.7 ps
     - 379.9 mW
     - 0.66%

The worst setup path at SS and hold path at FF of each base
(``scripts/worst_paths.py``)::

    coil_group             func   SS  setup    2.8  step_bank[2] -> u_control.slot_bank[2]; input external delay 500.0 ps
    coil_group             func   FF  hold     8.6  spare_0_3_2_8 -> spare_0_3_3_8
    kspace_engine          func   SS  setup   28.5  u_reflection.stage_b_virtual -> u_group3
    kspace_engine          func   FF  hold     4.8  scan_in[3] -> u_ingress.u_skid.pin_beat[152]
    kspace_engine_compact  func   SS  setup   14.5  g_coil[6].u_coil_memory.u_ram -> u_reflection.g_hold[2].word[55]; rd_out[55] 239.8 ps
    kspace_engine_compact  func   FF  hold     3.2  scan_in[15] -> u_group0
    kspace_engine_compact  shift  SS  setup 4496.7  ring_in_data[23] -> u_ring.ring_out_data[0]

The respins' worst paths are the bases' except for ``kspace_engine_respin``'s
setup, ``s_axis_tvalid`` into ``u_ingress.u_skid.s_axis_tready`` at +25.5 ps
(as in run 17), and the compact respin's hold, the same scan input path at
+2.7 ps. ``kspace_engine``'s setup falls from +38.0 ps (run 17) to +28.5 ps
on the partition's sign-off views, on the window broadcast into
``u_group3``; its layout did not change.

Own checks
----------

From the same ``make signoff``::

    check_floorplan: 8 checks, 0 failed (coil_group placed, final); 9 checks, 0 failed (each top placed, final)
    check_spares: 8 checks, 0 failed (each level)
    PASS partition_gds: each top's four partitions equal the partition's own GDS
    equiv-coil_group, equiv-kspace_engine, equiv-kspace_engine_compact: verdict: EQUIVALENT (exit 0)
    scan-coil_group: SCAN PASS: 12 chains; scan-kspace_engine, scan-kspace_engine_compact: SCAN PASS: 56 chains
    XCHECK PASS: 89614 checks, no unknown control output, 546 egress beats, 120 ring answers
    PASS flat-timing func/SS, func/FF, shift/SS, shift/FF: 5 checks each, 0 failed, each top and revision
         kspace_engine:         setup +20.8 ps at SS, hold +4.9 ps at FF (respin +20.8, +5.0), flat less sign-off -0.9 ps at SS
         kspace_engine_compact: setup +14.4 ps at SS, hold +3.7 ps at FF (respin +14.4, +3.2), flat less sign-off -0.1 ps at SS
    PASS view-timing: 4 checks in each mode and corner, each top and revision; every partition pin and top endpoint within 1.5 ps of flat timing
    PASS xor: each respin level against its base, no difference below M1 or above M7 (three levels)
    PASS respin: every entry of flow/eco/respin.sha256
    flat-timing-bad, view-timing-bad: failed the short SPEF and the layout's views, as they must
    PASS compare-handoff: 18 mode and corner pairs, 0 failures (base); 18, 0 failures (respin)
    handoff-compare-bad: the comparison failed the SS file installed at FF, as it must (both revisions)
    worst-paths: the worst setup and hold path of 6 levels x 2 modes x 3 corners, build/signoff/worst_paths.txt

The flat and view checks, the XOR, the respin digests, the hand-off
comparison and the worst paths ran after the sign-off runs from the same
clone, brought to commit ``63f7890``, whose only change to the build is the
order of the flat checks in ``ci.mk``: in ``ede087d`` the view check's bad
input ran before the flat timing that it reads and failed with a missing
file, which stopped ``make signoff`` after the six sign-off runs. No layout
or sign-off run was repeated.

Not run
-------

``signoff run --release`` was not run on the six levels in this session; the
release bars of release 1.0.1's four levels passed in run 17 on the same
layouts. Run 21 ran it on this build at all six levels afterwards. The CI command ran on ``ede087d``; the later commits change the order of the
flat checks in ``make signoff``, documents and the record of figures.
