Verification
============

The engine is verified by its self-checking testbench (``tb/``), which
compares every egress beat and every ``STATUS`` read with the reference model,
and by the sign-off command's coverage and mutants checks, which run that
testbench on the RTL and on mutants drawn from it. This page covers the
mutants that no run of the testbench kills, and the proofs that stand in for
a test where no port activity that the :doc:`interface specification
<interface>` allows can tell a mutant apart.

Mutant survivors
----------------

Eight mutants of the draw survive every run: four of the top's (with the
partitions inside) and four of the partition's, which the same testbench
reaches as ``dut.u_group0``. Each is made again from the frozen RTL by a patch
in ``tests/mutants/``, whose first lines name the mutant as the mutants check
prints it.

.. list-table::
   :header-rows: 1
   :widths: 14 26 44 16

   * - Mutant
     - Place
     - Verdict
     - Undefined pin
   * - top 1
     - ``rtl/top/sequencer.sv:231``, window position 1 computed as the column
       itself
     - proved equivalent: sequencer, every output in every cycle, no input
       rule. The column is always a multiple of ``LANES``, and only
       ``LANES`` = 1 or 2 reaches column 1 or 2, where the masks differ.
     -
   * - top 10
     - drain clock gate of ``u_group1.g_lane[2]``, clock inverted
     - proved equivalent: partition on both clock edges, under rules P1 to
       P4
     - ``result_data`` while ``result_valid`` is low
   * - top 17
     - ``rtl/top/kspace_engine.sv:216``, write enable of coil memory 2 held
       on whenever the odd-word register holds coil 2
     - still surviving: no proof decided, and the directed cases below do
       not tell it apart
     -
   * - top 110
     - rounding stage's output gate of ``u_group2``, enable held on
     - proved equivalent: rounding stage with its result assembly in the
       top, no input rule
     - ``result_data`` while ``result_valid`` is low
   * - partition 5
     - ``rtl/group/group_control.sv:114``, bank select reset to 5'b00001
     - still surviving: no proof decided
     - ``result_data`` while ``result_valid`` is low
   * - partition 90
     - rounding stage's select gate, reset term inverted
     - proved equivalent: rounding stage with its result assembly in the
       top, no input rule
     - ``result_data`` while ``result_valid`` is low
   * - partition 92
     - accumulate clock gate of lane 3 shut in reset
     - proved equivalent: partition, under rules P1 to P3, by k-induction
       with lemmas
     - ``result_data`` while ``result_valid`` is low
   * - partition 101
     - ``rtl/group/group_control.sv:131``, reset of ``slot_last[7:3]`` lost
     - proved equivalent: partition, under rules P1 to P3
     - ``result_data`` while ``result_valid`` is low

The interface specification defines ``result_data`` only with
``result_valid`` (section "Partition ports": ``result_valid`` says that a
rounded value is on ``result_data``). The proofs of the partition compare
``result_data`` in the cycles in which ``result_valid`` is high, and every
other output in every cycle. The top's result assembly also loads
``result_data`` while the top is in reset, but the egress merge reads it only
once a whole phase of ``2 * LANES`` values has arrived since the reset; the
proofs of the rounding stage include the assembly and compare it from then
on.

Rules of the partition's inputs
-------------------------------

The partition's neighbours are the top's sequencer and reset pipeline. The
proofs of the partition take their behaviour as assumptions:

P1. ``rst_n`` is low for at least 8 cycles, at the start and at every later
    reset (the interface specification requires 64 ``clk`` periods).

P2. No slot is issued before the partition's own reset has ended, two edges
    after ``rst_n`` rises. The sequencer issues its first slot only after a
    row set of 2,048 beats has loaded.

P3. The first slot after a reset carries ``step_first``, since the
    sequencer starts every target coil with it.

P4. Two slots with ``step_last`` are at least ``2 * LANES + 1`` cycles apart.
    A target coil takes 320 slots (2 rows, 32 channels, 5 kernel columns).
    Without this rule the proof of top mutant 10 finds the half-cycle in
    which the drain register differs.

Proofs
------

