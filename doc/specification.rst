Specification
=============

The k-space engine (``kspace_engine``) fills in the skipped samples of a
partial-Fourier, undersampled MRI scan taken with 16 receive coils. For each
coil, every skipped sample of a target row is a complex weighted sum over a
neighbourhood of two source rows (the acquired rows above and below the target
row) by five columns, taken over 32 channels. Channels 0 to 15 are the coils.
Channels 16 to 31 are virtual coils, the complex conjugates of the
point-reflected k-space of coils 0 to 15. The host solves the weights by
regularized least squares on the calibration centre band and streams them in
as a weight block. It then streams row sets, and the engine sends back the
acquired rows that the host asks it to forward and one filled row per row set.

The engine is built in ASAP7 for 1.41 GHz at the SS corner (0.63 V, 100 C).
The accelerator carries two engines, so area is paid for twice and the layout
is planned for density.

The ports, block formats, block rules, registers and the behaviour at the pins
during reset are given in :doc:`the interface specification <interface>`.
This page describes how the engine is built and derives its budgets. Where the
two differ, the interface specification applies.

Figures marked as estimates rest on the SRAMs' models. The SRAMs have only a
typical timing view (0.7 V, 25 C) and an abstract layout view, so their read
times and areas are not sign-off data.

Levels and units
----------------

The engine has two levels. The top level holds the streams, the 16 coil
memories, the window logic and the sequencer. The partition ``coil_group`` is
hardened once and placed four times as ``u_group0`` to ``u_group3``.
Partition p computes target coils 4p to 4p+3.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
     - SRAMs
     - Routing
   * - top
     - ``kspace_engine``
     - 1
     - 30,000
     - 16 ``fakeram_256x128``
     - M1 to M7
   * - partition
     - ``coil_group``
     - 4
     - 67,000 at five lanes
     - 5 ``fakeram7_256x32`` each
     - M1 to M6

The plan counted about 30,000 + 4 x 67,000 = 298,000 placed cells and
16 + 4 x 5 = 36 SRAMs. The measured count at six lanes is about 105,000
synthesized cells, and the section on sizing gives the corrected plan.

The sizing parameter ``LANES`` sets the number of lanes per partition. It is
planned at 5 and may lie between 2 and 6. The package ``kspace_pkg`` holds it
together with ``WINDOW = LANES + 4`` and ``GROUPS = ceil(256 / LANES)``. The
section on sizing records the value in use.

.. list-table:: Units of the top level
   :header-rows: 1

   * - Unit
     - Function
   * - ``stream_ingress``
     - Decodes headers and checks block lengths. Writes row sets into the coil
       memories and weights into the partitions, one weight a cycle with one
       select per partition. Copies acquired rows to the egress.
   * - ``coil_memory`` x 16
     - Wrapper of ``fakeram_256x128``, one per coil, four row slots of 64
       words with four samples a word.
   * - ``reflection_unit``
     - Selects the coil memory that was read, holds the words of a window,
       aligns them, reverses and conjugates virtual channels, pads the edges
       with zero and broadcasts ``window_*`` to the four partitions.
   * - ``sequencer``
     - Schedules row sets, groups and slots, drives the ``step_*`` bus and the
       coil memory read addresses, and holds ``lanes_waiting``.
   * - ``merge_egress``
     - Puts acquired-row blocks and filled-row blocks onto ``m_axis_*`` at
       block boundaries.
   * - ``ring_node``
     - Register ring node on ``ring_clk`` with the ``ID``, ``STATUS`` and
       ``SCRATCH`` registers. It holds every crossing between ``ring_clk``
       and ``clk``.
   * - ``reset_sync`` x 2
     - One reset synchronizer per clock domain.

.. list-table:: Units of the partition
   :header-rows: 1

   * - Unit
     - Function
   * - ``weight_memory`` x 5
     - Wrapper of ``fakeram7_256x32``. Bank k holds kernel column k of all 256
       (target coil, row, channel) weights.
   * - ``weight_path``
     - Bank read, five-to-one bank select, one distribution register and one
       register copy beside each lane.
   * - ``window_register``
     - Shift register of ``LANES + 4`` samples, loaded straight from the ports
       and moved one position per slot, so lane j always reads position j.
   * - ``mac_lane`` x ``LANES``
     - Complex 16 x 16 multiply over three stages with the products in
       carry-save form, 40-bit accumulate in one cycle, drain register.
   * - ``round_saturate``
     - Two-stage rounding and saturation, one value a cycle.
   * - ``group_control``
     - Step decoding, clock-gate enables and the reset pipeline.

SRAMs, clock gates (ASAP7 ``ICGx*``) and synchronizers sit behind wrappers
(``coil_memory``, ``weight_memory``, ``clock_gate``, ``synchronizer``).

Computation and schedule
------------------------

The engine computes the 256 columns of a target row in groups of ``LANES``
adjacent columns. In group g the first column is c = g x ``LANES``, and lane j
of every partition computes column c + j. In the last group, lanes whose
column is above 255 are masked, and their results are replaced by zeros at the
egress.

A group takes 1,280 slots, one slot a cycle. From the outermost loop to the
innermost, a slot is chosen by target coil t (4 per partition), source row r
(2), channel ch (32) and kernel column k (5), which gives
4 x 2 x 32 x 5 = 1,280. In each slot, the partition reads one weight
w(t, r, ch, k) and every lane multiplies it by window position j + k. The four
partitions run in lockstep on one ``step_*`` bus and one window broadcast.

