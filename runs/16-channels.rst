Top level channels
==================

``make channels`` ran on the top's final database of the release build, run
14 from commit ``3a9c2cd`` (``final.odb`` SHA-256 ``f3b19c0c...``,
``final.def`` ``835c1531...``). It finds every gap between the partitions,
the spine, the coil memories and the die edges, and passed with 22 checks.
The report is in ``build/kspace_engine/channels/channels.txt``:

::

    #   kind                 class      width  length  rows  cells  logic filled  nets  pins
    2   between partitions   plain      9.504 122.148     0      0      0      -    25     0
    4   partition to spine   plain      5.000  82.620     0      0      0      -   437   423
    6   spine edge strip     placement  5.400 184.960    44   1555   1418  26.6%  1787     0
    7   centre band          placement 37.224 184.960   186  18191  17385  42.2% 19146     0
    9   coil memory pair     pin       12.800  84.000   311    962    340   7.2%   870   534
    12  coil memory pair     pin       12.800  84.000   311   1739   1117  19.6%  1947   534
    13  coil memory pair     pin       12.800  84.000   311   4114   3492  65.6%  4327   534
    17  partition to spine   plain      5.034  82.620     0      0      0      -   435   423
    PASS plain-channels         6 plain channels, widest 9.504 um, limit 10.0

The six plain channels carry wires only and keep to the specification's
10 um. The eight channels between facing coil memories are 12.8 um wide and
hold 2,488 rows of 8.748 um with 4,976 end caps. The other 128 rows of that
length, with 256 end caps, lie in the 2 um halos at the channels' ends, which
the report counts with the centre band and the edge strips (2,616 rows and
5,232 end caps in all). The four strips of 20.6 um above and below the
partition columns lie at the die edge and hold nothing.

Pins and routing of the pair channels
-------------------------------------

A ``fakeram_256x128`` has 267 signal pins (128 read data, 128 write data,
8 address, chip enable, write enable and clock), all on M4 along one 84 um
edge at a pitch of 0.288 um, and blocks M1 to M4 over its whole area. Every
memory net therefore enters its channel on M4 and rises there. The comment
on the channel width in the top's flow settings reasons that the 2 x 267
nets leave the channel along it on M3, M5 and M7, 820 tracks of which they
would take 65%. The
router did otherwise:

.. list-table::
   :header-rows: 1

   * - Memory nets of the 8 pair channels (4,272)
     - Nets
   * - end on cells placed in the channel, mostly buffers
     - 2,136
   * - leave the channel
     - 2,136
   * - of these, sideways over a memory on M6 (M5)
     - 1,766 (12)
   * - of these, through the channel's ends on M3, M5, M7
     - 143, 218, 22

No more than 384 of the 4,272 nets (9%) run along a channel to its end. The
channels' long layers are taken by the spine's own traffic past the memory
rows, which M3 can cross only here and beside the spine, and by the cells in
the rows. At the busiest cut, in the pair channel of coils 10 and 11, the
router used 212 of 356 M3 tracks, 203 of the 252 M5 tracks that the supply
straps leave, and 118 of 173 on M7.

The 12.8 um are not derived from the pins. The specification's floorplan
divides the spine's width, about 185 um from its planned area, among the four
pair channels after the eight memories of a row, (185 - 8 x 16.72) / 4.

Trials at 10 um
---------------

To see whether 10 um would have served, the top was laid out again from the
released netlist and partition views with ``memory_pair_channel`` set to
10.0 in a copy of the flow's settings, and nothing else changed (trial a).
The same build with 12.8 um gave a ``final.def`` identical to the
release's, so the trial differs from the release in the channel width
alone. Sign-off ran on trial a with the slack, electrical, placement,
macros, grid, routing, clocks, LVS, power and IR groups. Its DRC was stopped
after 24 of 190 windows, because at two jobs it would have taken about three
hours. Neither trial's settings were committed.

Trial a failed the static IR drop on ``VSS``, against the top's share of
1.0%:

::

    FAIL  ir           1 of 2 items passed, 1364 s
            fail drop/VSS: 1.3474 % (at most 1), 9.43 mV at clkbuf_8_1__f_clk (189.918, 137.16)

The worst node is a clock leaf buffer at the west end of a row in the pair
channel of coils 10 and 11. At 10 um the channel's rows are 5.94 um long,
and the grid's M5 straps, at a pitch of 5.4 um, left the nearest ``VSS``
strap (189.24 to 189.36 um) just west of the row, whose rails begin at
189.378 um, and the next one 5.4 um further east. The release's worst ``VSS`` node is also a
memory's clock buffer in a pair channel, at 4.95 mV. Trial b therefore kept
the 10 um channels and set the M5 straps to a pitch of 5.43 um, an eighth of
a memory pair with its channel (43.44 um), with an offset of 5.19 um, so that
every channel row has a ``VSS`` and ``VDD`` strap at its west end.

