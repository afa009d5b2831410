Compact top: floorplan trials and base layout
=============================================

The compact top (``kspace_engine_compact``) lays out the released top's
netlist, constraints and partition views on a die of at most 85,000 um2. The
specification's floorplan section (Compact top level) gives the three
arrangements and their estimates. Each trial below ran the flow of the
compact level from synthesis to global route at eight threads, from the same
synthesized netlist and the partition's layout views of release 1.0.1, with
the settings named in the table and nothing else changed. The figures are
the global route stage's own, after its repair: setup at SS and hold at FF,
with scan, clock gates, 5% on-chip variation and the clock uncertainty of the
constraints. The placed setup is the placement report's, before the clock
tree; trials b and c left no placement report.

.. list-table::
   :header-rows: 1

   * - Trial
     - Arrangement and settings
     - Die
     - Placed setup at SS
     - Overflow (gcell edges)
     - Setup WNS / TNS at SS
     - Hold at FF
   * - a
     - vertical band 37 um, pair channels 12.8 um, partitions clocked 3
       buffers late
     - 476.280 x 174.960 um, 83,330 um2
     - +23.0 ps
     - 36
     - -63.9 / -21,364 ps
     - +2.9 ps
   * - b
     - as a, ``clk`` fixed at the band's south end, 5 buffers, each coil
       memory's clock buffer beside the leaf nearest its read data
     - same
     - not kept
     - 55
     - -61.5 / -12,182 ps
     - -2.2 ps
   * - c
     - vertical band 20 um and a 12.1 um row band between the memory rows,
       5 buffers, memory clocks as b
     - 469.260 x 180.090 um, 84,510 um2
     - not kept
     - 82
     - -53.8 / -12,918 ps
     - -0.3 ps
   * - d
     - as a, ``clk`` fixed at the band's south end, 7 buffers
     - 476.280 x 174.960 um, 83,330 um2
     - +26.5 ps
     - 74
     - -31.5 / -246 ps
     - -0.6 ps
   * - e
     - as c, 7 buffers, memory clocks as released
     - 469.260 x 180.090 um, 84,510 um2
     - +29.9 ps
     - 76
     - -66.3 / -18,740 ps
     - -5.1 ps
   * - f
     - as d, 9 buffers
     - 476.280 x 174.960 um, 83,330 um2
     - +26.5 ps
     - 5
     - -122.3 / -41,956 ps
     - +1.4 ps
   * - g
     - as d, pair channels 10 um
     - 465.102 x 174.960 um, 81,374 um2
     - -25.4 ps
     - 3
     - -26.0 / -345 ps
     - +2.4 ps
   * - h
     - horizontal band 11.2 um between the memory rows, edge strips 5.4 um,
       the released top's floorplan script, 7 buffers
     - 439.290 x 190.080 um, 83,500 um2
     - +21.9 ps
     - 4,897
     - -165.4 / -69,475 ps
     - +4.6 ps

.. figure:: images/19-compact-vertical-band.png

   Trial d, placed: the vertical band (grey, centre) between the west and
   east memory pairs (green), the partitions (blue) at the die's sides.

.. figure:: images/19-compact-cross.png

   Trial e, placed: a narrower vertical band and a row band between the
   memory rows.

.. figure:: images/19-compact-horizontal-band.png

   Trial h, placed: the released floorplan with an 11.2 um band, whose cells
   spread over the pair channels.

What the trials showed
----------------------

Trial a missed setup on two paths, both of the window path. The broadcast
from the reflection unit's hold registers (``u_reflection.g_hold[*]``) into
the partitions' window inputs lost 64 to 80 ps. It is about 19 um longer than
in the released top, it must cross two memory pairs, where repeaters stand
only in the pair channels and the gap between the memory rows, and its
launch registers sit behind the reflection unit's clock gates, about 100 ps
after the partition's pin on the tree. The read of the coil memories into
the same registers lost up to 47 ps on 44 endpoints. A memory's clock pin
lies at the die's edge, where the compact spine has no registers, so every
memory of a row took its clock from one leaf net across the spine, and its
clock buffer saw 100 ps of slew and gave the memory its clock up to 140 ps
after the capturing registers.

