Partition trial placement and the choice of LANES
=================================================

The first synthesis of ``coil_group`` at five lanes gave 19,928 cells (19,923
standard cells and 5 SRAMs, 4,095 flops, 34 clock gates, 3,181 um2 of cells,
no SLVT). Trial copies of the package gave 16,146 cells at four lanes and
23,648 at six, about 3,750 cells a lane. Six lanes come nearest the planned
67,000 cells and still miss it by almost a factor of three, so LANES was set
to 6 and the planned size was corrected in the specification.

The trial was placed at five lanes on a core of 113.29 x 75.60 um, sized as
(synthesized cell area x 1.225 + 1,756 um2 of SRAM) / 0.66 at 1.5:1, with the
five weight memories in one row against the west edge facing east and all 391
ports on M4 in the upper half of the east edge.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Utilization
   * - timed placement without setup repair
     - -88
     -
     -
     -
   * - detailed placement, setup repair in the timed stage
     - +3.5
     - 0
     - +15.3
     - 64.1%

The paths that missed before repair were Booth digit registers driving about
32 row inputs each, and the lowest slack after repair was the accumulator's
restart select, which drives 80 multiplexer inputs. Timing is ideal clock at
SS with 21 ps uncertainty and 5% derates (10% on the SRAMs), so the figures
are estimates. The early sign-off run ended SIGNOFF PARTIAL with every judged
check passing. Clock tree and routing were not run in this trial.
