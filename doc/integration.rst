Integration notes
=================

The k-space engine (``kspace_engine``) is delivered as one hard block with
four placed copies of its partition ``coil_group`` inside. The accelerator
carries two engines, and each is placed as a block of its own. This page
gives you what you need to place and connect the engine: clocks, resets, port
budgets, placement, power, scan and the hand-off views. The ports and their
behaviour are in :doc:`the interface specification <interface>`, and the
budgets are derived in the :doc:`specification <specification>`.

The figures on this page come from the routed layout of both levels and the
sign-off runs that the README names. Figures marked as estimates rest on the
SRAMs' typical-only models.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Notes
   * - ``clk``
     - 1.41 GHz (709 ps) at SS, 0.63 V, 100 C
     - 100 MHz
     - every port except the ring ports, setup uncertainty 21 ps, hold 8 ps
   * - ``ring_clk``
     - 125 MHz (8 ns)
     - 100 MHz
     - asynchronous to ``clk``, ring ports only

The engine works at any ``clk`` up to 1.41 GHz and any ``ring_clk`` up to
125 MHz, as long as ``clk`` is at least as fast as ``ring_clk``. Counts of
``ring_clk`` cycles for a ``clk``-domain event, such as the five busy cycles
after a ``STATUS`` write, hold at the rated frequencies only.

The two clocks need no phase relation. All crossings between them are inside
the engine. The port budgets count from the mean clock arrival at the
engine's registers, which the timing view carries in its arcs.

.. list-table::
   :header-rows: 1

   * - Clock, at SS
     - Mean insertion delay
     - Skew at the port registers
   * - ``clk``
     - 376 ps
     - 33.5 ps at most from the mean (limit 35.5 ps)
   * - ``ring_clk``
     - 133 ps
     - 2.5 ps at most from the mean (limit 400 ps)

Resets
------

Both resets are asynchronous inputs, active low. The engine synchronizes each
to its own clock, in assertion as well as in release, so you can drive them
from any source. Each clock domain can be reset alone.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock domain
     - Minimum low time
   * - ``rst_n``
     - ``clk``
     - 64 ``clk`` periods and 5 ``ring_clk`` periods, whichever is longer
       (45.4 ns in ``func``)
   * - ``ring_rst_n``
     - ``ring_clk``
     - 4 ``ring_clk`` periods (32 ns in ``func``)

Both clocks must run during a reset. ``s_axis_tready`` and ``m_axis_tvalid``
go low on the third ``clk`` edge at which ``rst_n`` is low, and neither rises
before the fourth ``clk`` edge after ``rst_n`` rises. A block cut by the reset
ends without ``tlast``, and after the reset the engine expects and sends a
header marked by ``tuser[0]``. The interface specification, section Resets,
gives the full behaviour.

Port budgets
------------

The budgets below are the external delays that the neighbours may take, in
``func`` at SS. Outputs are driven straight from registers, and data and valid
inputs are registered at their pins. The ready inputs drive skid-buffer
enables inside the engine, which leaves about 400 ps after the 285 ps budget
of ``m_axis_tready``.

.. list-table::
   :header-rows: 1

   * - Ports
     - Neighbour
     - Clock
     - Budget
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``,
       ``s_axis_tuser``
     - DMA
     - ``clk``
     - 355 ps input delay
   * - ``s_axis_tready``
     - DMA
     - ``clk``
     - 355 ps output delay
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``,
       ``m_axis_tuser``
     - FFT
     - ``clk``
     - 285 ps output delay
   * - ``m_axis_tready``
     - FFT
     - ``clk``
     - 285 ps input delay
   * - ``ring_in_valid``, ``ring_in_data``
     - previous ring node
     - ``ring_clk``
     - 3.6 ns input delay
   * - ``ring_out_valid``, ``ring_out_data``
     - next ring node
     - ``ring_clk``
     - 3.6 ns output delay

Placement
---------

The engine's die is 439.290 x 216.000 um, and each partition's is 122.148 x
82.620 um, with a core of 119.988 x 80.460 um. These are the outlines of
release 1.0. Both are fixed in the layout settings of their level
(``flow/kspace_engine/config.tcl`` and ``flow/coil_group/config.tcl``), so a
later build keeps them or stops at the floorplan. The LEF view gives the
engine's outline with the pins. The engine routes on M1 to M7 and leaves the
layers above M7 free.

Inside the block, the four partitions sit 2 x 2 about a vertical spine that
holds the 16 coil memories and the top's logic. The ingress pins are on the
south edge of the spine, facing the DMA. The egress and ring pins are on its
north edge, facing the FFT and the ring.

.. list-table::
   :header-rows: 1

   * - Instance
     - Position in the block
     - Orientation
   * - ``u_group0``
     - lower left
     - R0
   * - ``u_group1``
     - upper left
     - MX
   * - ``u_group2``
     - lower right
     - MY
   * - ``u_group3``
     - upper right
     - R180

The coil memories of the north row are placed R0 and MY, and those of the
south row MX and R180.

Channels
~~~~~~~~

The table gives every gap between the partitions, the spine, the coil
memories and the die edges on the routed base layout of run 23.
``make channels`` measures them on the top's final database and writes the
full report, with rows, cells by class, wire and tracks by layer and the pins
that face each channel, to ``build/kspace_engine/channels/channels.txt``.