Trial b put each memory's clock buffer beside the leaf nearest to its read
data. The spare flops hung on those buffers, and the clock stage moved the
buffers back among their loads, so the memories gained nothing and the read
paths lost up to 72 ps. That change was dropped. Trials c and e gave the
spine a row band between the memory rows: every horizontal net of the spine
then ran through it, it overflowed by 76 to 82 edges, and the reflection unit
settled west of the centre, 150 um from the east partitions.

Trial d kept trial a's floorplan, fixed ``clk`` at the middle of the band's
south end and clocked the partitions seven buffers late, which the paths out
of the partitions can give (their worst functional setup at global route was
97 ps with three). It came to -31.5 ps with 246 ps of total negative slack,
and routed without a router violation and with +4.8 ps of setup at SS.
Trial f, with nine buffers, shows how far one change of the netlist moves the
placement: the read paths fell to -115 ps. Trial g, trial d with 10 um pair
channels, placed and routed globally as well as d on a die 2.4% smaller, but
10 um channels missed the top's IR share on the released grid (run 16), so
the pair channels kept 12.8 um. Trial h, the released floorplan made 26 um
lower, put the band's 2,900 um2 of cells into the pair channels and
overflowed global routing by 4,897 edges.

Base layout
-----------

Trial d with the routed hold margin at 4.2 ps, as the top's scatter rule
gives, is the compact base. The compact top's settings take the top's and
change only the outline, the spine, the partitions' clock delay and the
routed hold margin.

.. list-table::
   :header-rows: 1

   * - Figure
     - Released top (run 17)
     - Compact top
   * - die
     - 439.290 x 216.000 um, 94,887 um2
     - 476.280 x 174.960 um, 83,330 um2 (-12.2%)
   * - spine (rows' extent) and its utilization, final
     - 184.96 x 216.0 um, 67.5%
     - 221.94 x 174.96 um, 69.9%
   * - flow, final stage: setup at SS, hold at FF
     - +32.1 ps, +4.8 ps
     - +21.5 ps, +5.6 ps
   * - router violations
     - 0
     - 0
   * - standard cells without fill, area
     - 36,687, 4,502 um2
     - 37,829, 4,656 um2

Cells by class (``make cell-classes``), final layouts:

.. list-table::
   :header-rows: 1

   * - Class
     - Released top
     - Compact top
   * - logic from synthesis and remapped by repair
     - 9,443 (980 um2)
     - 9,979 (1,031 um2)
   * - functional flops
     - 4,416 (1,610 um2)
     - 4,416 (1,610 um2)
   * - repeaters and port buffers
     - 11,688 (1,217 um2)
     - 13,534 (1,460 um2)
   * - hold buffers
     - 3,380 (271 um2)
     - 1,702 (144 um2)
   * - clock tree buffers and clock gates
     - 528 (80 um2)
     - 422 (70 um2)
   * - spare gates, flops and ties
     - 1,176 (169 um2)
     - 1,008 (145 um2)
   * - taps and end caps
     - 6,056 (177 um2)
     - 6,768 (197 um2)

The compact spine costs 1,846 repeaters (243 um2) on the longer spine
crossings, and gains 1,678 hold buffers, because the partitions' later clock
leaves the paths out of the partitions more hold margin. The spares count
against a smaller spine: 48 clusters in place of 56.

The compact top's settings were then rewritten to take the top's settings
and change only the four items above. The whole compact layout was built
again from commit ``85f1a03`` in a clean build folder and gave a final DEF,
final database and GDS equal to the ones signed off below, by SHA-256
(``cd90bf54...``, ``fc116de6...``, ``a10cc7d2...``). Those are the compact
base's digests in ``flow/eco/base.sha256``.

Sign-off of the base
--------------------

``signoff run signoff/kspace_engine_compact.toml -j 6`` on that layout, with
the lock judged and the partition's layout views, which the configuration
named at the time, passed 29 groups and failed ``record`` alone, because
``runs/signoff.csv`` had no row of the level yet::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed, 2908 s
    PASS  mutants      2 of 2 items passed
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for kspace_engine_compact: run once with --record, and commit it
    figures: die_area_um2=83330 core_area_um2=38831 cell_area_um2=4458.9 wire_length_um=6.5539e+05 power_mw=379.92 setup_slack_ns=0.014477 hold_slack_ns=0.006074

The configuration now names the partition's sign-off views (run 18). The
slack group alone on them (``--only slack``) passed with the same setup,
+14.5 ps at SS, and hold at FF of +3.2 ps on ``u_group0/scan_in[7]``, the
partition's scan input, against +6.1 ps on the layout views. The hand-off
read back the same figures (``make kspace_engine_compact-handoff-read``).
The worst path of each mode and corner (``scripts/worst_paths.py``)::

    func   SS  setup    14.5  g_coil[6].u_coil_memory.u_ram -> u_reflection.g_hold[2].word[55]; rd_out[55] 239.8 ps
    func   SS  hold     11.1  u_egress.g_assembly[3].u_assembly.samples[11] -> u_egress.g_assembly[1].u_assembly.samples[122]
    func   TT  setup   117.5  g_coil[7].u_coil_memory.u_ram -> u_reflection.g_hold[1].word[80]
    func   TT  hold      9.6  as at SS
    func   FF  setup   169.4  g_coil[10].u_coil_memory.u_ram -> u_reflection.g_hold[0].word[47]
    func   FF  hold      6.1  as at SS (3.2 ps on the sign-off views, u_group0/scan_in[7])
    shift  SS  setup  4496.7  ring_in_data[23] -> u_ring.ring_out_data[0]
    shift  FF  hold      6.1  as in func

The worst setup path is the read of a coil memory into the reflection unit,
the first stage of the window path; the broadcast into the partitions, its
second stage, is no longer the worst.

The project's own checks on the same layout: ``check-floorplan`` (9 checks,
placed and final), ``check-spares`` (8 checks, 3.20% of the cell area in 48
clusters, farthest row site 24.01 um from a cluster), ``channels`` (23
checks), ``partition-gds`` and its two bad inputs, ``floorplan-bad``,
``check-floorplan-bad``, ``check-spares-bad``, ``check-spares-gated-bad``,
``channels-bad``, ``handoff-read`` and ``handoff-read-bad`` passed, and
``equiv-kspace_engine_compact`` (EQUIVALENT, exit 0) and
``scan-kspace_engine_compact`` (56 chains) passed.

