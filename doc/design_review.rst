Design review
=============

The architecture plan was reviewed before any design work by readers who had
only the requirements and the plan. Each finding is a case that fails under
the plan as it stood, worked through step by step. Findings 1 to 15 come from
that review. Findings 16 to 18 come from a second review of the plan, made by
reading alone, with nothing run. The fixes are in the specification and in
:doc:`the interface specification <interface>`.

The testbench runs are named by their plusargs. The layout checks are the
placed timing at SS (flow stage ``place``), the floorplan check
(``make check-floorplan``), the utilization check on the final layout, and the
sign-off runs of each level. Findings 7 and 8 are covered by the respin's
equivalence proof and timing sign-off, which are planned with the respin, and
by testbench runs on the patched design with ``+revision=respin``. Findings 19
and 20 come from a review of the respin's plan, made by reading alone,
findings 21 to 25 from a review of release 1.0, and findings 26 to 32 from a
review of release 1.0.1, both also made by reading alone. Findings 33 to 37
follow the same review of release 1.0.1, which found flat timing reading the
top's and crossing paths 10.4 ps worse than the top's sign-off; they were
worked out path by path on run 17's build (run 18). Findings 38 to 42 come
from a review of the compact top's plan, made by reading alone, and from its
trial layouts (run 19). Finding 43 follows an item that release 1.1 left
open, worked out on run 20's build (run 21).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - With ``step_*`` riding alongside the window, the window reached the
       partition at edge 5 but the lane weight register only at edge 7, so
       lane j multiplied w(k) by column c + j + k in place of
       c + j + k - 2.
     - serious
     - ``step_*`` is launched ahead of the window by the extra depth of the
       weight path. The specification gives the edge table for one slot.
     - ``test=edges`` (non-uniform weights, columns that differ), and the
       model comparison of every filled-row beat in ``test=workload``,
       ``test=stalls``, ``test=orders``, ``test=malformed``,
       ``test=reset_clk`` and ``test=reset_ring``
   * - 2
     - A window spans three words of a single-port memory (four for some
       windows at six lanes), and the five-stage path counted only one, so
       the window arrived late.
     - serious
     - Two stages from the last read, earlier words in holding registers, so
       every word reaches the window register within 5 cycles. South-row
       memories turned MX and R180 so their read data faces the centre band.
     - edge table in the specification, read-to-window latency assertion in
       the RTL (reflection unit), ``test=edges`` for a late window, placed
       timing at SS of both window stages
   * - 3
     - A filled-row beat mixed two coils in compute order, and the last group
       computed columns 256 to 259, giving 520 beats per filled row.
     - serious
     - Lanes above column 255 are masked, and filled rows leave group by
       group, one beat per target coil.
     - ``test=edges``, ``test=workload`` and every run that compares whole
       filled rows, last group, block length and ``tlast`` included
   * - 4
     - With the order W1 R1 W2 R2, W2 overwrote weights still in use. A
       truncated weight block, or a row set after reset, computed with mixed
       or stale weights.
     - serious
     - ``weights_valid`` is cleared by reset and by a weight header and set
       only by a correct ``tlast``. Headers are held while a row set loads or
       computes. A row set without valid weights is discarded with an error
       bit. The weight exponent is latched at compute start.
     - ``test=orders`` (W R W R, R before W, truncated weight block), and
       the testbench's check that no header passes while a row set loads or
       computes
   * - 5
     - A counter behind a clock gate that was closed during reset kept its
       value, so after reset a header was counted as a payload beat.
     - serious
     - The clock-gate wrapper ORs its enable with its domain's reset.
     - ``test=reset_min,seed=5``, ``test=reset_ring,seed=4``, and the
       gate-level runs of sign-off from random starts
   * - 6
     - After a ``clk`` reset in mid-block, the next ingress beat was decoded
       as a header, and the egress dropped ``tvalid`` in mid-block.
     - serious
     - ``tuser[0]`` marks headers on both streams. After reset the ingress
       discards beats until a marked one, and a cut egress block ends
       without ``tlast``.
     - ``test=reset_clk,seed=3`` (reset in mid-traffic on both streams),
       ``test=malformed`` (beats without ``tuser`` at the start)
   * - 7
     - Round half to even needed about 150 cells, because synthesis removes
       bits 13 to 0, and gates added to a single rounding stage cost about
       300 ps on a full path.
     - serious
     - The drain register keeps a sticky bit with a written reason, and
       rounding is split into a select stage and an add stage, so the change
       is two or three gates in the select stage.
     - planned with the respin: equivalence proof against the patched RTL,
       timing sign-off. ``test=ties`` on the patched design (exact ties with
       even and odd kept bits, at and beside saturation)
   * - 8
     - ``lanes_waiting`` was high through every load, so a sticky copy was
       always set, and a one-cycle wait was missed about 91% of the time by
       a ``ring_clk`` synchronizer.
     - moderate
     - ``lanes_waiting`` means no row set to compute and no beat taken, and
       is a live bit in the base design. The respin holds the sticky bit in
       a spare ``clk`` flop and reads it through two spare ``ring_clk``
       flops.
     - planned with the respin: equivalence proof, timing sign-off.
       ``test=starved`` on the patched design (a one-cycle gap in the host's
       stream, back-to-back row sets). In the base design ``test=ring``
       reads the live ``lanes_waiting`` bit.
   * - 9
     - A ``rst_n`` pulse of 10 cycles between two ``ring_clk`` edges left the
       ring's request high, so a write was repeated into freshly reset
       registers.
     - moderate
     - The minimum ``rst_n`` length covers the ring side's view of the
       handshake, about 3 ``ring_clk`` plus 2 ``clk`` periods, rounded up
       to 5 ``ring_clk`` periods (interface specification, section Resets).
     - ``test=reset_min,seed=5`` (minimum length in each phase of a ring
       access)
   * - 10
     - With ``m_axis_tready`` registered at its pin, the output register
       still held beat k after the edge that took it and sent it twice.
     - moderate
     - Ready inputs drive the skid-buffer enables directly, and outputs come
       from registers.
     - ``test=stalls,seed=1``, ``test=stalls,seed=2`` (random
       ``m_axis_tready`` and ``s_axis_tvalid``), the testbench's check that a
       waiting egress beat does not change, egress port budget in sign-off
   * - 11
     - A synchronously reset ``tready`` flop stayed high for up to three
       edges after ``rst_n`` fell, and the DMA's beat was lost.
     - moderate
     - The pin registers are cleared by their domain's reset before the
       logic behind them. The asynchronous assertion first chosen was later
       replaced by a synchronized one (finding 18).
     - testbench assertion on handshakes around ``rst_n`` in every run,
       ``test=reset_clk,seed=3``
   * - 12
     - The plan assumed 50 ps clock-to-output and 560 ps of logic, but
       SDFHx1 at SS is 55 to 95 ps in LVT, and the derate on unshared clock
       costs about 30 ps, which leaves about 500 ps.
     - serious
     - LVT flops, stages planned at 470 ps, the multiply over three stages,
       window wire lengths restated at about 170 um and 155 um.
     - placed timing at SS (flow stage ``place``), then sign-off
   * - 13
     - 7,400 um2 of cells and 1,756 um2 of SRAM in 13,824 um2 was 66.2%
       before spares, and scan, the tree and repair bring it to 72 to 80% on
       the final layout.
     - serious
     - The outline is sized from the grown cell area (about 15,900 um2,
       154 x 103 um at five lanes), 66% is measured on the final layout, and
       the die is re-derived (about 513 x 216 um at five lanes). The
       released outline, derived at six lanes and then fixed, is in the
       specification, section Floorplan.
     - ``make check-floorplan``, utilization check on the final layout of
       each level
   * - 14
     - The group figure reads 1,280 by construction, while a row set takes
       2,048 load cycles plus 52 x 1,280, which is 4.7% slow.
     - moderate
     - The group figure stays, because the requirements state the rate for
       the partitions. The row-set figure is printed beside it with the load
       and the part-filled last group as its causes. Overlapping the load was
       not adopted, because each coil memory holds exactly one row set.
     - ``test=workload`` (prints both figures)
   * - 15
     - In the last group, window position 256 of a virtual channel reflects
       to mirror column 0, which is stored, while the padding rule said zero.
     - moderate
     - Positions outside 0 to 255 read zero, and position 0 of a virtual
       channel reads zero too, so mirror column 0 is never read.
     - ``test=edges`` (non-zero data in mirror column 0)
   * - 16
     - Acquired rows were sent before the row set was known to be good. A row
       set loaded with the weights invalid still forwarded row A, and an
       early ``tlast`` left an egress block open.
     - serious
     - ``weights_valid`` is checked at the row-set header, and no copies are
       made when it is low. An early ``tlast`` inside a copied row is copied
       with ``tlast`` high, which ends the acquired-row block short, as the
       interface specification's block rules state.
     - ``test=orders`` (R before W gives no output), ``test=malformed``
       (early ``tlast`` in a copied row)
   * - 17
     - A second ring write that arrived while the ``STATUS`` write handshake
       was still crossing had nowhere to wait.
     - moderate
     - It has no effect and is answered busy, and the held data register
       keeps its value until the handshake ends.
     - ``test=ring,seed=6`` (two ``STATUS`` writes in consecutive ring words)
   * - 18
     - Asynchronous reset assertion changed ``s_axis_tready`` and
       ``m_axis_tvalid`` between clock edges, inside the setup window of the
       neighbours, which were still running.
     - serious
     - Both resets are synchronized in assertion as well as release. The pin
       registers clear first and the logic behind them one edge later. The
       minimum reset lengths include these cycles.
     - testbench assertion on handshakes around ``rst_n`` in every run,
       ``test=reset_clk,seed=3``
   * - 19
     - The respin's sticky bit was set from ``lanes_waiting``, which the
       engine's own hand-over bubbles raise: a cycle after each load ends
       with ``s_axis_tready`` low, two cycles at the end of each computation
       before the waiting header moves, and seven cycles in eight of a
       weight block. A host streaming row sets back to back with ``tvalid``
       always high set the bit within every row set, so a clear never held.
     - serious
     - Bit 4 (``lanes_starved``) is set by a host gap, a cycle with
       ``s_axis_tready`` high and ``s_axis_tvalid`` low, registered at the
       ingress pins, while the lanes have no row set to compute or hand
       over. The interface specification words the bit at the ports.
     - ``test=starved`` with ``+revision=respin`` (weight blocks and row sets
       back to back leave the bit clear while ``lanes_waiting`` rises, a
       one-cycle gap sets it, a clear meeting a gap, each reset alone), and
       the testbench's port model of the bit at every ``STATUS`` read of the
       respin
   * - 20
     - The base flow hung each spare flop on the nearest leaf, gated or
       free-running. Of the top's 68 ``ring_clk`` registers, 51 sit behind
       gates (``ring_out_data`` on ``ring_in_valid``, ``SCRATCH`` on its
       write, the clear mask on the ``STATUS`` write). The sticky bit's
       read-side flops could land on the ``SCRATCH`` leaf and read the value
       of the last ring reset forever, or on the ``ring_out_data`` leaf and
       return a value two polls old; its ``clk`` flop could land on the
       sequencer's counter gate, which is shut whenever ``lanes_waiting`` is
       1, so the bit would never set. Equivalence would also fail, since a
       gated flop proves as "enable ? D : Q".
     - serious
     - The clock stage hangs the flops that the change reserves, and in
       each cluster one flop of each clock where a free-running leaf lies
       within 30 um, on free-running leaves alone. The spare check reports
       each spare flop's leaf, gated (with its enable) or free-running, and
       fails on a reserved flop that is gated.
     - ``make check-spares`` on the final layout of each level, and
       ``check-spares-gated-bad``; the respin's equivalence proof and
       sign-off
   * - 21
     - The respin set bit 4 on ``host_gap`` AND NOT ``computing`` AND NOT
       ``rowset_ready``. The two idle terms never changed the result, because
       the engine holds ``s_axis_tready`` low from the last beat of a row set
       that computes until its last slot has left the lanes, so no host gap
       falls in a cycle in which the lanes compute or a loaded row set waits.
       Two of the change's gates served no function, mutants of either term
       survived every run, and nothing stated or checked the invariant that
       made them redundant.
     - moderate
     - The interface specification states the invariant under "Timing at the
       ports", and the testbench's port checker holds every run of both
       revisions to it. The idle terms are dropped from the patch, the model
       and the change script, and the respin was cut again with 11 spare
       cells in place of 14.
     - the port checker's rule on ``s_axis_tready`` in every bench run of
       both revisions, ``make ready-invariant-bad`` (the rule fires on a copy
       of the RTL whose ingress stops holding headers during a computation),
       and in run 15 the respin's equivalence proof, frozen check and XOR
   * - 22
     - Both floorplans derived the die from each build's synthesized cell
       area. The partition had grown from 121.8 to 122.148 um and the top
       from 438.6 to 439.290 um since RTL freeze, while the integration
       notes gave 438.642 um as fixed, so a chip team would reserve 0.65 um
       too little for each engine, and a netlist change would move the
       hand-off LEF unseen.
     - serious
     - Each level's released outline stands as fixed numbers in its
       settings. The floorplan derives the size only to report it, and
       stops when the netlist no longer fits the fixed core at the
       utilization target.
     - ``make coil_group-floorplan-bad`` and ``kspace_engine-floorplan-bad``
       (a die 10% narrower must stop the floorplan), in CI; run 17 rebuilt
       both levels from a clean checkout equal by SHA-256 to release 1.0's
   * - 23
     - The respin's change stage, its ``[frozen]`` start and the XOR read
       whatever base the current build made. A base built with another
       thread count or tool version would pass as the base of a respin whose
       layers below M1 differ from the released masks.
     - serious
     - The SHA-256 of each level's released final DEF, GDS, LEF view and
       final netlist are committed in ``flow/eco/base.sha256``. The change
       stage and ``make xor`` compare the base they read with them and stop
       on a difference.
     - ``make check-base-bad`` (a base DEF with one cell moved), in CI; run
       17's clean-checkout digests equal run 14's
   * - 24
     - The respin's sign-off configuration listed ``spare_*`` among the
       sources and targets of the status synchronizer crossing and the
       clear-mask crossing, so swapped synchronizer stages, or the sticky
       flop wired straight to the second stage, would still pass.
     - serious
     - The sticky flop and the first synchronizer stage are named by
       instance in the crossings. The change's list of used spares gives each
       flop its role, and the spare check compares the roles with those
       names and checks that each stage takes its D input from the flop
       before it. The second stage cannot stand in the crossing, which names
       first stages alone.
     - ``make kspace_engine-check-spares-roles-bad REVISION=respin``
       (stages swapped in the used list), in CI; the respin's crossing check
       in runs 15 and 17
   * - 25
     - The hand-off's resolved SDC was written at SS alone, with the SS
       choice of the port budgets' reference register, while sign-off picks
       that register at each corner. FF hold at the ingress depends on the
       choice: the read-back gave +4.3 ps where sign-off gave +4.8 ps.
     - serious
     - A resolved SDC of each mode at each corner, on sign-off's
       extraction, each read back with its corner's netlist, SPEF and
       Liberty. The integration notes give each level's clock insertion
       delay at each corner and the hold budgets.
     - ``make handoff-read`` and ``handoff-compare`` (within 1 ps of
       sign-off at every mode and corner, same reference registers) and
       their bad inputs, in ``make signoff`` of run 17
   * - 26
     - The base's digests held the final DEF, GDS, LEF view and netlist,
       while the respin's change stage opens the base's final database and
       scan chains, and ``check-base-bad`` damaged the final DEF, which the
       change never opens. A database whose routing differed from the
       released DEF would pass ``check-base``, the change would be cut from
       it, and the XOR accepts any difference in M1 to M7. The signed-off
       respin had no digest at all.
     - moderate
     - ``flow/eco/base.sha256`` also holds each level's final database and
       scan chains. It was written again from the build of run 17, and every
       earlier entry kept its value. The signed-off respin's final DEF and
       GDS of each level stand in ``flow/eco/respin.sha256``, with the
       partition's SS and FF timing views, which the top's change reads and
       which belong to the respin, not the base. ``make check-respin``
       compares a built respin with them.
     - ``make check-base-bad`` (a copy of the partition's final database
       with one cell moved must fail, and no other file) and
       ``check-respin-bad`` (a respin DEF with one cell moved), in CI;
       ``check-respin`` in ``make signoff``
   * - 27
     - The top's GDS stage hashed the top's final DEF and the merge script,
       and named the partition's GDS and abstract by path alone. Once the
       partition's respin was cut again, the top's DEF came out the same, so
       the stage found its inputs unchanged and kept the old partition inside
       the top's GDS. Nothing compared the partition inside a top with the
       partition's own GDS, and the top's XOR allows any metal difference.
     - serious
     - The technology file and every LEF and GDS that the merge reads are
       inputs of the GDS stage by content, at every level. A check compares
       each partition instance in each top's GDS with the partition's own
       GDS, by cell tree and by XOR of each cell on every layer, in both
       revisions.
     - ``make kspace_engine-gds-input-bad`` (a partition GDS with one more
       M3 wire must make the top's GDS stage run again, which the old input
       list did not), ``partition-gds-bad`` (the same wire must fail the
       comparison), and ``partition-gds`` of both revisions, in CI and
       ``make signoff``
   * - 28
     - The hand-off comparison's bad input deleted a figure from sign-off's
       report, which tests the reading of a report, while the case that the
       per-corner SDC files were made for, the SS file read at FF, had no
       bad input. The hand-off SPEF was called sign-off's extraction,
       though the hand-off stage extracts the layout a second time.
     - moderate
     - ``handoff-compare-bad`` installs the top's functional SDC resolved
       at SS as its FF file, reads it back at FF and must fail on the
       reference registers. The read-back also fails on a driver with loads
       that the SPEF leaves unannotated. The integration notes state that
       the SPEF is a second extraction, because the hand-off is built
       without a sign-off run, and that the comparison holds it equal to
       the SPEF that sign-off timed.
     - ``make handoff-compare-bad`` (on run 17's base, the SS reference
       registers, and hold 3.65 against 4.84 ps) in ``make signoff``;
       ``make kspace_engine-handoff-read-bad`` (missing port, SPEF short of
       50 nets) in CI
   * - 29
     - The channel check exempted every gap between facing memory pin edges
       as a pin channel, so a pair channel of 30 um would have passed. The
       12.8 um of the pair channels are set by neither their pins (run 16)
       nor any bound.
     - moderate
     - Each class has a bound from its demand, in the top's settings with
       its derivation: plain channels 10 um, with their wires shown against
       usable tracks; pin channels the tracks their pins' nets need; a gap
       whose rows hold logic is a placement region with its fill, bound by
       the spine's cells at the utilization floor (13.9 um for a pair
       channel, which must also carry its pins' nets, about 10.3 um). The
       README's channel row gives each gap's width against its bound.
     - ``make channels`` on the top of run 17 (12.8 um against 13.9 um),
       ``make channels-bad`` (the first pair of coil memories 20 um apart,
       and a partition channel of 11.5 um), in CI
   * - 30
     - The role check's bad input swapped the labels of the two
       synchronizer stages in the used list and left the wiring alone, so
       a second stage wired straight to the sticky flop had no case.
     - minor
     - A copy of the respin's final DEF moves the second stage's D onto the
       net that feeds the first stage, and the spare check must fail on the
       roles.
     - ``make kspace_engine-check-spares-bypass-bad REVISION=respin``, in CI
   * - 31
     - The interface specification said that the testbench holds every run
       to the ready invariant, while the port checker's rule stops at the
       first beat of the last group of each filled-row block.
     - minor
     - The interface specification says what the checker holds and which
       cycles and row sets it does not see.
     - the port checker as it stands, in every bench run of both revisions
   * - 32
     - The comment on the partition's step-port budget still gave 488 ps
       from an earlier top, where run 17 reaches the last partition pin
       about 385 ps after the capturing clock.
     - minor
     - The comment gives both figures with their runs. The 500 ps budget
       stays until the next base layout.
     - flat timing of run 17 (``make flat-timing``)
   * - 33
     - The partition's views carried no on-chip variation inside their
       timing checks. A view keeps the derates of the session that writes
       it, and the top derates only the view's delay arcs, so each setup
       and hold check at a partition input lacked the 5% on the clock and
       data paths inside the partition. The top read
       ``u_reflection.stage_b_virtual`` into ``u_group3/window_data[155]``
       at +42.9 ps where flat timing reads +27.6 ps (8.4 ps from the
       capture clock, 6.5 ps from the data path), and the partition's scan
       inputs up to 7.9 ps better than flat at FF hold.
     - moderate
     - Sign-off's views (``make signoff-views``) take the partition's
       derates and the hand-off SPEF. Both tops are laid out and signed
       off on them, and their hand-off is resolved on them. Synthesis reads
       the layout's views.
     - ``make view-timing`` (every partition pin and top endpoint within
       1.5 ps of flat timing, both modes, SS and FF, both revisions) and
       ``view-timing-bad`` (the layout's views, up to 18.7 ps over), in
       ``make signoff``; the top's slack check on sign-off's views in run 18;
       both tops' layouts on them in run 22
   * - 34
     - The views were timed on the layout tool's extraction while the
       hand-off SPEF and sign-off use sign-off's. On the crossing paths
       that term is small (-1.0 to +0.5 ps on the worst window inputs), but
       it is a second extraction behind one delivered set of files.
     - minor
     - Sign-off's views read the hand-off SPEF, which equals sign-off's
       extraction. The integration notes give the extraction of each view
       and hand-off file.
     - ``make handoff-compare`` (SPEF equal to sign-off's), the integration
       notes' table of views
   * - 35
     - Flat timing counted the top's port budgets from its own pick of the
       register nearest the mean clock arrival, while sign-off's pick,
       named in the hand-off SDC, shares more of the tree with the egress
       registers. The output ports read 4.4 ps apart at FF, and the top's
       hold 5.4 ps in flat timing against 4.8 ps at sign-off.
     - minor
     - Flat timing takes the reference register of each clock from the
       top's hand-off SDC of the same mode and corner. The top's hold at FF
       now reads 4.9 ps flat against 4.8 ps at sign-off.
     - ``make flat-timing`` (port-budgets line), ``view-timing`` (top
       endpoints within 1.5 ps)
   * - 36
     - The Liberty views that the tops read had no digest, so a changed
       view would pass unseen into the top's synthesis, layout, hand-off and
       sign-off.
     - moderate
     - ``flow/coil_group/views.sha256`` holds the abstract and the three
       Liberty views of both sets of both revisions. The top's synthesis,
       change stage and hand-off, and ``make signoff`` before each top's
       run, stop on a difference.
     - ``make check-views-bad`` (one setup time changed in the slow
       sign-off view), in CI
   * - 37
     - Under ``make -j2 signoff`` flat timing ran beside the sign-off runs
       that it compares with and printed no comparison, and the respin's
       flat timing compared with the base's reports.
     - minor
     - Flat timing and the view check of each revision follow that
       revision's top sign-off run, and the respin compares with the
       respin's reports.
     - ``make signoff`` (``signoff-flat``)
   * - 38
     - A compact spine of the partition stack's height leaves 6.96 um
       between the memory rows, so the released centre band cannot stay
       horizontal. Kept at 11.2 um with the edge strips, the band holds
       1,330 um2 of rows against about 2,900 um2 of its cells, which move
       into the pair channels and their wires with them.
     - serious
     - The centre band turns vertical between the west and east memory
       pairs, over the die's full height, with the port registers at its
       ends.
     - trial h of run 19 (the horizontal band overflowed global routing by
       4,897 gcell edges), the compact top's layout and sign-off
   * - 39
     - The window broadcast must now cross two memory pairs to reach the
       partitions, about 19 um more than in the released top, with
       repeaters only in the pair channels and the gap between the memory
       rows. With the partitions clocked three buffers late it missed
       setup by 64 ps at global route.
     - serious
     - The partitions are clocked seven buffers late (about 100 ps at SS),
       which the paths out of the partitions can give, and ``clk`` enters
       at the middle of the band's south end.
     - trials a, d and f of run 19; sign-off slack of the compact top and
       its respin, and flat timing with the partition
   * - 40
     - The coil memories' clock pins lie at the die's edges, where the
       compact spine has no registers, so each memory's clock buffer hangs
       on one distant leaf's net with about 100 ps of slew, and the memory
       reads then start up to 140 ps after their capturing registers.
     - moderate
     - The memories keep the released hanging, with the tree built from a
       ``clk`` pin at the band's middle. Moving each memory's buffer beside
       the leaf nearest its read data did not hold, because the clock stage
       centres a buffer among its spare-flop loads (trial b).
     - trials a and b of run 19; sign-off slack of the compact top
   * - 41
     - On the compact top the host gap flop of the respin hangs on a leaf
       about 56 ps later than the ingress ports' reference register, and
       its input path from ``s_axis_tvalid`` is one spare gate long: the
       change read -18.5 ps of hold at SS.
     - serious
     - The change script pads the flop's input with the nearest free spare
       buffers while its hold slack lies under the level's routed hold
       margin. On release 1.2's layouts it adds two buffers on the compact
       top and none on ``kspace_engine`` (25.0 ps before routing).
     - the compact respin's change stage (three spare buffers in run 19,
       two in run 22), its sign-off slack, ``make check-respin``
   * - 42
     - Pair channels of 10 um would make the compact die 2.4% smaller, but
       on the released grid such channels missed the top's 1.0% share of IR
       drop (run 16).
     - minor
     - The compact top keeps 12.8 um pair channels and the released grid.
     - trial g of run 19; sign-off IR drop of the compact top
   * - 43
     - The tops' Liberty views for the chip were written as the partition's
       layout views are: on the layout tool's extraction, with the
       partition's layout views inside and without the top's on-chip
       variation in their checks. Against the compact top's netlist they
       read 385 ports more than 1.5 ps optimistic at SS setup, up to
       81.3 ps at ``scan_en``, and 383 at SS hold, up to 41.6 ps at a scan
       input.
     - serious
     - Each top also gets sign-off's views, written as the partition's
       are: on its hand-off SPEF, with its own derates and the partition's
       sign-off views. These are the views for the chip; the layout's stay
       as they were.
     - ``make LEVEL=<top> engine-view-timing`` (every port within 1.5 ps
       of the netlist at SS, TT and FF, both tops and both revisions) and
       ``engine-view-timing-bad`` (the layout's views), in CI and
       ``make signoff``
   * - 44
     - With the egress held across the end of a filled row, the next row
       set loads and starts to compute while beats of that row still wait.
       Its header then goes out at beat 686 of the first filled row and its
       own beats come from the copy port, with ``tlast`` on every beat.
     - serious
     - The ingress hands a loaded row set to the sequencer only once the
       egress has queued the last beat of the previous filled row, and
       ``lanes_waiting`` stays low while the row set waits.
     - ``test=ties`` (a second row set with the egress held from the first
       filled row's last group), on RTL and netlists of both revisions
   * - 45
     - A ``STATUS`` write taken at the third ``ring_clk`` edge with
       ``ring_rst_n`` low gets no response but still clears its sticky
       bits, because the ring pin reset is active one edge before the
       node's.
     - serious
     - The node takes a ``STATUS`` write only while its pin reset is off.
     - ``test=reset_min,seed=5`` (a ``STATUS`` write at each edge from the
       first with ``ring_rst_n`` low to the fourth after the release)
