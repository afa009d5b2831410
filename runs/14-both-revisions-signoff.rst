Whole sign-off of both revisions
================================

``make -j2 signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=7`` ran on a clean
clone of commit ``3a9c2cd``. It built both levels of the base at 8 threads,
the respin of both levels from the base's final databases, ran the whole
sign-off of all four configurations with ``--record`` (each top after its
partition), the project's own checks of both revisions and the XOR of each
respin level against its base, and ended with exit 0 in 85.5 minutes. Its
figures are in ``signoff.csv`` and in the README.

::

    SIGNOFF PASS coil_group: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS coil_group_respin: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kspace_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS kspace_engine_respin: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
    PASS goals   die_area_um2 10092 (at most 10100)        die_area_um2 94887 (at most 95000)
    signoff: both revisions signed off and checked

The lock is not applicable in a clone outside the project's own checkout,
which has no locked copy beside it, and the record is written, not compared,
in a run with ``--record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``coil_group``
     - ``kspace_engine``
   * - setup at SS, hold at FF (base; respin)
     - +2.8, +8.6 ps; +2.8, +8.6 ps
     - +38.0, +4.8 ps; +25.5, +5.0 ps
   * - port skew at SS, limit 35.45 ps
     - 5.8 ps
     - 21.8 ps (``clk``), 5.4 ps (``ring_clk``)
   * - clock slew at clock pins, TT, limit 60 ps
     - 32.9 ps
     - 42.9 ps
   * - static IR drop, VDD and VSS
     - 0.54%, 0.69% (limit 2%)
     - 0.67%, 0.71% (limit 1%)
   * - power on the workload
     - 57.5 mW
     - 379.1 mW, partitions and SRAMs estimated
   * - die area, goal
     - 10,092 um2, at most 10,100
     - 94,887 um2, at most 95,000

The project's own checks of the base, from the same run:

::

    check_floorplan: 8 checks, 0 failed (coil_group placed and final), 9 checks, 0 failed (kspace_engine placed and final)
    PASS reserved   4 flops reserved for the planned change, 0 not on free-running leaves
    PASS free-leaves  32 of 32 cluster clocks with a free-running leaf within 30.0 um have a flop on one
    PASS func/SS setup  worst 17.6 ps, TNS 0.0 ps, 0 of 49131 endpoints failing      (flat timing)
    PASS func/FF hold   worst 4.6 ps, TNS 0.0 ps, 0 of 49122 endpoints failing
    equiv-coil_group: verdict: EQUIVALENT (exit 0)    equiv-kspace_engine: verdict: EQUIVALENT (exit 0)
    scan-kspace_engine: SCAN PASS: 56 chains gave back their patterns
    read_handoff: func kspace_engine_func.sdc read, worst setup 32.1 ps, worst hold 4.3 ps at FF

The respin's own checks and the XOR are in run 13.

Release runs
------------

``signoff run --release`` refuses ``--record`` (a release compares its
figures with the record), so the four release runs followed on the same
build, with the record of this run. All four release runs passed::

    SIGNOFF PASS coil_group: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS coil_group_respin: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS kspace_engine: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS kspace_engine_respin: 30 passed; not applicable: lock, antenna, rebuilt, faults

Not run in this build: CI (``make ci``), whose layout uses the same flow at 8
threads; the clean checkout's lock, which only the project's own checkout
can compare.