The window for one (t, r, ch) holds ``LANES + 4`` samples (nine at five
lanes), columns c - 2 to c + ``LANES`` + 1. It is loaded once and used for the
five kernel columns. The window register moves one position toward lane 0 on
each of the four later slots, so after k moves position j holds column
c + j + k - 2.

For a coil channel (ch below 16) the window comes from coil memory ch, row
slot A or B. For a virtual channel it comes from coil memory ch - 16, row slot
A' or B', read at mirror column 256 - x with Q negated. Positions outside 0
to 255 read zero, and so does position 0 of a virtual channel. The exact
rule, the saturation of a negated -32768 and the input bound under which the
40-bit sum cannot wrap are in the interface specification, section
Computation.

A coil memory word holds four samples. The word address is q x 64 + x / 4,
where q is the row slot (0 A, 1 B, 2 A', 3 B'). A window of nine samples
always spans three words, and at six lanes a window of ten samples spans four
words when it starts at the last sample of a word. The words of one window
are read on consecutive cycles from one single-port memory. Consecutive
windows use different memories, because the channel changes every five slots.

A weight memory word holds one weight. The address is t x 64 + r x 32 + ch and
the bank is k, so the five banks of a partition hold 5 x 256 = 1,280 weights
and the four partitions hold all 5,120 of a weight block.

Each lane has one complex accumulator of 40 bits for I and 40 bits for Q.
The 320 slots of one target coil form a phase. At the end of a phase
(``step_last``), the sums move to the lane's drain register, and the
accumulator restarts with the product of the next slot (``step_first``), so a
group runs without bubbles. The drain register holds bits 39 to 14 of I and Q
and, for each, a sticky bit that is the OR of bits 13 to 0.

The rounding unit is shared by the lanes of a partition. It takes one value a
cycle, 2 x ``LANES`` values per phase (10 in 320 cycles at five lanes), in two
register stages:

1. The select stage picks one drain value and registers bits 39 to 15 with a
   round-up bit. In the base design the round-up bit is bit 14 (round half
   up). In the respin it is bit 14 AND (bit 15 OR sticky), which rounds half
   to even (see Late change). The selected sticky bit is registered too.
2. The add stage adds the round-up bit, saturates to 16 bits and drives
   ``result_*``.

Work is issued in slots that carry a valid bit through the window and weight
pipelines, and the accumulators act only on valid slots. The sequencer holds
issue only at a phase boundary, when no row set is loaded or when the egress
cannot take one more phase of results (four beats, 2 x 4 x ``LANES``
samples). Back-pressure therefore never stops a pipeline in mid-flight.

A row set is loaded at one beat a cycle. The payload has the coil fastest, so
consecutive beats go to different coil memories. The ingress writes the two
128-bit halves of a beat into the same memory on two consecutive cycles
through two write ports, and no memory sees two writes in one cycle. Loading
and computing never overlap, because each coil memory holds exactly one row
set. The acquired rows are forwarded to the egress while the row set loads.
A loaded row set starts to compute only after the egress has queued the last
beat of the previous filled row, so two filled rows never meet in the egress
(finding 44 of the design review). The weight exponent is latched when a row
set starts to compute.

Throughput
----------

The sustained workload reports two figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured as
     - At five lanes
     - Cause
   * - ``FIGURE group_cycles N``
     - mean cycles per group over the compute phase of full row sets, from
       the first group's last result to the last group's last result
     - 1,280
     - 4 x 2 x 32 x 5 slots per group, one slot a cycle
   * - ``FIGURE rowset_cycles N``
     - cycles per row set with row sets sent back to back, load and the
       part-filled last group included
     - about 68,600
     - 2,048 load cycles plus 1,280 x ``GROUPS``

The requirements state the rate for the partitions (``LANES`` points of all
16 coils per 1,280 cycles), and the group figure measures it. The row-set
figure is 2,048 + 1,280 x 52 = 68,608 cycles at five lanes, 4.7% above the
256 / 5 x 1,280 = 65,536 cycles that full lanes would need. Of the difference,
2,048 cycles (3.1%) are the load, during which the lanes wait, and 1,024
cycles (1.6%) are the four masked lanes of the last group, which computes
only column 255. At 1.41 GHz a group takes 0.91 us and a row set 48.7 us.
Both figures are reported against the requirement.

Overlapping the load with computation was not adopted, because each coil
memory holds exactly one row set and the acquired rows are forwarded during
the load.

Neither stream limits these figures. A filled row is 1 + 16 x 52 = 833 beats
in 66,560 compute cycles, and the acquired rows are at most 2 x 513 beats
during a load of 2,048 cycles. A weight block takes about 5,120 cycles, one
weight a cycle, and is needed only when the weights change.

Timing plan at SS
-----------------

The main clock period is 709 ps. Setup uncertainty is 21 ps and hold
uncertainty 8 ps. The on-chip variation derate is 5% early and late. The SRAM
arcs carry a further 10% derate, because the SRAMs have only a typical
timing view, and every figure that depends on them is an estimate.

