# hatiora-pfr: k-space reconstructor engine

`kspace_engine` completes a partial-Fourier, undersampled MRI scan for 16
receive coils. Every skipped sample of a target row is a complex weighted sum
over a neighbourhood of 2 rows by 5 columns of 32 channels (the 16 coils and
16 virtual coils, the conjugates of point-reflected k-space), with weights
that the host solves and streams in. The engine takes weight blocks and row
sets on a 256-bit AXI4-Stream ingress, sends acquired and filled rows on a
256-bit egress, and answers a register ring on its own clock. It is built in
ASAP7 for 1.41 GHz at SS in two levels: the top and the partition
`coil_group`, placed four times, with 36 SRAMs in all.

![Routed top level: four partition abstracts about the spine of 16 coil memories](doc/images/kspace_engine.png)

The picture is the routed top of run 10 (see `runs/`), with the partitions
drawn as their abstracts. `doc/images/coil_group.png` shows the routed
partition.

## Targets and results

Figures are from the runs named in `runs/` (run numbers in brackets). Both
levels come from run 10, the whole sign-off of both levels in one build of
commit `85823f7`, whose DEF, GDS and timing views a clean checkout of
`b158dbe` rebuilt byte for byte. Figures that rest on the SRAMs'
typical-only views are estimates.

| Target | Required | Partition `coil_group` | Top `kspace_engine` |
|---|---|---|---|
| Sign-off command | SIGNOFF PASS | **PASS**, 28 checks [10] | **PASS**, 30 checks [10] |
| Setup slack at SS, 709 ps | >= 0 | +14.1 ps [10] | +27.6 ps [10] |
| Hold slack at FF | >= 0 | +9.2 ps [10] | +8.2 ps [10] |
| Flat timing, both levels | >= 0 | | +26.1 ps setup at SS, +7.9 ps hold at FF, both modes (`make flat-timing`) |
| Group rate, four partitions | <= 1,280 cycles | 1,280 (`test=workload`) | 1,280 |
| Row set sent back to back | reported | 57,105 cycles (2,048 load + 43 x 1,280 + pipeline) | same |
| Cells | planned 67,000 / 30,000 | 22,977 synthesized, 29,000 on the final layout | 12,976 synthesized (SRAMs and partitions counted), 33,398 on the final layout |
| SRAMs | 36 | 5 `fakeram7_256x32` (x4) | 16 `fakeram_256x128` |
| Outline | partition 1.5:1 at 66% | 121.8 x 82.6 um, 66.9% on the final layout | die 438.6 x 216.0 um |
| Channels | <= 10 um | | 9.5 um between partitions, 5.0 um to the spine |
| Pin sides | spine edge; ingress S, egress and ring N | all 423 ports on the spine edge, upper half | 704 of 704 on their edge |
| Routing layers | M1-M6 / M1-M7 | M6 top layer, M6 supply pins | M7 top layer, M7 supply straps |
| Static IR drop | 2.0% / 1.0% of 3% | 0.54% VDD, 0.63% VSS [10] | 0.65% VDD, 0.65% VSS [10] |
| Clock slew at clock pins, TT | <= 60 ps | 35 ps [10] | 44 ps [10] |
| SLVT share | <= 35% of cells | 0% | 0% |
| Scan chains | 12 / 8 | 12 of 412 to 413 flops | 7 on clk (652 to 653), 1 on ring_clk (74) |
| Spare cells | >= 2% of cell area, 25 um, on leaves of both clocks | 20 clusters, 112 um2 (2.4%), farthest site 15.7 um, 100 flops on 79 register leaves | 56 clusters, 167 um2 (3.6%), farthest site 23.4 um, 218 flops on `clk` and 6 on `ring_clk`, on 113 leaves |
| Power on the workload | reported | 57.2 mW [10] | 377.4 mW, partitions included [10] |
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 100% (one unreachable arm excluded) |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | 27 of 30, 19 of 20 |

The spare figures come from `make check-spares` on the final layouts, the
chains, channels, pin sides, utilization and threshold mix from
`make check-floorplan` and `check-floorplan-final`. The SDC sets no slew
limit on clock paths, so the project has no clock-pin slew check of its own;
the row above is the sign-off command's clock check.

## What is open

