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

The picture is the routed top of run 08 (see `runs/`), with the partitions
drawn as their abstracts. `doc/images/coil_group.png` shows the routed
partition.

## Targets and results

Figures are from the runs named in `runs/` (run numbers in brackets). The
partition's come from its whole sign-off run on the flow of commit
`0ffd54e` [07]; a clean checkout of `a6ef0e5` rebuilt its DEF and GDS byte for byte. The top's
come from its first whole sign-off run [08] and from checks of its final
layout; no whole run of the top on its final layout has passed yet. Figures
that rest on the SRAMs' typical-only views are estimates.

| Target | Required | Partition `coil_group` | Top `kspace_engine` |
|---|---|---|---|
| Sign-off command | SIGNOFF PASS | **PASS**, 27 checks [07] | **not passed**: run 1 failed `structure`, `ir`, `levels`, `record` [08]; fixes checked by partial runs |
| Setup slack at SS, 709 ps | >= 0 | +9.9 ps [07] | +27.8 ps [08]; +30.2 ps on the final layout of a clean checkout of `b69047d` (slack check) |
| Hold slack at FF | >= 0 | +10.1 ps [07] | +9.1 ps [08]; +10.5 ps on that final layout |
| Group rate, four partitions | <= 1,280 cycles | 1,280 (`test=workload`) | 1,280 |
| Row set sent back to back | reported | 57,105 cycles (2,048 load + 43 x 1,280 + pipeline) | same |
| Cells | planned 67,000 / 30,000 | 22,977 synthesized, 29,108 placed [07] | 12,976 synthesized (SRAMs and partitions counted) |
| SRAMs | 36 | 5 `fakeram7_256x32` (x4) | 16 `fakeram_256x128` |
| Outline | partition 1.5:1 at 66% | 121.8 x 82.6 um, 66.8% on the final layout | die 438.6 x 216.0 um |
| Channels | <= 10 um | | 9.5 um between partitions, 5.0 um to the spine |
| Pin sides | spine edge; ingress S, egress and ring N | all 423 ports on the spine edge, upper half | 704 of 704 on their edge |
| Routing layers | M1-M6 / M1-M7 | M6 top layer, M6 supply pins | M7 top layer, M7 supply straps |
| Static IR drop | 2.0% / 1.0% of 3% | 0.63% [07] | 2.82% VDD, 3.21% VSS in run 1 [08]; 0.65% VDD, 0.64% VSS with the final grid (sign-off's power and IR checks on a clean checkout of `b69047d`) |
| SLVT share | <= 35% of cells | 0% | 0% |
| Scan chains | 12 / 8 | 12 of 412 to 413 flops | 7 on clk (637 to 638), 1 on ring_clk (180) |
| Spare cells | >= 2% of cell area, 25 um | 20 clusters, 112 um2 (2.4% of the final cell area), farthest site 15.7 um | 56 clusters, 167 um2 (3.7%), farthest site 23.4 um |
| Power on the workload | reported | 57.0 mW [07] | 375 mW, partitions included [08] |
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 100% (one unreachable arm excluded) |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | 27 of 30, 18 of 20 |

## What is open

- The top has not passed a whole sign-off run. Run 1 [08] failed four
  checks. `structure` is fixed and passes in a partial run; the M7 grid was
  rebuilt for `ir`, which sign-off's partial run then passed at 0.65%. A third
  whole run with the new grid, routed against an older partition, passed 28
  checks including `drc` and `lvs` and failed only `levels` [08]; `levels` needs the
  partition's passing run in the same build, which `make signoff` gives; and
  `record` waits for the next whole run. `signoff/pending` lists `record`.
- The project's own check of the spare cells (share, distance and kinds on
  the final layout) does not exist yet; the figures above come from the
  spare stage's own log. The flat timing across both levels, with skew and
  insertion delay at the port registers, is not written yet either.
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
full size through detailed routing and GDS with the early sign-off and the
floorplan check of each placed level, the router and slack checks of each
routed level, the equivalence proofs, the scan shift simulation of every
chain and the unknown-value simulation. A clean run takes about 70 minutes on
this machine.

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
| `signoff run signoff/coil_group.toml` | the whole sign-off of a level (30 to 60 minutes) |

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