.. list-table::
   :header-rows: 1

   * - Channel
     - Count
     - Width
     - What it holds
   * - between the upper and lower partition of a column
     - 2
     - 9.504 um
     - wires only, 22 and 29 nets
   * - between a partition and the spine
     - 4
     - 5.000 um west, 5.034 um east
     - wires only, the partition's 423 port pins face it, about 440 nets
   * - between the coil memories of a facing pair
     - 8
     - 12.800 um
     - the 267 signal pins of each memory (M4), and 311 rows of 8.748 um
       with repeaters and spine logic on 8% to 70% of their area
   * - centre band between the two memory rows
     - 1
     - 37.224 um
     - the top's logic on 186 rows
   * - spine edge strips
     - 2
     - 5.400 um south, 5.376 um north
     - the port registers on 44 rows each
   * - above and below the partition columns
     - 4
     - 20.6 um
     - nothing, they lie at the die edge

The specification's limit of 10 um is read as a limit on plain channels,
which carry only wires between blocks: the two channels between partitions
and the four between a partition and the spine. The channels between facing
coil memories are pin channels inside the spine, as the specification's
floorplan places them, and hold rows of the spine's cells, so the limit is
not applied to them. The east channels are 0.034 um wider than the west ones
because the die width is rounded up to the site width. ``make channels``
fails when a plain channel is wider than 10 um.

The pair channels are 12.8 um wide because the spine's width was set from its
planned area, and the four pair channels took what the memories left of it.
The memories' pins do not need that width: half of their nets end on cells
placed in the channel, mostly buffers, and most of the others leave sideways
on M6 over the memories, which block only M1 to M4. Trial layouts with 10 um
pair channels routed without violations and met timing at sign-off, but the
static IR drop in the channels' shorter rows, which carry the memories'
clock buffers, went over the top's 1.0% share with the present supply grid
(run 16). The next base layout can narrow the pair channels and save 11.2 um
of die width once the grid feeds those rows better. The released layout
keeps 12.8 um.

Compact top
~~~~~~~~~~~

Release 1.1 adds a second layout of the same engine, ``kspace_engine_compact``,
for the next tapeout. It has the same RTL, ports, partitions, constraints and
respin as ``kspace_engine``, and its LEF view and Liberty views name the
cell ``kspace_engine``, so either layout fills the same place in the chip's
netlist. Its die is 476.280 x 174.960 um (83,330 um2, 12.2% less than the
released 439.290 x 216.000 um), fixed in ``flow/kspace_engine_compact/config.tcl``.

.. list-table:: Floorplan of the compact top
   :header-rows: 1

   * - Item
     - Place
   * - ``u_group0``, ``u_group1`` (R0, MX)
     - x 0 to 122.148 um; y 0.144 to 82.764 um and 92.268 to 174.888 um
   * - ``u_group2``, ``u_group3`` (MY, R180)
     - x 354.132 to 476.280 um, at the same heights
   * - spine, rows of the top's cells
     - x 127.148 to 349.108 um, the die's full height
   * - coil memories
     - south row y 0.024 to 84.024 um, north row y 90.960 to 174.960 um,
       two facing pairs each side of the centre band, orientations as in
       ``kspace_engine``
   * - centre band
     - x 219.628 to 256.628 um
   * - south pins: ingress, ``clk``, ``rst_n``, ``scan_en``, ``test_mode``,
       scan inputs of the top and scan ports of ``u_group0`` and ``u_group2``
     - 320 pins on M5, x 173.388 to 302.796 um; ``clk`` at 238.140 um
   * - north pins: egress, ring and the top's scan outputs, scan ports of
       ``u_group1`` and ``u_group3``
     - 384 pins on M5, x 190.188 to 286.092 um
   * - supply pins
     - M7 straps over the whole die, as in ``kspace_engine``

The channels between the partitions are 9.504 um and those between a
partition and the spine 5.000 um (west) and 5.024 um (east), with wires
only. The eight pair channels are 12.8 um and the gap between the memory rows
6.936 um, and all of them hold rows of the spine's cells.

The compact top clocks each partition seven buffers after its tree leaf, four
more than ``kspace_engine``, so the partitions' registers sit later against
the top's than in the released layout. Flat timing of the compact top with
the partition's hand-off files covers the crossing paths.

Power
-----

The supply pins, ``VDD`` and ``VSS``, are M7 straps over the whole die.
Connect them from the layers above M7. Inside, they join the partitions' M6
straps and the spine's M5 and M6 grid.

The engine's static IR drop limit is 3% of the supply per rail, counted from
its M7 straps, with 1.0% in the top and 2.0% in each partition. The drop in your
grid above the straps is not part of it. The SRAMs are taken at 5 mW per coil
memory and 2 mW per weight memory, which is 80 mW + 40 mW = 120 mW for the 36
SRAMs. On the sustained workload the engine takes 379 mW at TT (an
estimate, since the SRAMs' power comes from their typical views and the
figures above), and the static drop reads 0.65% on ``VDD`` and 0.65% on
``VSS`` in ``kspace_engine`` (0.65% and 0.66% in the compact top), and 0.54%
and 0.69% in a partition (run 24).

Scan
----

The engine has 56 scan chains. Shift them in ``shift`` mode, with
``scan_en`` high and both clocks at 100 MHz. ``scan_en`` is also the test
enable of every clock gate.

.. list-table::
   :header-rows: 1

   * - Chains
     - Level
     - Clock
   * - 0 to 6
     - top
     - ``clk``
   * - 7
     - top
     - ``ring_clk``
   * - 8 + 12p + k, k from 0 to 11
     - chain k of partition ``u_group<p>``
     - ``clk``

``scan_out`` stays low until the chains are stitched. Shift overwrites every
register, so apply both resets at their minimum lengths before you start
functional traffic after scan.

Hand-off views
--------------