Flops are LVT, because the SDFHx1 clock-to-output at SS is about 70 to 110 ps
in RVT and 55 to 95 ps in LVT, depending on load. SLVT cells are kept below
35% of the cells of each level. The stage budget follows from the period:

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - period
     - 709
   * - setup uncertainty
     - -21
   * - clock-to-output, LVT SDFHx1 at SS, heaviest load
     - -95
   * - setup of the capturing SDFHx1 at SS
     - about -30
   * - 5% late and early derate on about 300 ps of clock not shared by
       launch and capture (between levels)
     - about -30
   * - left for the data path
     - about 533
   * - library delay after the 5% late derate on the path itself (533 / 1.05)
     - about 508
   * - library delay that fits in a stage
     - about 500
   * - stage plan
     - 470

The 30 ps between the library delay that fits and the stage plan is kept for
wire load that synthesis does not see and for repair buffers. A path that
needs more than 470 ps of library delay is split.

.. list-table:: Planned paths
   :header-rows: 1

   * - Path
     - Cycles
     - Budget
   * - weight memory read (218 ps typical, 240 ps derated), bank select,
       distribution register
     - 1
     - about 350 ps in all (estimate)
   * - distribution register to the per-lane weight registers across the
       partition
     - 1
     - wire-limited, one register drives 4 x ``LANES`` multiplier inputs
       through the lane copies
   * - multiply, partial products and compression of the two products of a
       component
     - 3
     - 470 ps each
   * - 40-bit accumulate of the carry-save product
     - 1
     - 470 ps, the binding path
   * - rounding select stage
     - 1
     - well below 470 ps, room for the round half to even gates
   * - rounding add and saturate
     - 1
     - 470 ps
   * - window stage a, the coil memory read (240 ps derated), the select
       across the spine and about 170 um of wire to the centre band
     - 1
     - 470 ps (estimate)
   * - window stage b, the alignment, reversal and Q negation and about
       155 um of broadcast wire into each partition's window register
     - 1
     - 470 ps, crosses into the partition

After placement, the timing at SS with scan, clock gates, derate and
uncertainty must come within 5% of the period (35 ps), because the clock tree
and repair have to close the rest.

Port budgets
~~~~~~~~~~~~

The neighbours take part of the cycle at the top-level ports. Outputs come
straight from registers at their pins. Data and valid inputs are registered at
their pins. Each ready input drives the enables of a skid buffer directly,
because a registered ready repeats a beat.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - External delay
     - Left inside, less 21 ps uncertainty
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``,
       ``s_axis_tuser`` (inputs)
     - ``clk``
     - 355 ps
     - 333 ps for the wire to the pin registers and their setup
   * - ``s_axis_tready`` (output)
     - ``clk``
     - 355 ps
     - 333 ps for clock-to-output and wire
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``,
       ``m_axis_tuser`` (outputs)
     - ``clk``
     - 285 ps
     - 403 ps for clock-to-output and wire
   * - ``m_axis_tready`` (input)
     - ``clk``
     - 285 ps
     - 403 ps, about 400 ps for the skid buffer's enables
   * - ``ring_in_*`` (inputs), ``ring_out_*`` (outputs)
     - ``ring_clk``
     - 3.6 ns
     - 4.4 ns less uncertainty

The partition port budgets are derived from the top's placement. The window
ports carry the end of window stage b. The ``step_*``, ``weight_*`` and
``result_*`` ports are driven from registers on the sending side.

A script of the project checks flat timing across the hierarchy, with each
level's final netlist and parasitics in one session. It also measures the
skew at the port registers and the clock insertion delay.

Window path and edge table
--------------------------

The window path and the edge table for one slot, which the testbench and the
RTL assertions are held to, are given in the interface specification
(section "Window path and edge table").

Floorplan
---------

Partition
~~~~~~~~~

The partition is sized from its cell count. The planned figures at five lanes
are these. The section on sizing corrects them from the measured count.

.. list-table::
   :header-rows: 1

   * - Item
     - Area
   * - 67,000 cells at about 0.11 um2 each
     - 7,400 um2
   * - grown 16% for scan flops, the clock tree and repair buffers
     - 8,580 um2
   * - plus 2% spare cells
     - 8,760 um2
   * - plus five weight memories of 8.36 x 42 um (351 um2 each)
     - 10,510 um2 (estimate)
   * - outline at 66% utilization, measured on the final layout
     - 15,900 um2 (estimate)
   * - 1.5:1 rectangle
     - 154 x 103 um (estimate)

At six lanes the partition was sized from the synthesized cell area instead.
The netlist of release 1.0 has 3,751 um2 of cells and 1,756 um2 of memories.
With the cells grown by 23% for scan, the tree, repair and spares, they need a
core of 9,651 um2 at 66%. As a 1.5:1 rectangle of whole rows and sites, that
is a core of 119.988 x 80.460 um (298 rows of 2,222 sites), and a die of
122.148 x 82.620 um with a margin of 1.08 um. The growth of 23% was measured
between synthesis and the routed layout of the first pass. The final layout
of release 1.0 comes out at 66.3% utilization.

The long side runs east to west, so a short edge faces the spine. All ports
sit on that edge, grouped by interface, in the half nearest the die's
horizontal centre line. At five lanes the partition has 391 signal pins
(288 for ``window_data``). In the 51 um of that half edge this is one pin per
0.13 um, about every third track of M4 (0.048 um pitch), so the pins fit on
one horizontal layer.