.. list-table::
   :header-rows: 1

   * - Figure (flow's own unless marked)
     - 12.8 um, run 14
     - 10.0 um, trial a
     - 10.0 um, trial b
   * - die
     - 439.290 x 216.000 um, 94,887 um2
     - 428.058 x 216.000 um, 92,461 um2
     - same as trial a
   * - global route overflow after repair
     - 1 gcell edge
     - 4 gcell edges
     - 13 gcell edges
   * - router violations after detailed routing
     - 0
     - 0
     - 0
   * - setup at SS, hold at FF, final stage
     - +32.1 ps, +4.8 ps
     - +12.5 ps, +10.8 ps
     - +29.5 ps, +5.9 ps
   * - sign-off setup at SS, hold at FF
     - +38.0 ps, +4.8 ps
     - +15.4 ps, +10.3 ps
     - +29.8 ps, +6.1 ps
   * - sign-off static IR drop, ``VDD`` and ``VSS``
     - 0.67%, 0.71%
     - 0.87%, 1.35% (FAIL)
     - 1.10%, 1.15% (FAIL)
   * - sign-off electrical, placement, macros, grid, routing, clocks, LVS
     - PASS
     - PASS
     - not run
   * - standard cells without fill
     - 36,687
     - 36,074
     - 36,104
   * - spine utilization, final layout (the flow's setting 68% +- 2)
     - 67.5%
     - 71.8%, over the setting
     - 71.8%, over the setting
   * - pair channel rows filled by cells
     - 6.9% to 65.6%
     - 9.1% to 68.0%
     - 9.6% to 72.8%
   * - most tracks used at one cut of a pair channel, of those free,
       M3 / M5 / M7
     - 212 of 356 / 203 of 252 / 118 of 173
     - 145 of 278 / 159 of 195 / 85 of 136
     - 146 of 278 / 157 of 193 / 89 of 136

With 10 um the router sent more memory nets over the memories on M6 (1,871
in trial a) and fewer along the channels, and part of the cells of the pair
channels moved to the centre band. Both trials met timing at sign-off, and
trial a passed every other group that was run, but neither met the top's
IR share. Trial b moved the worst nodes to the memories' own clock buffers
near the east ends of the channel rows:

::

    FAIL  ir           0 of 2 items passed, 666 s
            fail drop/VDD: 1.1039 % (at most 1), 7.73 mV at g_coil[9].u_coil_memory.u_ram_clock_buffer (151.254, 200.61)
            fail drop/VSS: 1.1461 % (at most 1), 8.02 mV at g_coil[1].u_coil_memory.u_ram_clock_buffer (151.254, 12.96)

In the release, on rows of 8.75 um, the ``VSS`` drop at ``g_coil[1]``'s
buffer is 4.95 mV, the largest of the top. Why the
drop stays high with a ``VSS`` strap 0.5 um from the buffer was not found.

So 10 um would have served the memories' pins, the routing and the timing,
and did not serve the supply grid as it stands: the short rows of a 10 um
channel, which reach the grid only through the M5 straps inside the channel,
carry the memories' clock buffers and clock leaf buffers, and their drop
exceeds the top's 1.0%. The finding for the next base layout is that the
pair channels can be 10 um, saving 11.2 um of die width (2.6% of the top's
area) and bringing every channel of the top within the specification's
plain channel limit, once the grid feeds the channel rows better or the
clock buffers move to the centre band. Neither was tried here, and the
released layout is not changed.

How the limit was read
----------------------

The requirements allow plain channels of at most 10 um. The limit was read
as one on channels that carry only wires between blocks, the channels
between partitions and between a partition and the spine. The pair channels
were read as pin channels of facing memory pairs inside the spine, as the
specification's floorplan describes them, and they also hold rows of the
spine's cells, so the check reports them and does not hold them to the limit.
Under a stricter reading, in which every gap between macros is a plain
channel, the released top would miss the limit by 2.8 um in eight places.

What was not run
----------------

Neither trial ran DRC to the end, equivalence, the function checks or the
hand-off views, and trial b ran only the slack, power and IR groups. The
check's bad input (``make channels-bad``, ``u_group1`` moved 2 um north)
failed as it must:

::

    FAIL channel 2              between partitions 11.504 um, plain channel, limit 10.0 um (u_group0 | u_group1)
    FAIL plain-channels         6 plain channels, widest 11.504 um, limit 10.0