Two revisions are delivered. The base is the design as signed off first. The
respin is made from the base's final databases by metal-only changes (round
half to even in each partition, ``STATUS`` bit 4 in the top) and keeps every
cell, place and layer below M1 of the base. ``make`` builds the views of both
from a clean checkout: ``make coil_group-layout kspace_engine-layout`` for
the base's layouts and views and ``make coil_group-handoff
kspace_engine-handoff`` for its netlists, parasitics and constraints, in
``build/<level>/``; the same targets with ``REVISION=respin`` build the
respin's in ``build/respin/<level>/``, after the base.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
     - Where, in each level's folder
   * - GDS
     - layout of the level with the kit's cells, the top with its four
       partitions; the 36 SRAMs are abstracts, to be merged with their own
       layouts
     - ``gds/<level>.gds``
   * - LEF
     - outline, pins, routing blockages and supply pins (M6 in the
       partition, M7 straps in the top)
     - ``views/<level>.lef``
   * - Liberty
     - timing view of the level's ports at SS, TT and FF, each corner
       written in a session of its own. Sign-off's views, timed on the
       hand-off SPEF with the level's own on-chip variation, are the ones to
       read: the partition's for a top, a top's for the chip. The layout's
       views beside them are those that the layout read (see below)
     - ``signoff_views/<level>_SS.lib``, ``_TT.lib``, ``_FF.lib``;
       the layout's in ``views/``
   * - netlist
     - Verilog timing netlist, without supplies, taps and fill
     - ``handoff/<level>.v``
   * - SPEF
     - extracted parasitics of each corner, a second extraction of the
       final layout made by the hand-off stage with the kit's rules, as
       sign-off makes its own; read the partition's once a copy with
       ``read_spef -path u_group0`` and so on
     - ``handoff/<level>_SS.spef``, ``_TT.spef``, ``_FF.spef``
   * - SDC
     - constraints of ``func`` and ``shift`` at each corner, every value
       resolved to a number in ps and fF and the port budgets' reference
       pin named
     - ``handoff/<level>_<mode>_<corner>.sdc``, such as
       ``kspace_engine_func_FF.sdc``
   * - XOR report
     - the respin's GDS against the base's, layer by layer
     - ``build/respin/<level>/xor/xor.txt``

The SHA-256 of each level's released base stand in ``flow/eco/base.sha256``:
the final DEF, the final database and the scan chains that the respin's
change stage opens, the GDS, the LEF view and the final netlist. The
partition's entries were written from the build of run 17 (commit
``9a035a9``) and equal those of release 1.0 (run 14). Both tops' entries
were written from the build of run 23 (commit ``2f0d3b2``), whose layouts
carry the RTL mends of findings 44 and 45 of the design review, and run 24
rebuilt every level equal to them from a clean checkout.
``make check-base LEVEL=<level>`` compares a build with them, so you can
tell whether the views in front of you are the released base. A rebuild
from the release commit at 8 threads gives the same files, and the GDS
carries no time stamp. The respin's change stage and ``make xor`` stop when
the base that they read differs from these digests.

The signed-off respin stands in ``flow/eco/respin.sha256``: the final DEF
and GDS of each level, and the partition's SS and FF layout views. The
partition's entries are those of run 17, and the tops' were written from runs
22 and 23. ``make check-respin`` compares the respin in
``build/respin/`` with them, so a rebuilt release can be shown equal to the
signed-off one. Every build cuts the respin again from the base, so only a
respin that passes this check is the released one.

The hand-off SDC stands alone: it sources no file and calls no procedure of
the project or of the sign-off installation. The port budgets count from the
mean clock arrival at the registers. A hand-off session for each mode and
corner reads the final layout and that corner's SPEF, measures the mean on
the extracted tree, and names the register clock pin nearest it as each
budget's ``-reference_pin``. That register differs from corner to corner,
so read the SDC of the corner that you time: the SS file read at FF counts
the budgets from another register. On the top of run 14, a single file
resolved at SS read +4.3 ps of hold at FF where sign-off read +4.8 ps. The
SDC copies beside them (``func.sdc`` and the files it sources) are the
project's own and need the sign-off command's SDC procedures.

Time the views as sign-off does. The kit's clock gates carry a ``when``
condition on their clock arcs, which stops the clock in OpenSTA where the
enable or the test enable is held at 1, so in ``shift`` every gated register
goes untimed. The read-back reads run-time copies of the kit's sequential
Liberty without that condition. Use on-chip variation, and enable the
recovery, removal and clock gating checks.

To integrate a revision, read the top's LEF and Liberty (or its netlist,
SPEF and SDC for flat timing), and merge its GDS with the partition's GDS of
the same revision, which the top's GDS already holds, and the SRAMs' own
layouts. ``make kspace_engine-partition-gds`` checks that each partition
instance in the top's GDS equals the partition's own GDS, by cell tree and
by XOR of every layer. Note that the top's GDS holds the shapes of each kit
cell that the partition uses twice, once from the kit's GDS and once from
the partition's, and the two copies coincide. The respin changes no port,
pin, outline or timing arc name. Its only change seen at the ports is
``STATUS`` bit 4 (``lanes_starved``), which reads 0 in the base and is
specified in the interface specification; the partitions' ``result_data``
rounds half to even in the respin, which shows in the filled rows on
``m_axis_tdata``. Take the views of both levels from one revision: the
respin's top is timed with the respin's partition views.

``make flat-timing`` times both levels flat from these views, in ``func`` and
``shift`` at SS and FF. It counts the top's port budgets from the register
that the top's hand-off SDC of the same mode and corner names, as sign-off
does. On the bases of run 24 it read +3.3 ps of setup slack at SS and
+8.7 ps of hold slack at FF over 49,133 endpoints with ``kspace_engine``
(+3.3 ps and +5.4 ps on its respin), and +17.5 ps and +3.0 ps over 49,101
endpoints with the compact top (the same on its respin).

Extraction of each view
~~~~~~~~~~~~~~~~~~~~~~~