The five weight memories form one group with their pins facing the core. The
group is placed so that the bank select reaches every lane's weight register
within the budgets above. The lanes are laid out from the data flow, and they
get placement regions of their own if the placer scatters them. The partition
routes on M1 to M6, and its supply pins are M6 straps.

Top level
~~~~~~~~~

The four partitions sit 2 x 2 about a vertical spine. Their orientations put
every partition's port cluster beside the spine at mid-height.

.. list-table::
   :header-rows: 1

   * - Instance
     - Position
     - Orientation
     - Port edge and half
   * - ``u_group0``
     - lower left
     - R0
     - east edge, upper half
   * - ``u_group1``
     - upper left
     - MX
     - east edge, lower half
   * - ``u_group2``
     - lower right
     - MY
     - west edge, upper half
   * - ``u_group3``
     - upper right
     - R180
     - west edge, lower half

The die was sized from the partition outline and the spine's content. The
plan, at five lanes and before any netlist existed, sized it as follows:

.. list-table:: Planned die at five lanes
   :header-rows: 1

   * - Item
     - Value
   * - height, two partitions and one channel (2 x 103 + 10)
     - 216 um
   * - top cells, 30,000 x 0.11 um2 grown 16% and 2%
     - 3,900 um2
   * - 16 coil memories of 16.72 x 84 um
     - 22,470 um2 (estimate)
   * - spine area at 66% utilization
     - 39,950 um2 (estimate)
   * - spine width (39,950 / 216)
     - 185 um (estimate)
   * - width, two partitions, two channels and the spine
       (2 x 154 + 2 x 10 + 185)
     - 513 um
   * - die
     - about 513 x 216 um (estimate)

At six lanes the die was derived again from the partition of 122.148 x 82.620
um. Two partitions and a 9.5 um channel give 174.74 um, less than the spine,
whose two rows of coil memories (2 x 84 um), a centre band of 37 um and two
edge strips of 5.4 um set the height to 216 um. The spine is 8 x 16.72 um of
memories plus four pair channels of 12.8 um, 184.96 um. With two 5 um channels
between the spine and the partitions, the die is 2 x 122.148 + 2 x 5 + 184.96
um, that is 439.256 um wide, which whole sites make 439.290 um. A 25 um centre
band overflowed at global routing beside the memory pair channels, which is
why the band is 37 um (see the run records).

The released layout has the outlines below, and both are fixed in the
settings of each level's layout. The floorplan still derives each outline as
described above and reports the derived size beside the fixed one. It stops
when the netlist no longer fits: in the partition when the grown cells and the
memories need more than the fixed core at 66% utilization, and at the top when
the partitions and the spine need a larger die.

.. list-table:: Outline of release 1.0 (run 14)
   :header-rows: 1

   * - Level
     - Die
     - Core
   * - ``coil_group``
     - 122.148 x 82.620 um
     - 119.988 x 80.460 um, 298 rows of 2,222 sites
   * - ``kspace_engine``
     - 439.290 x 216.000 um
     - the whole die, with rows in the spine alone

The spine holds the 16 coil memories in two rows of eight, at its north and
south ends, in facing pairs whose pin edges share a channel. The two rows take
2 x 84 = 168 um of the height and the edge strips about 5.4 um each, which
leaves a centre band of 37.2 um between them on the released layout (37 um
planned, and the rest from whole rows) for the reflection unit, the sequencer,
the window broadcast registers and the merge. A coil memory's pins lie on one
long edge, with the read data in the lower 37 um of that edge. The
orientations turn every memory's read data toward the centre band:

.. list-table::
   :header-rows: 1

   * - Row
     - Orientations in a facing pair
     - Read data
   * - north
     - MY (pins east) and R0 (pins west)
     - at the south end of the pin edge
   * - south
     - R180 (pins east) and MX (pins west)
     - at the north end of the pin edge

.. list-table:: Channels
   :header-rows: 1

   * - Channel
     - Width
     - Notes
   * - between the upper and lower partition
     - at most 10 um
     - no signals planned
   * - between a partition and the spine
     - at most 10 um
     - partition ports at mid-height
   * - between the memories of a facing pair
     - about 12.8 um, (185 - 8 x 16.72) / 4
     - 2 x 266 signal pins, on M4. The memories block M1 to M4 only, so the
       wires can leave on M5 and above over the memories.

The ingress pins (260 with ``s_axis_tready``) are on the south edge of the
spine. The egress pins (260 with ``m_axis_tready``) and the ring pins (66) are
on its north edge. The top routes on M1 to M7. Its supply pins are M7 straps
over the whole die, which join the partitions' M6 straps and feed the spine's
M5 and M6 grid.

Compact top level
~~~~~~~~~~~~~~~~~

The released top is 439.290 x 216.000 um (94,887 um2). Its height is the
spine's, while the two partitions and their channel stack to 174.74 um, so
four strips of 20.6 um beside the partition columns hold nothing. The compact
top (``kspace_engine_compact``) places the same RTL, the same partition
layout and the same constraints on a die of at most 85,000 um2. The least
height is the partition stack's, 174.96 um in whole rows, and two rows of coil
memories (2 x 84 um) fit it with 6.96 um to spare, which leaves no room for a
horizontal centre band of the released kind.

