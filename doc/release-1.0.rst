Release 1.0
===========

Release 1.0 of the k-space engine (``kspace_engine``, with its partition
``coil_group`` placed four times) holds two revisions of one design, built in
ASAP7 for 1.41 GHz at SS. Both are rebuilt by ``make`` from the release's
commit, and ``make signoff`` builds both, signs off every level of each and
compares each respin level with its base by XOR.

Base
----

The base is the design as first signed off. It fills the skipped samples of a
partial-Fourier, undersampled scan for 16 coils as a complex weighted sum over
2 rows by 5 columns of 32 channels, with six lanes in each partition, 36 SRAMs
and 154,239 placed cells (144,071 without taps and end caps). Its partitions round results half up, and
``STATUS`` bit 4 reads 0. Each level holds spare clusters of at least 2% of
its cell area, with spare flops on the clock leaves and scan chains, shaped
for the respin's two changes.

Respin
------

The respin is made from the base's final databases by two metal-only
changes, which rewire spare cells on M1 to M7 and their vias and add, move or
resize no cell:

- Round half to even in each partition's rounding stage, in place of round
  half up. Exact ties go to the even 16-bit result. One spare AO22 a
  partition.
- ``STATUS`` bit 4 (``lanes_starved``), sticky, set when the host leaves the
  lanes idle with ``s_axis_tready`` high and ``s_axis_tvalid`` low, cleared
  by the write-1-to-clear of the ``STATUS`` write, and read through a
  two-flop synchronizer. Ten spare gates and four spare flops at the top.

Its RTL is the base's with the two patches in ``eco/`` applied
(``make respin-rtl``), and every layer below M1 matches the base's GDS.

Deliverables
------------

For each level and revision: GDS, LEF, Liberty at SS, TT and FF, the timing
netlist, SPEF at each corner and a resolved SDC of each mode, as the
integration notes' section Hand-off views lists them, with the routed
databases in the build folders and the XOR report of each respin level.

Sign-off
--------

Both revisions passed the whole sign-off at both levels in one build, run 14
(``make -j2 signoff`` on a clean clone of commit ``3a9c2cd``), with the
project's own checks of each revision and an XOR that found no difference
below M1 or above M7. The respin's sign-off holds each level to the base's
final layout with a ``[frozen]`` table: no cell added, removed, resized or
moved, and only M1 to M7 and V1 to V6 changed. The four runs were then repeated with
``signoff run --release`` on the same build and its record, and each gave
SIGNOFF PASS. The README gives the figures against the targets, each with its
run.

What is open stands in the README's section What is open.