The partition has two sets of views, written from the same final database.
The layout's views are timed on the layout tool's extraction, and synthesis
of both tops reads them. Sign-off's views are timed on sign-off's extraction
with the partition's own on-chip variation. Both tops are laid out and
signed off on them, and their hand-off SDC is resolved on them.

.. list-table::
   :header-rows: 1

   * - File
     - Extraction
     - Derates inside
     - Read by
   * - partition ``views/coil_group.lef`` and
       ``signoff_views/coil_group.lef`` (equal)
     - none, the abstract of the final database
     - none
     - every top
   * - partition ``views/coil_group_<corner>.lib``
     - the layout tool's, on the final database in the view session
     - the weight memories' extra 5% alone
     - synthesis of both tops
   * - partition ``signoff_views/coil_group_<corner>.lib``
     - sign-off's, read from the hand-off SPEF
     - the partition's own: 5% on cells and nets, 10% on the weight
       memories
     - layout, sign-off and hand-off of both tops
   * - top ``views/<top>_<corner>.lib``
     - the layout tool's, as the partition's layout views, with the
       partition's sign-off views inside
     - the coil memories' extra 5% alone
     - nothing; kept as the layout wrote them
   * - top ``signoff_views/<top>_<corner>.lib``
     - sign-off's, read from the top's hand-off SPEF, with the partition's
       sign-off views inside
     - the top's own: 5% on cells and nets, 10% on the coil memories
     - the chip
   * - ``handoff/<level>_<corner>.spef``
     - sign-off's (the kit's rules and the platform's via resistances),
       equal to sign-off's own SPEF
     - none
     - flat timing, the read-back, sign-off's views
   * - ``handoff/<level>_<mode>_<corner>.sdc``
     - resolved on the hand-off SPEF, at the top with sign-off's views
     - as the project's SDC
     - the read-back, flat timing's reference registers
   * - ``handoff/<level>.v``, ``gds/<level>.gds``
     - none, written from the final database
     - none
     - flat timing, the chip

A view's setup and hold checks keep the derates of the session that wrote
it, while the level above derates only the view's delay arcs, as it does any
cell's. The layout's views therefore give each check at a partition input the
partition's inner clock and data paths without on-chip variation. On run
17's build the top read its worst window input 15.3 ps better on them than
flat timing does (run 18). The clock-to-output arcs carry no derate in
either set and take the top's 5%, as the flat paths do.

The same holds one level up. Since run 21 each top also has sign-off's
views (``make LEVEL=<top> signoff-views``), written as the partition's are,
and these are the views for the chip. ``make LEVEL=<top> engine-view-timing``
checks them port by port: at each corner, one session times the top's
hand-off netlist on its SPEF with the partition's sign-off views and the
top's on-chip variation, a second times the top's view as the one cell of a
wrapper with the same ports, and both time every data port at 0 ps against
both clocks, with ideal clocks and no driver, load or uncertainty. A view may
read at most 1.5 ps above the netlist. On the bases of run 24, sign-off's
views read at most 0.4 ps above the netlist at every port, corner and check,
and at most 11.4 ps below it (``s_axis_tlast`` on ``kspace_engine``,
``m_axis_tready`` on the compact top; the cause was not looked into). The
layout's views read 405 ports of ``kspace_engine`` and 378 of the compact
top more than 1.5 ps above the netlist at SS setup, up to 81.4 ps at
``scan_en``, and 414 and 628 ports at SS hold, up to 39.3 ps at a scan input
(``engine-view-timing-bad``, in CI on commit ``dd15877``). ``test_mode`` is
read by no cell of the top and has no arc in either view. The figures at
0 ps are a model of the check, not budgets: the chip's budgets are those of
the port tables above.

``make view-timing`` times the top on sign-off's views and compares the
slack of every partition pin and top endpoint with flat timing of the same
mode and corner. A view may read at most 1.5 ps above flat timing: a view
holds one delay table per arc, taken on the late slews inside the partition,
which puts the clock-to-output arcs up to 1.3 ps above the early paths of
flat timing at hold. On run 24 the compact top is within that at every pin,
corner and mode. ``kspace_engine`` is too, except the setup slack of two
partition scan outputs that run to the top's ``scan_out`` ports
(``u_group2/scan_out[11]`` up to 1.84 ps above flat timing, and
``u_group0/scan_out[11]`` up to 1.56 ps at FF), so take those two ports'
setup figures from flat timing. ``flow/coil_group/views.sha256`` holds the digests of
both sets of both revisions, and the top's synthesis, change stage, hand-off
and sign-off stop when a view differs (``make check-views``).

Reading the views back
~~~~~~~~~~~~~~~~~~~~~~

The hand-off SPEF is a second extraction. Sign-off extracts the final
layout again in each run and times its own SPEF, but the hand-off is built
by ``make`` without a sign-off run (CI builds it, and sign-off runs outside
CI), so it cannot take sign-off's file. The hand-off stage therefore
extracts the final DEF with the same rules, and ``make handoff-compare``
checks that the result equals, line for line below the header, the SPEF
that sign-off wrote in its run of the same layout.

``make LEVEL-handoff-read`` is a check of these views alone. It reads the
SDC of each mode and corner in OpenSTA with the hand-off netlist, that
corner's SPEF and Liberty, one corner a session, and prints the worst setup
and hold slack. It fails on any warning after the SDC starts, such as a
constraint that matches nothing, on a driver with loads that the SPEF leaves
unannotated, and on a session that gives no slack. ``handoff-read-bad``
shows it failing on a constraint that names a missing port and on a SPEF
short of its last 50 nets.