Two arrangements, and a mix of them, were estimated before layout. The
horizontal traffic of the spine is the read data of the coil memories to the
reflection unit (128 bits from each memory), the window broadcast to the four
partitions (321 nets), the two write ports from the ingress to every memory
(about 290 nets) and the partitions' weight, step and result ports. The
memories block M1 to M4, so over a memory only M6 runs horizontally; the
grid's M6 straps take about 12% of its tracks.

.. list-table:: Compact arrangements, estimates
   :header-rows: 1

   * - Arrangement
     - Die
     - Busiest vertical cut: nets against tracks
     - Window path, placed length of the two stages
   * - horizontal centre band of 11.2 um between the memory rows, read data
       and broadcast over the memories
     - 439.290 x 190.080 um, 83,500 um2
     - at the middle of the spine, about 1,700 against 2,930 (M2, M4 and M6
       in the band, M6 over the memories), 58%; the band's rows take
       1,330 um2 against about 2,900 um2 of its cells
     - about 140 um (read pin to reflection register), 97 um (register to
       partition pin)
   * - vertical centre band of 37 um between the west and east memory pairs,
       memory rows at the south and north edges
     - 476.280 x 174.960 um, 83,330 um2
     - at the band's edge, about 1,730 against 2,740 (M6 over the memories,
       M2, M4 and M6 in the 6.96 um gap), 63%
     - about 130 um, 116 um
   * - vertical band of 20 um and a 12 um row band between the memory rows
     - 469.260 x 180.090 um, 84,510 um2
     - as the vertical band, with about 330 more tracks in the row band
     - about 125 um, 112 um

All three were laid out to global route with the released flow (run 19).
The horizontal band overflowed global routing by 4,897 gcell edges and missed
setup by 165 ps, because its cells spread into the pair channels. The mixed
arrangement overflowed by 76 to 82 edges in the row band, where every
horizontal net wanted to run. The vertical band came within 32 ps of setup at
global route, with 74 gcell edges over their share, routed without a
violation and met timing, and it is the compact top's floorplan:

.. list-table:: Floorplan of the compact top
   :header-rows: 1

   * - Item
     - Value
   * - die and core
     - 476.280 x 174.960 um, 83,330 um2, rows in the spine alone
   * - partitions
     - 2 x 2 about the spine, 9.5 um apart, orientations as in the released
       top, ports beside the spine at mid-height
   * - channels between a partition and the spine
     - 5.0 um, plain
   * - spine
     - 221.94 um: two memory pairs, the centre band and two memory pairs
   * - memory rows
     - at the die's south and north edges, orientations as in the released
       top, read data toward the 6.96 um gap between the rows
   * - pair channels
     - 12.8 um, placement regions with rows for the memories' buffers and
       the spine's cells
   * - centre band
     - 37 um wide over the die's full height: reflection unit, sequencer,
       broadcast registers, merge, ingress and egress registers and ring node
   * - port strips
     - ingress, clocks, reset and the top's scan inputs on the south edge,
       egress, ring and scan outputs on the north edge, over the band and the
       inner memory pairs; ``clk`` at the middle of the band's south end
   * - supply grid
     - as released: M1 and M2 rails, M5 and M6 straps at 5.4 um in the spine,
       M7 straps over the whole die, which are the supply pins

The window path's second stage is about 19 um longer than in the released
top, and its launch registers are behind the reflection unit's clock gates.
The partitions are therefore clocked seven buffers late (three in the
released top), about 100 ps at SS, which the partitions' outputs can give
(their worst functional setup at global route was 97 ps before the change).
10 um pair channels would make the die 465.102 um wide (81,374 um2) and
placed as well, but on the released grid such channels missed the top's IR
share (run 16), so the pair channels keep 12.8 um.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Reaches
   * - ``clk``
     - 1.41 GHz (709 ps)
     - 100 MHz
     - the spine's registers, the 16 coil memories and the clock pins of the
       four partitions
   * - ``ring_clk``
     - 125 MHz (8 ns), asynchronous to ``clk``
     - 100 MHz
     - the ring node

The ``clk`` tree of the top accounts for each partition's insertion delay,
taken from the partition's timing view, so the partitions' registers and the
spine's registers are balanced. ``ring_clk`` has its own small tree in the
ring node. The coil memories hang on the register tree, each from the parent
of its nearest leaf. Sign-off holds the registers that the data ports reach,
or that reach them, to 5% of the period (35.45 ps) from their mean arrival at
every corner, so after routing the layout feeds a leaf that holds one of them
more than 25 ps from the mean from one level higher up the tree (the skew
stage).

The clocks are asynchronous. Every crossing between them is in the ring node
and goes through the ``synchronizer`` wrapper or a four-phase handshake whose
data is held while the request is high. The crossing paths carry timing
exceptions with their reasons in the constraints.

Every register bank whose enable is not always on is clock-gated through the
``clock_gate`` wrapper. Its test enable is ``scan_en``, and it opens while its
domain's reset is asserted (enable OR reset). Control logic uses synchronous
reset, because no ASAP7 scan flop has an asynchronous reset, and a closed gate
would keep a gated counter at its old value through reset. Datapath registers
have no reset.

Scan
----