Respin
------

The respin's scripts cut the compact respin from that base. The first cut
read -18.5 ps of hold at SS and -15.2 ps at FF from ``s_axis_tvalid`` into
the host gap flop ``spare_3_1_1_flop0``, whose leaf lies about 56 ps after the
ingress ports' reference register, behind a single spare gate. The change
script now pads that flop's input with the nearest free spare buffers while
its hold slack before routing lies under the level's routed hold margin:

    eco: host gap spare_3_1_1_flop0, sticky bit spare_3_5_0_flop0, synchronizer spare_3_5_0_flop1 then spare_3_5_1_flop1
    eco: host gap flop hold slack 30.3 ps before routing, 3 spare buffers in its input

On release 1.0.1's top the same script read 21.4 ps and added no buffer,
and that respin's final DEF and GDS stayed equal to ``flow/eco/respin.sha256``.
The compact respin's final stage reads +21.5 ps of setup at SS and +5.6 ps
of hold at FF. Its checks: ``check-spares`` with the roles against the
crossings (9 checks), ``check-spares-roles-bad``, ``check-spares-bypass-bad``,
``partition-gds``, ``equiv-kspace_engine_compact`` (EQUIVALENT),
``scan-kspace_engine_compact`` and ``make xor`` (no difference on 21 layers
below M1 and 5 above M7; 12 of 23 layers of M1 to M7 and V1 to V6 differ)
passed.

Not run here
------------

The whole sign-off of the compact base on the partition's sign-off views and
the sign-off of the compact respin ran in the release build (run 20), not on
this build. Trials a to h ran to global route only, except d, which was
routed; their settings were not committed.