``make handoff-compare`` then holds both levels to the sign-off runs of the
same layouts (``HANDOFF_SIGNOFF``, by default ``build/signoff``). Each
worst setup and hold slack must agree with sign-off's within 1 ps, each
budget must count from the register that sign-off took, and each SPEF must
equal sign-off's extraction. It fails on a missing or unparsed figure.
``handoff-compare-bad`` installs the top's functional SDC resolved at SS as
its FF file, reads it back at FF and compares. On the base of run 17 the
budgets then counted from the registers that SS chose, and the comparison
failed on them and on both slacks:

::

    FAIL kspace_engine func FF: setup 182.38 ps read back, 180.32 ps at sign-off
    FAIL kspace_engine func FF: hold 3.65 ps read back, 4.84 ps at sign-off
    FAIL kspace_engine func FF: reference pins {'clk': {'u_ingress.u_skid.g_entry[1].stored[193]$_DFF_P_/CLK'}, ...}
        where sign-off took {'clk': 'u_egress.u_fifo.g_entry[2].stored[11]$_DFF_P_/CLK', ...}

Note that the slacks differ by only 1.2 and 2.1 ps, little more than the
tolerance. The reference registers are what tells the files apart.
``scripts/compare_handoff.py`` generates the tables
of this section into ``build/handoff_compare/tables.rst``. The table below
is its output for the base of run 24, the clean-checkout build of release
1.2, in which every pair agrees to within 0.01 ps and every budget counts
from sign-off's register.

.. list-table:: Worst slack in ps, read back and at sign-off
   :header-rows: 1

   * - Level
     - Mode
     - Corner
     - Setup, read back
     - Setup, sign-off
     - Hold, read back
     - Hold, sign-off
     - Reference pins
   * - coil_group
     - func
     - SS
     - 2.80
     - 2.80
     - 25.83
     - 25.83
     - same
   * - coil_group
     - func
     - TT
     - 63.61
     - 63.61
     - 13.90
     - 13.90
     - same
   * - coil_group
     - func
     - FF
     - 96.13
     - 96.13
     - 8.64
     - 8.64
     - same
   * - coil_group
     - shift
     - SS
     - 4696.75
     - 4696.75
     - 25.83
     - 25.83
     - same
   * - coil_group
     - shift
     - TT
     - 4779.75
     - 4779.75
     - 13.96
     - 13.96
     - same
   * - coil_group
     - shift
     - FF
     - 4822.18
     - 4822.18
     - 8.64
     - 8.64
     - same
   * - kspace_engine
     - func
     - SS
     - 6.01
     - 6.01
     - 30.27
     - 30.27
     - same
   * - kspace_engine
     - func
     - TT
     - 123.06
     - 123.06
     - 17.06
     - 17.06
     - same
   * - kspace_engine
     - func
     - FF
     - 178.29
     - 178.29
     - 9.39
     - 9.39
     - same
   * - kspace_engine
     - shift
     - SS
     - 4472.89
     - 4472.90
     - 30.27
     - 30.27
     - same
   * - kspace_engine
     - shift
     - TT
     - 4640.64
     - 4640.64
     - 17.37
     - 17.36
     - same
   * - kspace_engine
     - shift
     - FF
     - 4733.20
     - 4733.20
     - 9.39
     - 9.39
     - same
   * - kspace_engine_compact
     - func
     - SS
     - 16.63
     - 16.63
     - 23.10
     - 23.10
     - same
   * - kspace_engine_compact
     - func
     - TT
     - 89.27
     - 89.27
     - 9.99
     - 9.99
     - same
   * - kspace_engine_compact
     - func
     - FF
     - 126.19
     - 126.19
     - 2.97
     - 2.97
     - same
   * - kspace_engine_compact
     - shift
     - SS
     - 4486.77
     - 4486.77
     - 23.10
     - 23.10
     - same
   * - kspace_engine_compact
     - shift
     - TT
     - 4654.66
     - 4654.66
     - 9.99
     - 9.99
     - same
   * - kspace_engine_compact
     - shift
     - FF
     - 4744.97
     - 4744.97
     - 2.97
     - 2.97
     - same

.. list-table:: Mean clock insertion delay in ps
   :header-rows: 1

   * - Level
     - Clock
     - SS
     - TT
     - FF
   * - coil_group
     - ``clk``
     - 187.2
     - 137.6
     - 109.7
   * - kspace_engine
     - ``clk``
     - 375.7
     - 275.9
     - 220.5
   * - kspace_engine
     - ``ring_clk``
     - 132.9
     - 97.9
     - 78.0
   * - kspace_engine_compact
     - ``clk``
     - 366.9
     - 272.6
     - 219.4
   * - kspace_engine_compact
     - ``ring_clk``
     - 120.1
     - 87.7
     - 69.4

.. list-table:: Minimum delays and port hold slack of coil_group in ps, func
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Minimum delay
     - Hold slack, SS
     - Hold slack, TT
     - Hold slack, FF
   * - ``result_data``
     - output
     - ``clk``
     - 0
     - 123.3
     - 80.8
     - 57.5
   * - ``result_valid``
     - output
     - ``clk``
     - 0
     - 104.9
     - 70.6
     - 51.4
   * - ``rst_n``
     - input
     - ``clk``
     - 0
     - 60.5
     - 37.3
     - 20.6
   * - ``scan_en``
     - input
     - ``clk``
     - 0
     - untimed
     - untimed
     - untimed
   * - ``scan_in``
     - input
     - ``clk``
     - 0
     - 48.1
     - 28.1
     - 16.1
   * - ``scan_out``
     - output
     - ``clk``
     - 0
     - 84.7
     - 55.7
     - 39.9
   * - ``step_addr``
     - input
     - ``clk``
     - 0
     - 52.8
     - 30.6
     - 16.1
   * - ``step_bank``
     - input
     - ``clk``
     - 0
     - 61.0
     - 36.7
     - 20.3
   * - ``step_first``
     - input
     - ``clk``
     - 0
     - 62.1
     - 38.1
     - 21.1
   * - ``step_last``
     - input
     - ``clk``
     - 0
     - 62.3
     - 38.1
     - 20.6
   * - ``step_valid``
     - input
     - ``clk``
     - 0
     - 54.9
     - 33.1
     - 18.3
   * - ``weight_addr``
     - input
     - ``clk``
     - 0
     - 52.3
     - 30.2
     - 15.8
   * - ``weight_bank``
     - input
     - ``clk``
     - 0
     - 64.0
     - 39.3
     - 21.1
   * - ``weight_data``
     - input
     - ``clk``
     - 0
     - 53.0
     - 30.3
     - 15.8
   * - ``weight_write``
     - input
     - ``clk``
     - 0
     - 57.8
     - 31.8
     - 17.1
   * - ``window_data``
     - input
     - ``clk``
     - 0
     - 41.5
     - 20.6
     - 9.9
   * - ``window_load``
     - input
     - ``clk``
     - 0
     - 42.6
     - 27.8
     - 19.9