The engine has full scan with 56 chains. Each partition has 12 chains and the
top has 8, of which 7 are on ``clk`` and 1 is on ``ring_clk``. Top-level chain
8 + 12p + k is chain k of ``u_group<p>``. The chains of a level are balanced
in length and stitched by location after global placement.

In ``shift`` mode ``scan_en`` is high and both clocks run at 100 MHz from
their ports. ``scan_en`` is also the test enable of every clock gate, so the
gated registers shift.

Power and IR drop
-----------------

Static IR drop is at most 3% of the supply per rail. A partition's current
flows through the top's M7 straps before it reaches the partition's own grid,
so the two drops add, and the budget is shared between the levels:

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - At 0.63 V
   * - partition, from its M6 supply pins
     - 2.0%
     - 12.6 mV
   * - top, from its M7 supply pins to the partitions' pins and the spine
     - 1.0%
     - 6.3 mV
   * - total
     - 3.0%
     - 18.9 mV

The partition gets the larger share, because its multiplier arrays draw the
highest current density and its grid ends at M6.

.. list-table:: SRAM power for the IR analysis
   :header-rows: 1

   * - SRAM
     - Each
     - Count
     - Total
   * - ``fakeram_256x128`` (coil memory)
     - 5 mW
     - 16 in the top
     - 80 mW, 127 mA at 0.63 V
   * - ``fakeram7_256x32`` (weight memory)
     - 2 mW
     - 5 per partition
     - 10 mW per partition, 40 mW in all

The power of the logic is taken from the activity of the sustained workload.
The SRAM supply pins are M4 stripes, reached from the M5 grid.

Spare cells
-----------

Spare cells take at least 2% of each level's cell area. They stand in
clusters, and each cluster holds inverters, NAND2, NOR2, AOI, a 2:1 mux, a
buffer and a scan flop, with their inputs tied. The ASAP7 library has no 2:1
mux cell, so a cluster's mux is an AO22 with an inverter for the select.

The clusters are placed at fixed points of a grid before global placement,
including inside the multiplier arrays, so that no row site is more than
25 um from a cluster centre. On a square grid the farthest site is at a half
diagonal, so the pitch is at most 25 x 1.414 = 35.4 um. A partition of
154 x 103 um takes a grid of 5 x 3 clusters (pitch 30.8 x 34.3 um, farthest
site 23.1 um). At the planned size 2% of its cell area is about 172 um2, or
about 11.4 um2 per cluster. In the top the same rule applies to the row sites
of the spine, and 2% of its cell area is about 77 um2.

The spare flops hang on existing clock leaves, of both clocks in the top and
of ``clk`` in the partitions, and are stitched into the scan chains. They are
held off the tree while it is built, and then each flop takes the leaf whose
nearest register or memory clock pin is closest to it. Most registers of the
partition sit behind clock gates, and a cluster among the top's coil memories
can lie 76 um from any register, so the leaf's distance is measured to its
sinks, not to its buffer. A leaf that the spare flops stretch more than 15 um
beyond its own sinks, and a memory's clock buffer that takes spare flops, get
the strongest clock buffer, so that the slew at the clock pins stays under
the 60 ps of the sign-off limit at TT. In the top, every cluster starts with
its flops on ``clk``, and one flop of each set moves to ``ring_clk`` in the
clusters within 30 um of a ``ring_clk`` register, where the ring node's
leaves are.

A flop behind a clock gate clocks only while the gate's enable is high, so a
change that uses it as a plain register would fail in function and in
equivalence. Two kinds of spare flop therefore hang on free-running leaves
alone:

- In each cluster, one flop of each clock, where a free-running leaf of that
  clock has a sink within 30 um.
- The flops that the late change reserves: in the top, the ``clk`` flop
  nearest the ``s_axis_tready`` register (the host gap), the ``clk`` flop
  nearest the ``STATUS`` acknowledge register (the sticky bit), and the two
  ``ring_clk`` flops nearest the ring node's request register (the bit's
  synchronizer). The partition's change uses no flop.

The spare check (``make check-spares``) reports every spare flop's leaf as
gated, with the gate's enable, or free-running, and fails where a reserved
flop is gated or a cluster lacks the free-running flop that it should have.
On the respin's top it also fails where the roles of the used flops differ
from the crossings of the sign-off configuration, or where a synchronizer
stage does not take its input from the flop before it.

Late change
-----------

After the base tapeout, the respin may change only M1 to M7 and the vias
between them. No cell is added, moved or resized, and every layer below M1
must match the base GDS by XOR. The respin carries two changes, each under 30
gates, and the base design is shaped for them.

.. list-table::
   :header-rows: 1

   * - Change
     - Where
     - Gates
     - What the base design keeps
   * - round half to even in place of round half up
     - select stage of ``round_saturate`` in each partition
     - one (an AO22)
     - the sticky bit of every drain register and a registered copy of the
       selected sticky bit in the select stage
   * - sticky ``STATUS`` bit 4 (``lanes_starved``), set by a host gap
     - two spare ``clk`` flops (the host-gap register at the ingress pins and
       the sticky bit), two spare ``ring_clk`` flops (bit 4 of the ``STATUS``
       synchronizer)
     - seven, with the four flops 11 cells
     - ``STATUS`` bit 4 reserved (reads 0), and the ``STATUS`` read select
       and the write-1-to-clear strobe as nets

