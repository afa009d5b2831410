Release 1.0.1
=============

Release 1.0.1 of the k-space engine (``kspace_engine``, with its partition
``coil_group`` placed four times) holds the same two revisions as release
1.0. The base's layout is the one that 1.0 released, rebuilt bit for bit and
now pinned by digests. The respin is cut again from it, with ``STATUS`` bit 4
set by the host gap alone. Release 1.0 remains described in the release notes
of 1.0.

What changed
------------

Base
~~~~

The base's RTL, netlists and layouts do not change. What changes is how a
build is held to them:

- Each level's outline is fixed in its settings (partition die 122.148 x
  82.620 um with a core of 119.988 x 80.460 um, top die 439.290 x
  216.000 um). The floorplan still derives the size from the netlist and
  prints it beside the fixed one, and it stops when the netlist no longer
  fits the fixed core at the utilization target.
- The SHA-256 of each level's released final DEF, final database, scan
  chains, GDS, LEF view and final netlist stand in ``flow/eco/base.sha256``,
  written by ``make base-digests`` from the build of run 17 (commit
  ``9a035a9``), with release 1.0's entries unchanged. The respin's change
  stage, which opens the final database and the scan chains, and ``make xor``
  stop when the base that they read differs.
- The hand-off holds a resolved SDC of each mode at each corner, since the
  port budgets' reference register follows the corner, and its SPEF is now
  extracted as the sign-off command extracts. Each SDC read back with its
  corner's netlist, SPEF and Liberty gives sign-off's worst setup and hold
  within 0.01 ps (``make handoff-compare``). The integration notes give the
  clock insertion delay of each level at each corner and the hold budgets
  that the chip must keep.
- ``make channels`` reports every channel of the top and fails a plain
  channel over 10 um.

Respin
~~~~~~

- ``STATUS`` bit 4 is set by a host gap alone. The two idle terms of 1.0
  (``computing`` and ``rowset_ready``) could never change the result,
  because ``s_axis_tready`` is low in every cycle in which the lanes compute
  or a loaded row set waits. The interface specification now states that
  rule and the testbench's port checker holds it on both revisions.
- The top's change takes 11 spare cells (7 gates and 4 flops) in place of
  14, and routes 20 nets again in place of 26. The partition's change is as
  in 1.0 (one AO22, five nets).
- The sign-off configuration names the sticky flop and the first
  synchronizer stage of the status crossing by instance, in place of
  ``spare_*``, and the spare check compares the change's used flops, by
  role, with those names.

Digests
-------

The released base of both levels, as ``flow/eco/base.sha256`` holds it,
written from run 17's clean-checkout build. The entries of release 1.0 (the
final DEF, GDS, LEF view and netlist, from run 14) kept their values, and
both final databases equal run 14's:

::

    a2f9ecd825fe6e665a3c7664669f859784b62204eb9fb6e8bcad9d58fd0d33e0  coil_group/final/final.def
    71405336172294dcfd77803fc2ef0bb83adf73d69477e90871038b85fda5add1  coil_group/final/final.odb
    d867b72df81aba66208803fb7171bb524395a43f771b515effee4dff555e7cf9  coil_group/clock/chains.txt
    f2e762f22b2c1dd6d27443b7c3d4d3e86d053e4c2991b2299a46279301809960  coil_group/gds/coil_group.gds
    d1fbc704326fd816a7f4434356967a55246c307c96eedbf4e9dc6f28cd157902  coil_group/views/coil_group.lef
    0375060b56da9f0d953da90cfc58ef2e9ae6f3db9843a4c9ac00618ab76faa79  coil_group/final/final.v
    835c153186ae2859fdeaeb2c99c11af907997e21adfb8c908036138658b35835  kspace_engine/final/final.def
    f3b19c0ccaee0fd04899172ea550cbf2329d0a1b677c4c74443d0b363402ded5  kspace_engine/final/final.odb
    9327f45401ddb9f94e34ed154d3db6508b2c2ae1365ca06576ad38d10c7edf81  kspace_engine/clock/chains.txt
    6752f94e7b7743d39edbb74e7598dc21497a25b522fd193d286ebe8cabb98de2  kspace_engine/gds/kspace_engine.gds
    72a9ae606e728f568a234b448765bc0f40f5422028af883c84895fbdb592070d  kspace_engine/views/kspace_engine.lef
    138a6518d88a40002174e468ee37d47c2fbdb87de4faed36ccb24c018cac72a4  kspace_engine/final/final.v

The signed-off respin of run 17, as ``flow/eco/respin.sha256`` holds it, with
the partition's SS and FF timing views that the top's change reads. Every
build cuts the respin again from the base, and ``make check-respin`` shows
whether it equals this one:

::

    31b22bf69243c6e6e3fbed6e6a336e87bbf6ed1d2cd6daa2038dc4c791a991b3  coil_group/final/final.def
    4e076e7b1bd44632f819956ad464bab416c21674973e6c76660521aa8c006aa4  coil_group/gds/coil_group.gds
    0339e4ae2e74d032506fd55358b73d706b2a2712207c08d2cd9b02c3d6ac9460  coil_group/views/coil_group_SS.lib
    7fbebe50a5335d2adf2a72d0c9411370497b4f55e8e744827597e3e48cf1356c  coil_group/views/coil_group_FF.lib
    7ef78f7c3fbc0c1cf5baa0890adc85f716b831534ef52c98755ef3f26020590a  kspace_engine/final/final.def
    dfab52378182f9ab674605e7bb9085da0ac85f856a2660477c8601abb895559a  kspace_engine/gds/kspace_engine.gds

Sign-off
--------

Run 17 built both revisions with ``make -j2 signoff`` on a clean clone of
commit ``9a035a9``, placed where the sign-off command finds the
specification's locked limits, so that every run judged ``lock``. All four
levels gave SIGNOFF PASS, with every own check of the project, the XOR of
each respin level against its base (no difference below M1 or above M7),
and the hand-off comparison. ``signoff run --release`` on the same build
then gave SIGNOFF PASS at all four levels with nothing pending:

::

    SIGNOFF PASS coil_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults              (--release, 62.6 min)
    SIGNOFF PASS coil_group_respin: 30 passed; not applicable: antenna, rebuilt, levels, faults               (--release, 61.5 min)
    SIGNOFF PASS kspace_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults                   (--release, 87.1 min)
    SIGNOFF PASS kspace_engine_respin: 31 passed; not applicable: antenna, rebuilt, faults                    (--release, 84.7 min)

The README gives the figures against the targets, each with its run.

What did not change
-------------------

The RTL of the base (frozen at commit ``ca67b84``), the round-half-to-even
change, the locked limits, the constraints of both levels and every stage of
the base's layout from synthesis to GDS are as in 1.0. The base's figures in
the README are those of run 14, and run 17 gives the same. What is open
stands in the README's section What is open.