.. list-table:: Minimum delays and port hold slack of kspace_engine in ps, func
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Minimum delay
     - Hold slack, SS
     - Hold slack, TT
     - Hold slack, FF
   * - ``m_axis_tdata``
     - output
     - ``clk``
     - 0
     - 149.8
     - 104.1
     - 77.5
   * - ``m_axis_tlast``
     - output
     - ``clk``
     - 0
     - 207.2
     - 141.5
     - 104.1
   * - ``m_axis_tready``
     - input
     - ``clk``
     - 0
     - 66.8
     - 45.4
     - 33.0
   * - ``m_axis_tuser``
     - output
     - ``clk``
     - 0
     - 209.1
     - 137.8
     - 96.8
   * - ``m_axis_tvalid``
     - output
     - ``clk``
     - 0
     - 203.1
     - 138.0
     - 101.5
   * - ``ring_in_data``
     - input
     - ``ring_clk``
     - 0
     - 37.6
     - 21.5
     - 9.4
   * - ``ring_in_valid``
     - input
     - ``ring_clk``
     - 0
     - 53.6
     - 30.0
     - 16.4
   * - ``ring_out_data``
     - output
     - ``ring_clk``
     - 0
     - 94.8
     - 63.2
     - 43.8
   * - ``ring_out_valid``
     - output
     - ``ring_clk``
     - 0
     - 124.2
     - 83.5
     - 58.3
   * - ``s_axis_tdata``
     - input
     - ``clk``
     - 0
     - 46.9
     - 21.9
     - 9.5
   * - ``s_axis_tlast``
     - input
     - ``clk``
     - 0
     - 68.2
     - 46.6
     - 32.1
   * - ``s_axis_tready``
     - output
     - ``clk``
     - 0
     - 206.5
     - 139.5
     - 102.5
   * - ``s_axis_tuser``
     - input
     - ``clk``
     - 0
     - 79.5
     - 46.5
     - 29.1
   * - ``s_axis_tvalid``
     - input
     - ``clk``
     - 0
     - 71.8
     - 44.1
     - 30.3
   * - ``scan_en``
     - input
     - ``clk``
     - 0
     - untimed
     - untimed
     - untimed
   * - ``scan_in``
     - input
     - ``clk``, ``ring_clk``
     - 0
     - 63.9
     - 35.7
     - 20.1
   * - ``scan_out``
     - output
     - ``clk``, ``ring_clk``
     - 0
     - 117.8
     - 80.2
     - 58.3
   * - ``test_mode``
     - input
     - ``clk``
     - 0
     - untimed
     - untimed
     - untimed

.. list-table:: Minimum delays and port hold slack of kspace_engine_compact in ps, func
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Minimum delay
     - Hold slack, SS
     - Hold slack, TT
     - Hold slack, FF
   * - ``m_axis_tdata``
     - output
     - ``clk``
     - 0
     - 96.2
     - 63.1
     - 44.0
   * - ``m_axis_tlast``
     - output
     - ``clk``
     - 0
     - 101.7
     - 67.0
     - 47.0
   * - ``m_axis_tready``
     - input
     - ``clk``
     - 0
     - 63.8
     - 40.1
     - 26.3
   * - ``m_axis_tuser``
     - output
     - ``clk``
     - 0
     - 113.3
     - 75.4
     - 53.8
   * - ``m_axis_tvalid``
     - output
     - ``clk``
     - 0
     - 174.3
     - 114.2
     - 81.5
   * - ``ring_in_data``
     - input
     - ``ring_clk``
     - 0
     - 23.6
     - 10.0
     - 3.0
   * - ``ring_in_valid``
     - input
     - ``ring_clk``
     - 0
     - 27.9
     - 15.7
     - 4.9
   * - ``ring_out_data``
     - output
     - ``ring_clk``
     - 0
     - 97.0
     - 63.3
     - 45.4
   * - ``ring_out_valid``
     - output
     - ``ring_clk``
     - 0
     - 102.1
     - 67.6
     - 47.9
   * - ``s_axis_tdata``
     - input
     - ``clk``
     - 0
     - 50.3
     - 25.8
     - 10.7
   * - ``s_axis_tlast``
     - input
     - ``clk``
     - 0
     - 51.8
     - 27.6
     - 14.7
   * - ``s_axis_tready``
     - output
     - ``clk``
     - 0
     - 137.6
     - 91.4
     - 65.7
   * - ``s_axis_tuser``
     - input
     - ``clk``
     - 0
     - 58.1
     - 30.8
     - 15.8
   * - ``s_axis_tvalid``
     - input
     - ``clk``
     - 0
     - 90.9
     - 55.1
     - 34.4
   * - ``scan_en``
     - input
     - ``clk``
     - 0
     - untimed
     - untimed
     - untimed
   * - ``scan_in``
     - input
     - ``clk``, ``ring_clk``
     - 0
     - 35.5
     - 13.8
     - 3.4
   * - ``scan_out``
     - output
     - ``clk``, ``ring_clk``
     - 0
     - 88.2
     - 56.9
     - 39.4
   * - ``test_mode``
     - input
     - ``clk``
     - 0
     - untimed
     - untimed
     - untimed