For round half to even, the round-up bit becomes bit 14 AND (bit 15 OR
sticky). In the base design nothing reads the sticky bit, and synthesis would
remove it together with the OR of bits 13 to 0. Adding that logic back would
take about 150 cells, far over the limit, and adding gates to a single
rounding stage would cost about 300 ps on a full path. The registered copy of
the selected sticky bit in the select stage therefore carries a keep attribute
with this reason in the RTL, which also keeps the sticky bits of the drain
registers and the OR of bits 13 to 0. Rounding is split into a select stage,
which has slack, and an add stage.

With round half to even, an exact tie (bits 14 to 0 of the sum equal to
0x4000) goes to the even 16-bit result, and any other sum rounds as before.
Rounding still comes before saturation. A positive tie at the top of the
range therefore behaves as follows: 32766.5 gives 32766, 32767.5 rounds to
32768 and saturates to 32767, and 32768.5 saturates to 32767. A negative tie
at the bottom gives -32768 for -32767.5, -32768 for -32768.5 (rounded up to
-32768, no saturation), and -32768 for -32769.5, which saturates. In the base
design 32766.5 gives 32767 and -32767.5 gives -32767, and the other three
give the same results as in the respin.

The sticky status bit is set by a host gap. The ingress pin stage registers,
on the free-running ``clk``, a cycle in which ``s_axis_tready`` was high and
``s_axis_tvalid`` low (``host_gap``). At the top, ``host_gap`` alone sets
``lanes_starved`` in the ``clk`` side of the ring node, so a gap of one cycle
is seen. The set needs no term for idle lanes, because ``s_axis_tready`` is
low in every cycle in which the lanes compute or a loaded row set waits, as
the interface specification states under "Timing at the ports". An earlier
form of the set also required ``computing`` and ``rowset_ready`` to be low.
Those two terms never changed the result, so their gates served no function
(finding 21 of the design review). The bit is cleared
through the existing write-1-to-clear path, a set winning over a clear in the
same cycle as for bits 2 and 3, and read through a fifth bit of the
``STATUS`` synchronizer.

A host gap needs ``s_axis_tready`` high, which the engine never offers while
the lanes have a row set, so back-to-back traffic with ``s_axis_tvalid`` high
leaves the bit clear, while ``lanes_waiting`` rises in the engine's own
hand-over bubbles (finding 19 of the design review). ``lanes_waiting`` stays
the live bit 1 in both revisions.

In the base design the ``STATUS`` read select and the clear of bit 4 (the
write-1-to-clear strobe AND bit 4 of the held write data) exist as nets.
Neither has a reader there, so both carry keep attributes in the RTL.

Each change is a patch in ``eco/`` to the frozen RTL and a Tcl script on the
routed database that rewires spare cells only, on M1 to M7 and their vias.
``make respin-rtl`` copies ``rtl/`` to ``build/respin/rtl/`` and applies the
patches in order, ``eco/01-round-half-even.patch`` and then
``eco/02-lanes-starved.patch``. The testbench runs on both revisions, and
``+revision=respin`` selects the respin's expected results. The
result is proved equivalent to the patched RTL, signed off with a ``[frozen]``
table, and compared with the base GDS by an XOR of every layer below M1. The
round half to even change waits for approval of its effect on image quality,
so the base design ships without it.

As made, the partition's change takes one spare AO22 next to the round-up
register and routes 5 nets again. The top's change takes seven spare gates
and the four reserved spare flops, 11 cells in two clusters, ``spare_3_3``
beside the ingress pin registers and ``spare_3_7`` beside the ring node, and
routes 20 nets again. Every cell serves the function:

.. list-table::
   :header-rows: 1

   * - Function
     - Spare cells
   * - host gap, ``s_axis_tready`` high and ``s_axis_tvalid`` low
     - NOR2 and the reserved ``clk`` flop ``spare_3_3_1_flop0``
   * - sticky bit, set by a gap, held unless cleared, cleared by the
       ``clk`` reset
     - AO22 (as an OR2), AOI21 and the reserved ``clk`` flop
       ``spare_3_7_0_flop0``
   * - two-flop synchronizer into ``ring_clk``
     - two inverters and the reserved ``ring_clk`` flops
       ``spare_3_7_1_flop1`` (first stage) and ``spare_3_7_0_flop1``
       (second stage)
   * - bit 4 of the ``STATUS`` read data
     - inverter and AO22

The first synchronizer stage leaves the ring chain, whose link is
re-stitched by metal around it. The change's list of used spares gives each
of its flops a role (host-gap flop, sticky flop, first stage, second stage).
The top's spare check compares the sticky flop and the first stage with the
instance names in the crossings of the respin's sign-off configuration, and
checks that the second stage takes its input from the first. The
run record "Respin recut: STATUS bit 4 from the host gap alone" lists each
spare cell with its cluster, clock leaf, distance to the logic and nets.

Resets and mode changes
-----------------------

``rst_n`` resets the ``clk`` domain: the ingress, the coil memories' control
state, the sequencer, the four partitions, the egress, ``weights_valid``, the
sticky ``STATUS`` bits and the ``clk`` side of the ring crossing.
``ring_rst_n`` resets the ring node, ``SCRATCH`` and the ring side of the
crossing, and computation goes on. What each reset does at the ports is given
in the interface specification, section Resets.