You run the proofs with ``make mutant-proofs``. Each applies its patch to a
copy of ``rtl/``, builds a miter of the unmutated and the mutated unit with a
wrapper from ``tests/proofs/`` that drives the inputs, states the rules as
assumptions and compares the outputs, and proves the miter by sequential
equivalence from reset: ABC's ``dprove`` (latch correspondence, induction,
BDD reachability and property-directed reachability) or, for partition
mutant 92, k-induction by SBY and ``smtbmc z3`` over lemmas that the wrapper
states and proves with the outputs. Any verdict other than equivalent fails
the target, an undecided proof too. ``make mutant-proofs-bad`` runs the same
flows on a mutant that the testbench kills in each unit and clock model, and
fails unless each ends in a counterexample. ``make mutant-proofs-open`` runs
the attempts at top mutant 17 and partition mutant 5, which end undecided.

.. list-table::
   :header-rows: 1

   * - Proof
     - Unit
     - Reset
     - Time
   * - ``sequencer-position-constant``
     - ``sequencer``
     - 4 cycles
     - 41 s
   * - ``round-output-gate-open``, ``round-select-gate-reset-inverted``
     - ``round_saturate`` with ``egress_assembly``, reset three edges apart
       as in the top
     - 8 cycles
     - 24 s, 14 s
   * - ``slot-last-reset-lost``
     - ``coil_group``
     - 8 cycles
     - 15 s
   * - ``drain-gate-inverted-clock``
     - ``coil_group``, both edges of ``clk``
     - 8 cycles
     - 11 s
   * - ``accumulate-gate-shut-in-reset``
     - ``coil_group``
     - 8 cycles
     - 179 s

What the proofs leave out:

- Both designs start from one power-up state, any that the solver picks,
  with the unit's own reset flops already in reset. A difference that a
  mutant could make before the reset reaches the logic is not covered.
- The memory macros are boxes whose read data is free and the same in both
  designs. Their inputs are proved equal in every cycle, so a mutant that
  changed what a memory holds would fail there.
- The sums into the drain registers, and for mutant 92 lane 3's products,
  are cut: each is a free value that both designs share, after a proof of
  its own that the two designs' nets are equal in the uncut miter. The
  multipliers drop out of the proof with them.
- Scan is held off (``scan_en`` low), and the ring clock domain is not part of
  any unit.
- The resets are shorter than the interface specification's, which makes
  each proof cover the longer ones too.

The team's equivalence checker was not used: it proves a netlist equal to its
RTL from reset with held inputs, and takes no assumptions on input sequences
or qualified comparison of an output (see ``tools/README.rst``).

Open survivors
--------------

Top mutant 17 writes coil memory 2 in every cycle in which the odd-word
register of the ingress holds coil 2, with the address and data on the
memory's port. Outside a load those are the last odd word written, so the
write repeats it. The only write that changes a word is at the first beat of
a load that follows a row set cut right after a beat of coil 2, and that
load rewrites the word later. A computation reads the memories only after a
complete load of 2,048 beats, which ends on coil 15, and a reset leaves the
register at coil 0. These cases were run on the mutant, and it passed them
all: row sets cut right after a beat of coil 2 in pairs 2, 5, 64 and 127,
followed by a computed row set, by a weight block and by a dropped row set
of full length, in the plain, stalled and reset runs, with the ``clk`` reset
in mid-load at 12 seeds. The proof (``make mutant-proofs-open``) watches one
address of the solver's choice and checks that every read of it in the
unmutated design finds a word written alike in both. It needs a relation
between that address and the ingress beat counter, which the engine does not
find: it ends undecided after 1,200 s on a reduced miter of 194 flops.

Partition mutant 5 resets the bank select to bank 0, so the distribution
register takes bank 0's read data during reset where the RTL takes zero, and
every lane's pipeline carries it until the first slot has passed. The attempt
cuts each multiplier stage to a value that follows its registers (a function
cut: both designs take one free value while the registers agree, and the
script checks that the stage reads those registers alone), and states as
lemmas that each register bank agrees once it has loaded from agreeing banks
outside reset. Its base case passes to depth 10, and its induction step ran
for more than an hour in the solver without a verdict, at depths 3 and 10.