Insertion delay and hold budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mean clock insertion delay is the sign-off command's mean arrival at
each level's own registers, from the clock pin, on the layouts of run 24.
The top's figure leaves out the partitions' registers, which the top's
tree clocks as sinks whose insertion delay comes from the partition's
timing view.

.. list-table:: Mean clock insertion delay in ps
   :header-rows: 1

   * - Level
     - Clock
     - SS
     - TT
     - FF
   * - coil_group
     - ``clk``
     - 187.2
     - 137.6
     - 109.7
   * - kspace_engine
     - ``clk``
     - 375.7
     - 275.9
     - 220.5
   * - kspace_engine
     - ``ring_clk``
     - 132.9
     - 97.9
     - 78.0
   * - kspace_engine_compact
     - ``clk``
     - 366.9
     - 272.6
     - 219.4
   * - kspace_engine_compact
     - ``ring_clk``
     - 120.1
     - 87.7
     - 69.4

Every minimum input and output delay of the engine is 0 ps, counted from the
register nearest the mean arrival of its clock, that is from the clock edge
at the engine's pin plus the insertion delay above at that corner. An input
must therefore hold its value until that long after the edge at the pin
(221 ps for ``clk`` at FF, 376 ps at SS). At an output, the neighbour's
hold time, plus any lateness of its clock behind that point, must not
exceed 0 ps. The hold slack below is the margin
that the engine leaves beyond these budgets in ``func``, from the read-back
of run 24; a port under case analysis in ``func`` (``scan_en``,
``test_mode``) is untimed there and keeps the same budget in ``shift``. The
partition's budgets, which the top keeps, are in the generated file.

.. list-table:: Minimum delays and port hold slack of kspace_engine in ps, func
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Minimum delay
     - Hold slack, SS
     - Hold slack, TT
     - Hold slack, FF
   * - ``m_axis_tdata``
     - output
     - ``clk``
     - 0
     - 149.8
     - 104.1
     - 77.5
   * - ``m_axis_tlast``
     - output
     - ``clk``
     - 0
     - 207.2
     - 141.5
     - 104.1
   * - ``m_axis_tready``
     - input
     - ``clk``
     - 0
     - 66.8
     - 45.4
     - 33.0
   * - ``m_axis_tuser``
     - output
     - ``clk``
     - 0
     - 209.1
     - 137.8
     - 96.8
   * - ``m_axis_tvalid``
     - output
     - ``clk``
     - 0
     - 203.1
     - 138.0
     - 101.5
   * - ``ring_in_data``
     - input
     - ``ring_clk``
     - 0
     - 37.6
     - 21.5
     - 9.4
   * - ``ring_in_valid``
     - input
     - ``ring_clk``
     - 0
     - 53.6
     - 30.0
     - 16.4
   * - ``ring_out_data``
     - output
     - ``ring_clk``
     - 0
     - 94.8
     - 63.2
     - 43.8
   * - ``ring_out_valid``
     - output
     - ``ring_clk``
     - 0
     - 124.2
     - 83.5
     - 58.3
   * - ``s_axis_tdata``
     - input
     - ``clk``
     - 0
     - 46.9
     - 21.9
     - 9.5
   * - ``s_axis_tlast``
     - input
     - ``clk``
     - 0
     - 68.2
     - 46.6
     - 32.1
   * - ``s_axis_tready``
     - output
     - ``clk``
     - 0
     - 206.5
     - 139.5
     - 102.5
   * - ``s_axis_tuser``
     - input
     - ``clk``
     - 0
     - 79.5
     - 46.5
     - 29.1
   * - ``s_axis_tvalid``
     - input
     - ``clk``
     - 0
     - 71.8
     - 44.1
     - 30.3
   * - ``scan_en``
     - input
     - ``clk``
     - 0
     - untimed
     - untimed
     - untimed
   * - ``scan_in``
     - input
     - ``clk``, ``ring_clk``
     - 0
     - 63.9
     - 35.7
     - 20.1
   * - ``scan_out``
     - output
     - ``clk``, ``ring_clk``
     - 0
     - 117.8
     - 80.2
     - 58.3
   * - ``test_mode``
     - input
     - ``clk``
     - 0
     - untimed
     - untimed
     - untimed

The compact top's figures come from its sign-off (insertion delay) and the
read-back of its hand-off (hold slack) on the layout of run 22, which run 24
built again bit for bit. Its ``clk`` tree is about 9 ps shorter at SS than
``kspace_engine``'s, and its inputs must hold that long after the edge at
the pin (219 ps at FF, 367 ps at SS).

