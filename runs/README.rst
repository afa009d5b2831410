Runs
====

Each row is a run that decided something; its record has the same number.
Slack is at SS for setup and FF for hold, from the flow's own timing unless
the stage is sign-off. Overflow is global-route overflow after repair, DRC
the router's violations after detailed routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - 01
     - coil_group, five lanes
     - detailed placement
     - +3.5
     - 0
     - +15.3 (SS)
     - not run
     - not run
     - core 113.3 x 75.6 um, 64.1%
   * - 02
     - kspace_engine
     - detailed placement
     - -0.2
     - -0.2
     - +16.9 (SS)
     - not run
     - not run
     - die 441.9 x 203.9 um
   * - 03
     - coil_group
     - detailed route
     - +11.3
     - 0
     - +7.2
     - 0
     - 0
     - 65.2%
   * - 04
     - coil_group
     - sign-off run 2 (FAIL: gatesim, record)
     - +5.2
     - 0
     - +7.3
     - 0
     - 0
     - 66.2%, die 121.8 x 82.6 um
   * - 05
     - kspace_engine
     - detailed route
     - +29.4
     - 0
     - +9.8
     - 2 edges
     - 0
     - die 438.6 x 216.0 um
   * - 06
     - coil_group, measured budgets
     - sign-off slack check
     - +9.9
     - 0
     - +10.1
     - 0
     - 0
     - 66.8%
   * - 07
     - coil_group
     - sign-off run 3, PASS
     - +9.9
     - 0
     - +10.1
     - 0
     - 0
     - 66.8%, 10,092 um2
   * - 08
     - kspace_engine
     - sign-off run 1 (FAIL: structure, ir, levels, record); final layout by partial runs
     - +27.8; +43.4
     - 0
     - +9.1; +9.5
     - 1 edge
     - 0
     - die 438.6 x 216.0 um

   * - 09
     - both levels, spare flops on register and memory leaves
     - detailed route; sign-off clock check
     - +18.2; +32.9
     - 0
     - +8.0; +10.2
     - 0; 1 edge
     - 0; 0
     - 66.8%; die 438.6 x 216.0 um

   * - 10
     - both levels in one build
     - sign-off, PASS at both levels
     - +14.1; +27.6
     - 0
     - +9.2; +8.2
     - 0; 1 edge
     - 0; 0
     - 66.9%; die 438.6 x 216.0 um

   * - 11
     - both levels, flow timing against sign-off's
     - sign-off timing group, PASS at both levels
     - +2.8; +38.0
     - 0
     - +8.6; +4.8
     - 0; 1 edge
     - 0; 0
     - 66.3%; die 439.3 x 216.0 um

   * - 12
     - both levels, free-running spare leaves, chains by leaf
     - sign-off, trials a and b failed the top (slew, hold, port skew)
     - +20.9; not run to the end
     - 0
     - +7.2; -16.1
     - 0; not read
     - 0; 0
     - 66.2%; die 439.3 x 216.0 um

   * - 13
     - respin of both levels
     - sign-off, PASS at both levels, XOR clean below M1
     - +2.8; +25.5
     - 0
     - +8.6; +5.0
     - not run (metal-only change)
     - 0; 0
     - 66.3%; die 439.3 x 216.0 um

   * - 14
     - both revisions in one build, ``make -j2 signoff``
     - sign-off, PASS at all four levels
     - +2.8; +38.0
     - 0
     - +8.6; +4.8
     - 0; not read
     - 0; 0
     - 66.3%; die 439.3 x 216.0 um

   * - 15
     - respin of both levels, cut again
     - sign-off, PASS at the partition; the top 29 passed with ``levels``
       failed on a copied partition report, then ``levels`` PASS alone
     - +2.8; +25.5
     - 0
     - +8.6; +5.0
     - not run (metal-only change)
     - 0; 0
     - 66.3%; die 439.3 x 216.0 um

   * - 16
     - kspace_engine, channels of run 14's layout and two trials with
       10 um pair channels
     - channel check PASS; trials a and b failed sign-off's IR drop (1.35%,
       1.15% against 1.0%)
     - +38.0; +15.4, +29.8
     - 0
     - +4.8; +10.3, +6.1
     - 1 edge; 4, 13 edges
     - 0; 0, 0
     - die 439.3 x 216.0 um; 428.1 x 216.0 um

   * - 17
     - both revisions from a clean checkout, release 1.0.1
     - sign-off, PASS at all four levels with ``lock`` judged, and with
       ``--release``; base equal to run 14's by SHA-256
     - +2.8; +38.0; +25.5 (top respin)
     - 0
     - +8.6; +4.8; +5.0 (top respin)
     - not read
     - 0; 0
     - 66.3%; die 439.3 x 216.0 um
   * - 18
     - kspace_engine on the partition's sign-off views, both revisions
     - sign-off slack check (``--only slack``); no layout rebuilt
     - +28.5; +25.5 (respin)
     - 0
     - +4.8; +5.0 (respin)
     - not read
     - not read
     - unchanged
   * - 19
     - kspace_engine_compact, trials a to h of the compact spine, the base
       and its respin
     - trials to global route; base routed and signed off (29 groups PASS,
       ``record`` open), respin's own checks
     - trials -165.4 to -26.0 at global route; base +14.5, respin +21.5
       (flow)
     - trials -69,475 to -246; 0
     - base +6.1 (+3.2 on the sign-off views); respin +5.6 (flow)
     - trials 3 to 4,897 edges; base 74 edges
     - 0
     - die 476.3 x 175.0 um (83,330 um2); trials 81,374 to 84,510 um2
   * - 20
     - all six levels from a clean checkout, release 1.1
     - sign-off, PASS at all six levels with ``lock`` judged and the record;
       bases equal to their digests; CI passed on the same commit
     - +2.8; +28.5; +14.5 (compact); respins +2.8, +25.5, +14.5
     - 0
     - +8.6; +4.8; +3.2 (compact); respins +8.6, +5.0, +2.7
     - not read
     - 0
     - die 476.3 x 175.0 um (compact), 439.3 x 216.0 um
   * - 21
     - all six levels on run 20's build: the release bars, and the tops'
       views for the chip
     - ``signoff run --release``, PASS at all six levels with ``lock`` and
       ``record`` judged; each top's sign-off views within 0.4 ps of its
       netlist at every port
     - as run 20
     - 0
     - as run 20
     - not read
     - 0
     - unchanged
   * - 22
     - both tops laid out anew with the top's RTL mends, and their respins
     - sign-off's slack, electrical and frozen checks; first layouts: compact
       top 36 slew pins over and +0.7 ps of hold; final layouts pass
     - +6.2; +16.6 (compact); respins +6.2, +16.6
     - 0
     - +9.1; +3.0 (compact); respins +1.5, +3.0
     - 3 edges; 44 edges (compact)
     - 0
     - unchanged
   * - 23
     - all six levels from a clean checkout, with the new tops
     - sign-off: PASS at the partition, its respin and the compact top;
       ``kspace_engine`` FAIL on port skew at TT and FF (40.8, 44.4 ps);
       skew stage added and timed
     - +2.8; +6.2; +16.6 (compact); ``kspace_engine`` after the stage +6.0
     - 0
     - +8.6; +9.1; +3.0 (compact); ``kspace_engine`` after the stage +9.4
     - not read
     - 0
     - unchanged
   * - 24
     - all six levels from a clean checkout, release 1.2
     - sign-off, PASS at all six levels with ``lock`` judged and the record;
       bases and respins equal to their digests; own checks pass but
       ``kspace_engine``'s view check (1.84 ps against 1.5 ps); CI passed on
       the same commit
     - +2.8; +6.0; +16.6 (compact); respins +2.8, +6.0, +16.6
     - 0
     - +8.6; +9.4; +3.0 (compact); respins +8.6, +5.5, +3.0
     - not read
     - 0
     - die 476.3 x 175.0 um (compact), 439.3 x 216.0 um

``signoff.csv`` holds the figures that the record check compares, written by
the sign-off command's ``--record`` option.