Both reset inputs are asynchronous, and each goes through a two-flop
synchronizer of its own clock in assertion as well as in release. The
synchronizer's output (``port_reset``) clears the pin registers, and one edge
later its registered copy (``reset``) clears the logic behind them. The
partitions get ``rst_n`` one edge after ``reset``, already synchronous to
``clk``.

The pins therefore fall two edges after a reset input falls, and the minimum
reset lengths below include these cycles. Finding 18 of the design review
gives why the assertion is synchronized.

The minimum length of ``rst_n`` must cover the ``clk`` domain's own reset
chain and the ring side's view of the crossing. Edges are counted from the
first ``clk`` edge at which ``rst_n`` is low.

.. list-table::
   :header-rows: 1

   * - Edge after ``rst_n`` falls
     - What happens
   * - 1 and 2
     - the synchronizer takes ``rst_n``
   * - 3
     - ``port_reset`` clears the pin registers
   * - 4
     - ``reset`` clears the logic of the top, and the partitions' ``rst_n``
       goes low
   * - 5 and 6
     - the reset pipeline inside the partition (``group_control``)
   * - 7
     - the logic of the partitions is cleared

With up to one period between the fall of ``rst_n`` and edge 1, the ``clk``
chain needs 8 periods. The ring side then has to see the ``clk`` domain in
reset and drop its request before the ``clk`` side leaves reset:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - ``clk`` domain in reset (``reset`` set at edge 3, plus the phase)
     - 3 ``clk``
   * - indication seen by the ring side through a two-flop synchronizer, up
       to one period and two edges
     - 3 ``ring_clk``
   * - ring side drops its request
     - 1 ``ring_clk``
   * - request seen low on the ``clk`` side, two edges, covered by the
       three edges that the release takes after ``rst_n`` rises
     - 0

The ring term is 3 ``clk`` + 4 ``ring_clk`` = 34.1 ns, rounded up to
5 ``ring_clk`` periods (40 ns) for the phase between the clocks. The
interface specification sets the minimum at 64 ``clk`` periods and
5 ``ring_clk`` periods, whichever is longer. At 1.41 GHz 64 periods are
45.4 ns, so the ``clk`` term binds at any ``clk`` of 1.6 GHz or less and keeps
a wide margin over the 8 periods of the ``clk`` chain. The testbench applies
``rst_n`` at this length in each phase of a ring access.

The minimum length of ``ring_rst_n`` is 4 ``ring_clk`` periods. Two edges go
to the synchronizer, one to the ring pin registers and one to the ring node
behind them. The ``clk`` side lowers its acknowledge within about three
``clk`` periods (2.1 ns) of the request dropping, and the ring side sees it
low through its synchronizer before its own release ends.

Scan shift overwrites every register. After ``shift``, apply both resets at
their minimum lengths with the functional clocks running before you start
traffic.

Sizing
------

``LANES`` is chosen at trial synthesis between 2 and 6, as the value that
comes nearest to 67,000 cells per partition with 30,000 cells in the top. If
the nearest value still misses these counts, the planned size is corrected
here, and the floorplan derivation above is repeated with the measured count.

.. list-table:: What ``LANES`` sets
   :header-rows: 1

   * - ``LANES``
     - Window
     - ``GROUPS``
     - Row-set cycles
     - Above 256 / ``LANES`` x 1,280
   * - 2
     - 6
     - 128
     - 165,888
     - 1.25%
   * - 3
     - 7
     - 86
     - 112,128
     - 2.7%
   * - 4
     - 8
     - 64
     - 83,968
     - 2.5%
   * - 5
     - 9
     - 52
     - 68,608
     - 4.7%
   * - 6
     - 10
     - 43
     - 57,088
     - 4.5%

``LANES`` in use is 6. The first synthesis of the partition gave 19,928
cells at five lanes and 23,648 at six (about 3,750 cells a lane), so six lanes
come nearest to the planned 67,000 and still miss it by a factor of almost
three. The top's own logic gave about 13,000 cells against 30,000. The plan's
counts were estimates, so the planned size is corrected here, as the table
shows, and no logic is added to reach them. The outline and die were derived
from the measured area and are now fixed (see Floorplan), which is why they
are smaller than the plan's 154 x 103 um and 510 x 216 um.

.. list-table:: Measured size at six lanes (runs 14 and 23)
   :header-rows: 1

   * - Level
     - Planned cells
     - Corrected plan
     - Synthesized cells
     - Placed cells, final layout
     - Outline (um)
   * - ``coil_group`` (each)
     - 67,000
     - 23,000
     - 23,139
     - 28,360
     - 122.1 x 82.6
   * - ``kspace_engine``, own logic
     - 30,000
     - 13,000
     - 13,074 (16 SRAMs and 4 partitions counted as cells)
     - 31,904
     - 439.3 x 216.0
   * - engine in all
     - 298,000
     - 105,000
     - about 105,630
     - 145,344
     - 439.3 x 216.0

Synthesized counts are those of the flow's synthesis at the commit that the
README names. Placed cells exclude fill, taps and end caps, as ``make
cell-classes`` counts them (155,512 with taps and end caps). The partition's
28,360 placed cells include the scan flops, 119 clock gates after splitting,
the clock tree, 1,325 hold buffers and the spare clusters.