.. list-table:: Minimum delays and port hold slack of kspace_engine_compact in ps, func
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Minimum delay
     - Hold slack, SS
     - Hold slack, TT
     - Hold slack, FF
   * - ``m_axis_tdata``
     - output
     - ``clk``
     - 0
     - 96.2
     - 63.1
     - 44.0
   * - ``m_axis_tlast``
     - output
     - ``clk``
     - 0
     - 101.7
     - 67.0
     - 47.0
   * - ``m_axis_tready``
     - input
     - ``clk``
     - 0
     - 63.8
     - 40.1
     - 26.3
   * - ``m_axis_tuser``
     - output
     - ``clk``
     - 0
     - 113.3
     - 75.4
     - 53.8
   * - ``m_axis_tvalid``
     - output
     - ``clk``
     - 0
     - 174.3
     - 114.2
     - 81.5
   * - ``ring_in_data``
     - input
     - ``ring_clk``
     - 0
     - 23.6
     - 10.0
     - 3.0
   * - ``ring_in_valid``
     - input
     - ``ring_clk``
     - 0
     - 27.9
     - 15.7
     - 4.9
   * - ``ring_out_data``
     - output
     - ``ring_clk``
     - 0
     - 97.0
     - 63.3
     - 45.4
   * - ``ring_out_valid``
     - output
     - ``ring_clk``
     - 0
     - 102.1
     - 67.6
     - 47.9
   * - ``s_axis_tdata``
     - input
     - ``clk``
     - 0
     - 50.3
     - 25.8
     - 10.7
   * - ``s_axis_tlast``
     - input
     - ``clk``
     - 0
     - 51.8
     - 27.6
     - 14.7
   * - ``s_axis_tready``
     - output
     - ``clk``
     - 0
     - 137.6
     - 91.4
     - 65.7
   * - ``s_axis_tuser``
     - input
     - ``clk``
     - 0
     - 58.1
     - 30.8
     - 15.8
   * - ``s_axis_tvalid``
     - input
     - ``clk``
     - 0
     - 90.9
     - 55.1
     - 34.4
   * - ``scan_en``
     - input
     - ``clk``
     - 0
     - untimed
     - untimed
     - untimed
   * - ``scan_in``
     - input
     - ``clk``, ``ring_clk``
     - 0
     - 35.5
     - 13.8
     - 3.4
   * - ``scan_out``
     - output
     - ``clk``, ``ring_clk``
     - 0
     - 88.2
     - 56.9
     - 39.4
   * - ``test_mode``
     - input
     - ``clk``
     - 0
     - untimed
     - untimed
     - untimed

Where the cells go
------------------

``make cell-classes`` sorts every instance of each level's final layout into
exactly one class, by its name and its cell, and writes the table to
``build/<level>/cell_classes/classes.txt``. It fails on an instance that no
class takes, on a missing file, and when the classes do not add up to the
instance count of the DEF. ``make cell-classes-bad`` shows the first case on
a copy of the layout with one stray buffer.

The table below compares the final layouts of run 10 with those of run 14,
the build of commit ``3a9c2cd`` that the README's figures come from. The top's
columns count its own cells and leave out the partitions' cells, which the
partition's columns give once.

.. list-table::
   :header-rows: 1

   * - Class
     - Partition, run 10
     - Partition, run 14
     - Top, run 10
     - Top, run 14
   * - logic from synthesis
     - 18,017
     - 17,988
     - 7,218
     - 7,082
   * - logic remapped by the timing repair
     - 309
     - 300
     - 2,285
     - 2,361
   * - tie cells of constant inputs
     - 756
     - 756
     - 0
     - 0
   * - functional flops, scan flops included
     - 4,849
     - 4,849
     - 4,416
     - 4,416
   * - spare flops
     - 100
     - 100
     - 224
     - 224
   * - spare gates
     - 800
     - 800
     - 896
     - 896
   * - spare cluster ties
     - 20
     - 20
     - 56
     - 56
   * - clock gates
     - 119
     - 119
     - 34
     - 34
   * - clock tree buffers
     - 222
     - 397
     - 431
     - 494
   * - hold buffers
     - 2,218
     - 1,325
     - 5,551
     - 3,380
   * - repeaters
     - 1,169
     - 1,285
     - 11,588
     - 10,989
   * - port buffers
     - 421
     - 421
     - 699
     - 699
   * - taps
     - 432
     - 432
     - 532
     - 532
   * - end caps
     - 596
     - 596
     - 5,524
     - 5,524
   * - cells without fill, taps and end caps
     - 29,000
     - 28,360
     - 33,398
     - 30,631
   * - standard cell area without fill, um2
     - 4,699.7
     - 4,642.4
     - 4,796.2
     - 4,502.4

Scan swaps every flop for its scan twin, so the functional flops keep the
counts of synthesis, and no flop is added for scan alone. The partition's
clock gates grow from 40 to 119 because the clock stage splits every gate
that clocks more than 64 registers. In run 10, 3,661 hold buffers of the top
and 1,280 of the partition sat on scan links between flops of different
clock leaves, where the skew between the leaves meets no logic. The clock
stage now orders each chain by leaf once the tree stands, which took the
leaf crossings on the chains from about 3,200 to 560 in the top and from
2,540 to 670 in the partition, and saved 2,171 and 893 hold buffers. The
spare flops that now hang on free-running leaves add clock tree buffers. In
the top, repeaters remain a third of the cells. They sit on the long nets of
the spine: the write data of the coil memories (3,510 in run 10), the window
broadcast into the partitions (2,260) and the coil memories' read data (959)
take most of them, and each is timing-bound. Most of the top's end caps
(5,232) close its 2,616 rows of 8.75 um in the channels between the coil
memories. A placement that kept fewer of its own repairs saved only 64
repeaters and lost setup, so no change was made there.

On the layouts of run 23, ``kspace_engine`` holds 4 x 28,360 + 31,904 =
145,344 standard cells without fill, taps and end caps (155,512 with them),
and ``kspace_engine_compact`` 4 x 28,360 + 30,875 = 144,315 (155,195),
against the "about 300,000" of the requirements. The top of run 23 has 4,375
hold buffers and 11,871 repeaters, 995 and 882 more than run 14's. It is
laid out with a routed hold margin of 4.2 ps in place of 3.1 ps and on the
partition's sign-off views in place of its layout views, and 365 of the hold
buffers come from the repair after its skew stage moved one clock leaf. The specification's section Sizing gives the planned size,
corrected for six lanes, the top of the accepted range.