Both levels are signed off: `SIGNOFF PASS` at each level in one build, and
the project's own scripts passed on that build [10]. `make signoff` on a
clean checkout of `0b9b1f7` then rebuilt both levels to the same DEF and GDS,
passed both sign-off runs and every script, and ended with exit 0 in 55
minutes. `signoff/pending` is empty. What remains open:

- Four mutants of the top survive with a written reason (they change
  nothing that a port shows in any reachable state): a mask constant that
  only LANES = 2 would reach, an inverted clock into a drain register whose
  data is stable, a write enable stuck on for a coil memory that is never
  read after such a write, and a clock gate of the rounding stage stuck
  open. Four survivors of the partition's draw were examined and have no
  test that the interface specification allows: a reset value of the bank
  select and a clock gate held shut during reset (the first slot after reset
  clears whatever those registers took in), the reset term of the slot
  shift register (it empties within five edges, and `rst_n` lasts at least
  64), and the rounding stage's gate with its reset term inverted, which
  leaves an old value on `result_data` while `result_valid` is low, where
  the interface specification leaves the pins undefined.
- RTL assertions are judged only after the first reset; from a random start
  state they would fire before the reset synchronizer has cleared.
- Global routing of the top leaves one gcell edge in the centre band above
  what detailed routing can fill (107% of it); the router finishes with no
  violation.
- The respin (round half to even, the sticky waiting bit) is planned in the
  specification and not started.

RTL freeze: the RTL is frozen at commit `ca67b84`. From this pass the
partition outline is 121.824 x 82.620 um and the top's die 438.642 x
216.000 um, with 22,977 synthesized cells per partition and 12,976 in the
top (SRAMs and partitions counted as cells). A later RTL change needs a
reason from a report, a review or a failing test.

## Using the repository

The project needs the installed sign-off command `signoff` (version 1.6d was
used), the synthesis, layout, simulation and equivalence tools listed in
`tools/README.rst`, OpenROAD, KLayout, Verilator, Python 3 with numpy, and
the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Only
`SIGNOFF PASS` from `signoff` is a sign-off.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's self-test, the lock of the specification's
limits, the testbench, coverage and mutants at both levels, both levels at
full size through detailed routing, GDS and views with the early sign-off
and the floorplan check of each placed level, the spare-cell check of each
final layout, the router and slack checks of each routed level, the
equivalence proofs, the scan shift simulation of every chain and the
unknown-value simulation. A clean run takes about 40 minutes on this machine.

Other targets:

| Target | What it does |
|---|---|
| `make LEVEL=coil_group synth` (or `coil_group-synth`) | synthesis of a level |
| `make coil_group-place`, `make kspace_engine-place` | a level through detailed placement, with a timing report and a picture |
| `make coil_group-layout` | the partition through GDS and its abstract and timing views |
| `make kspace_engine-layout` | the top through GDS and its abstract and timing views; needs the partition's views |
| `make coil_group-handoff`, `make kspace_engine-handoff` | timing netlist, SPEF of each corner and SDC of a level |
| `make coil_group-early` | the early sign-off run on the placed DEF |
| `make check-floorplan LEVEL=...` | floorplan, scan and Vt targets of a placed level |
| `make equiv-coil_group`, `scan-kspace_engine`, `xcheck` | the project's own checks |
| `make check-floorplan-final LEVEL=...`, `make check-spares LEVEL=...` | floorplan targets and spare cells of a final layout |
| `make flat-timing` | flat timing of both levels from their hand-off views, both modes, SS and FF |
| `signoff run signoff/coil_group.toml` | the whole sign-off of a level (20 to 40 minutes) |
| `make signoff` | both levels rebuilt, signed off and checked by the project's own scripts (about an hour) |

Build results go to `build/`, which may be a link to a folder elsewhere.
Every stage is redone when the SHA-256 of its inputs changes.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface specification, design review table, integration notes |
| `rtl/` | SystemVerilog: `lib/` (package and wrappers), `group/` (partition), `top/` |
| `tb/` | top-level testbench and port checker; `unit/` the RTL authors' unit checks; `scan/` and `xcheck/` the project's own checks; `models/` simulation models of kit cells |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `constraints/` | SDC of each level by mode, clock and interface |
| `flow/` | layout stages of each level in OpenROAD's Tcl |
| `tools/` | tool commands, the synthesis script and hooks; see `tools/README.rst` |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
