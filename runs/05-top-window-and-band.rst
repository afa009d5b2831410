Top level: the window broadcast and the centre band
===================================================

Two problems set the top's floorplan and repair after the first placement.

The window broadcast, from the reflection unit's second stage in the centre
band to the partitions' window registers, read -64 ps after global routing.
The common global-route stage's ``repair_design`` then buffered 4,500 nets
over the partitions and made it -480 ps, and timing repair brought it back
only to -122 ps. The report gave 79 ps of launch, 115 ps of logic, 332 ps of
buffers and 49 ps of wire over 249 um.

.. list-table::
   :header-rows: 1

   * - Trial, window path after global-route repair
     - WNS (ps)
     - Hold buffers
   * - common global-route stage
     - -121.8
     - 2,447
   * - no ``repair_design`` (no slew, capacitance or fanout limit broken)
     - -34.3
     - 2,330
   * - and the partitions clocked three BUFx6f (about 50 ps) later
     - +0.4
     - 2,447
   * - and hold repaired only to -0.1 ps on global routes
     - -2.6 to +25
     - 516

The top now has its own global-route stage, runs ``repair_design`` only when
a limit is broken, and leaves the hold margin to the routed repair. The later
partition clock is what gives the broadcast its time, and the paths out of
the partitions keep more than 50 ps with it.

The centre band between the two rows of coil memories overflowed at global
routing beside the channel between coil memories 2 and 3 and over coil 3's
pin edge.

.. list-table::
   :header-rows: 1

   * - Trial
     - Overflow, first pass / after repair
   * - band 25 um, density 0.60
     - 890 / 670
   * - band 25 um, density 0.45 or 0.52
     - 705 / 622, 364 / 358
   * - band 35 um
     - 167 / 112
   * - band 35 um, soft blockages at the channel mouths
     - 170 / 133
   * - band 37 um (die 216 um high, as planned), 25% held on all layers
     - 206 / 196
   * - band 37 um, 25% held on M2 to M4 and 10% on M5 to M7
     - 1 / 37
   * - band 37 um, 20% on M2 to M4, 10% on M5 to M7, full reroute after repair
     - 5 / 2

Both band-37 trials with split shares routed clean in detail. The band is
37 um, so the die is 216 um high, the plan's height. In the same runs the
top's chain 6 ended on the first stage of a synchronizer in the ring node,
which the crossings check failed; the stitching script now pairs
synchronizer stages whose names carry escaped bus indexes.

Routed top (the flow's own extracted timing, then sign-off's slack check):

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS SS (ps)
     - TNS SS (ps)
     - Hold SS (ps)
     - Hold FF (ps)
   * - clock
     - +12.6
     - 0
     - +20.9
     - +7.8
   * - global route
     - +23.2
     - 0
     - +12.3
     - +0.1
   * - detailed route and fill
     - +29.4
     - 0
     - +25.9
     - +9.8
   * - sign-off slack, electrical and clocks
     - +27.8
     - 0
     -
     - +9.1

Router violations were 0 after routing and after fill.
