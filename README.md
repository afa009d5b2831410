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

The top has two layouts of the same netlist. `kspace_engine_compact`, of
476.280 x 174.960 um (83,330 um2), is the layout for the next tapeout.
`kspace_engine`, of 439.290 x 216.000 um (94,887 um2), keeps the outline of
release 1.0.1, so either top can be integrated. Release 1.2
(`doc/release-1.2.rst`) lays out both tops again with two mends of the top's
RTL; the partition is unchanged. Each level has two revisions.
The base is the design as first signed off. The respin is made from the
base's final databases by two metal-only changes on spare cells: round half
to even in each partition, and a sticky `STATUS` bit 4 (`lanes_starved`) that
a host gap sets.

![Routed compact top: four partition abstracts about the spine of 16 coil memories and the vertical centre band](doc/images/kspace_engine_compact.png)

The picture is the routed compact top of run 22, with the partitions drawn
as their abstracts; run 24 rebuilt the same layout, equal by SHA-256.
`doc/images/kspace_engine.png` shows the other top (run 23) and
`doc/images/coil_group.png` the routed partition.

## Targets and results

Figures are from the runs named in `runs/` (run numbers in brackets). Run 24
is release 1.2: `make -j2 signoff` on a clean clone of commit `dd15877`,
which rebuilt both revisions of all three levels, signed them off with the
lock of the specification's limits judged and the record written, and ran
the project's checks until the view check of `kspace_engine` failed; the
steps after it ran by hand on the same build. Its layouts equal the digests of runs 22 and 23
(the compact top from run 22, `kspace_engine` with its skew stage from run
23) and, for the partition, those of release 1.0.1 (run 17) and release 1.0
(run 14). Later commits change documents and the record of figures. The
release bars (`signoff run --release`) were not run on release 1.2. Figures
that rest on the SRAMs' typical-only views are estimates.

| Target | Required | Partition `coil_group`, base / respin | Compact top `kspace_engine_compact`, base / respin | Top `kspace_engine`, base / respin |
|---|---|---|---|---|
| Sign-off command | SIGNOFF PASS | **PASS** 28 checks / **PASS** 29 checks, `lock` judged [24] | **PASS** 29 checks / **PASS** 30 checks, `lock` judged [24] | **PASS** 29 checks / **PASS** 30 checks, `lock` judged [24] |
| Setup slack at SS, 709 ps | >= 0 | +2.8 / +2.8 ps [24] | +16.6 / +16.6 ps [24] | +6.0 / +6.0 ps [24] |
| Hold slack at FF | >= 0 | +8.6 / +8.6 ps [24] | +3.0 / +3.0 ps [24] | +9.4 / +5.5 ps [24] |
| Flat timing with the partition | >= 0 | | setup +17.5 / +17.5 ps at SS, hold +3.0 / +3.0 ps at FF, 49,101 endpoints, on the hand-off SPEF, a second extraction equal to sign-off's (`make flat-timing`); the top on the partition's sign-off views within 1.5 ps of it at every partition pin and top endpoint (`make view-timing`) [24] | setup +3.3 / +3.3 ps at SS, hold +8.7 / +5.4 ps at FF, 49,133 endpoints; views within 1.5 ps of it except the setup of two partition scan outputs, up to 1.84 ps (listed open) [24] |
| Group rate, four partitions | <= 1,280 cycles | 1,280 (`test=workload`) | 1,280 | 1,280 |
| Row set sent back to back | reported | 57,105 cycles between the last beats of consecutive filled rows when the later row set forwards row B (57,104 with no acquired row, 57,120 with row A, 57,121 with both) | same | same |
| Cells | about 300,000 (planned 67,000 / 30,000) | 23,139 synthesized, 28,360 placed | 13,074 synthesized, 30,875 placed; engine 144,315 placed | 13,074 synthesized, 31,904 placed; engine 145,344 placed (155,512 with taps and end caps) |
| SRAMs | 36 | 5 `fakeram7_256x32` (x4) | 16 `fakeram_256x128` | 16 `fakeram_256x128` |
| Outline and aspect | partition 1.5:1 at 66% | die 122.148 x 82.620 um (1.48:1), core 119.988 x 80.460 um (1.49:1), fixed in the settings, 66.3% on the final layout | die and core 476.280 x 174.960 um (2.72:1), fixed in the settings | die and core 439.290 x 216.000 um (2.03:1), fixed in the settings |
| Die area (goal) | <= 10,100 / 85,000 (compact) / 95,000 um2 | 10,092 um2 [24] | 83,330 um2 [24] | 94,887 um2 [24] |
| Channels | <= 10 um (plain) | | wires only: 9.5 um between partitions, 5.0 um to the spine; rows: eight 12.8 um pair channels (11% to 23% filled, against 15.8 um from the spine's cells at 66%; their pins need 10.1 to 10.3 um), the 6.94 um gap between the memory rows (62% filled, against 16.5 um) and the 37 um centre band (50% to 61%, against 49.1 um) (`make channels` [22]) | wires only: 9.5 um and 5.0 um; rows: eight 12.8 um pair channels (8% to 70% filled, against 14.1 um), the 37.2 um centre band and the 5.4 um edge strips (against 43.2 and 11.3 um) [23]; 10 um pair channels missed the top's IR share [16] |
| Pin sides | spine edge; ingress S, egress and ring N | all 423 ports on the spine edge, upper half | 704 of 704 on their edge | 704 of 704 on their edge |
| Routing layers | M1-M6 / M1-M7 | M6 top layer, M6 supply pins | M7 top layer, M7 supply straps | M7 top layer, M7 supply straps |
| Static IR drop | 2.0% / 1.0% of 3% | 0.54% VDD, 0.69% VSS [24] | 0.65% VDD, 0.66% VSS [24] | 0.65% VDD, 0.65% VSS [24] |
| Clock slew at clock pins, TT | <= 60 ps | 32.9 ps [24] | 55.9 ps [24] | 47.7 ps [24] |
| Skew at port registers, SS | <= 35.45 ps | 5.8 ps [24] | 16.2 ps `clk`, 14.1 ps `ring_clk` [24] | 33.5 ps `clk`, 2.5 ps `ring_clk` [24] |
| SLVT share | <= 35% of cells | 0% | 0% | 0% |
| Scan chains | 12 / 8 | 12 of 412 to 413 flops | 7 on `clk` (647 to 648), 1 on `ring_clk` (74; 73 in the respin) | 7 on `clk` (652 to 653), 1 on `ring_clk` (74; 73 in the respin) |
| Spare cells | >= 2% of cell area, 25 um, on leaves of both clocks | 2.43%, farthest site 15.7 um, 15 of 100 flops on free-running leaves | 3.27%, farthest site 24.0 um, 48 clusters, 96 of 186 `clk` and 3 of 6 `ring_clk` flops on free-running leaves, the 4 reserved ones among them | 3.75%, farthest site 23.4 um, 87 of 218 `clk` and 5 of 6 `ring_clk` flops on free-running leaves, the 4 reserved ones among them |
| Respin: cells added, removed, resized, moved | 0 | 0 (`frozen`), 1 spare gate used, 5 nets routed again [24] | 0 (`frozen`), 9 spare gates and 4 spare flops used, 22 nets routed again [22, 24] | 0 (`frozen`), 7 spare gates and 4 spare flops used, 20 nets routed again [23, 24] |
| Respin: XOR below M1 | no difference | 0 on 21 layers, none above M7 (`make xor`) | 0 on 21 layers, none above M7 | 0 on 21 layers, none above M7 |
| Respin: change size | < 30 gates each | 1 | 13 cells | 11 cells |
| Power on the workload | reported | 57.5 mW [24] | 380.0 mW, partitions included [24] | 379.1 mW, partitions included [24] |
| Wire length | reported | | 661,610 um [24] | 572,124 um [24] |
| Coverage, lines and branches | 90% | 100%, 100% (both) | 100%, 100% (both; one unreachable arm excluded) | 100%, 100% (both; one unreachable arm excluded) |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 (both) [24] | 27 of 30, 19 of 20 (both) [24] | 27 of 30, 19 of 20 (both) [24] |

The compact top's die holds its partitions (40,368 um2, 48.4%), its coil
memories (22,472 um2, 27.0%) and its own cells (4,558 um2 with taps and end
caps); its rows lie in the 221.9 x 175.0 um spine alone. The die is as high
as the partition stack, the coil memories stand in two rows at its south and
north edges, and the top's logic sits in a centre band of 37 um between the
west and east memory pairs. The run 19 record compares three arrangements
and its cells by class with the released top's: the compact spine costs 17%
more wire and 1,846 more repeaters and saves 1,678 hold buffers.

The spare, chain, channel, pin-side, utilization and threshold figures come
from `make check-spares`, `check-floorplan` and `check-floorplan-final` on
the layouts of runs 22 and 23, the cell counts from `make cell-classes` (fill,
taps and end caps left out). The SDC sets no slew limit on clock paths, so the
project has no clock-pin slew check of its own; the row above is the sign-off
command's clock check.

## What is open

The sign-off command gives `SIGNOFF PASS` for both revisions of the
partition, the compact top and `kspace_engine`, in one build from a clean
checkout with the lock of the specification's limits judged and the record
written (run 24). The project's own checks, the XOR of each respin and the
hand-off comparison pass on the same build, with one exception, so the
partition and the compact top, the layout for the next tapeout, are signed
off, and `kspace_engine` is not. What remains open:

- `make view-timing` fails on `kspace_engine`, base and respin: on the
  partition's sign-off views the top reads the setup slack of two partition
  scan outputs (`u_group2/scan_out[11]` and `u_group0/scan_out[11]`, to top ports
  `scan_out[43]` and `scan_out[19]`) up to 1.84 ps above flat timing, where
  the check allows 1.5 ps; every hold check and every other pin is within
  it. The row stands in `signoff/pending`. `make signoff` stops there, so
  run 24's later steps were run by hand on the same build.
- The release bars (`signoff run --release`) have not been run on release
  1.2; release 1.1 passed them (run 21).
- `kspace_engine`'s port register skew at SS is 33.5 ps against 35.45 ps, on
  the spare flop `spare_3_0_0_flop1`, which ends a scan chain and hangs on a
  coil memory's clock leaf; the skew stage leaves such leaves alone, since
  the memory's read paths hold no margin for an earlier clock.
- The compact top keeps 12.8 um pair channels. At 10 um the die would be
  465.102 um wide (81,374 um2), which placed and routed globally as well
  (run 19, trial g), but such channels missed the top's 1.0% IR share on the
  released grid (run 16), and the grid in the channel rows was not changed.
- Eight mutants of the draw survive at the two levels, the same in both
  revisions and on both tops, and none has a directed test that kills it.
  Six are proved to change no output under the interface specification's
  input rules, by sequential equivalence from reset with those rules as
  assumptions (`make mutant-proofs`, seen to fail on mutants that a test
  kills with `make mutant-proofs-bad`): the sequencer's window position held
  constant, the rounding stage's output gate held open, its select gate's
  reset term inverted, the slot_last pipeline's lost reset, the drain clock
  gate's inverted clock and the accumulate gate held shut in reset. The
  proofs of a coil memory's write enable held on and of the bank select's
  reset value end undecided (`make mutant-proofs-open`, which fails), so both
  stay open. `doc/verification.rst` gives the table, the input rules and what
  the proofs leave out.
- The partition's setup slack at sign-off is +2.8 ps, the least of all
  levels, on the budgeted input `step_bank[2]` into
  `u_control.slot_bank[2]`. The same path has +148.2 ps to +183.8 ps in flat
  timing with `kspace_engine`: the sequencer's `bank` register reaches the
  pin about 385 ps after the partition's clock, against the step ports'
  input budget of 500 ps, and two hold buffers (73 ps at SS) that the ports'
  hold budget of 0 ps asks for sit on the path. Narrower step budgets need a
  new partition layout, which release 1.2 does not make.
- The top's GDS holds every standard cell's shapes twice, once from the
  kit's cell GDS and once from the partition's GDS (15,178 shapes more than
  needed on release 1.0.1's top); the XOR and the partition comparison see
  no difference. The merge was not changed.
- The tops' sign-off views for the chip are checked against the netlist
  (`make LEVEL=<top> engine-view-timing`) but not held to digests, as the
  partition's views are. They read some input ports up to 11.4 ps
  pessimistic against the netlist (run 24), for a cause not found.
- The channel check names gaps by where they lie: on the compact top the gap
  between the memory rows is reported as the centre band and the centre band
  as two gaps between coil memories. Its wide-pair bad input also fails the
  channels that the move disturbs.
- The partition's netlist fills 99.96% of what the fixed outline allows at
  the 66% target, so any RTL change that adds cells will stop the floorplan
  and needs the outline sized again.
- The status synchronizer's second stage is not named in the respin's
  crossing, which names first stages alone; the spare check names it from
  the change's list of used spares, checks that it takes its input from the
  first stage, and fails a second stage wired past the first.
- The testbench checks the `s_axis_tready` invariant at the pins from a row
  set's last beat until the first beat of its last filled group, which
  leaves out the last few result beats of a computation (the interface
  specification says so).
- RTL assertions are judged only after the first reset; from a random start
  state they would fire before the reset synchronizer has cleared.
- The project's own SDC files in the hand-off folder (`func.sdc` and the
  files it sources) use the sign-off command's SDC procedures; the resolved
  `<level>_<mode>_<corner>.sdc` files beside them stand alone.

RTL freeze: the base RTL was frozen at commit `ca67b84` and changed at
commit `12a4f8e` by the two mends of findings 44 and 45 of the design review,
for the tests `test=ties` and `test=reset_min,seed=5` of the specification's
testbench; the respin's RTL is that RTL with the two patches in `eco/`. The
outlines are fixed in `flow/coil_group/config.tcl` (die 122.148 x 82.620 um,
core 119.988 x 80.460 um), `flow/kspace_engine/config.tcl` (die 439.290 x
216.000 um) and `flow/kspace_engine_compact/config.tcl` (die 476.280 x
174.960 um); the floorplan still derives them, prints the derived size
beside the fixed one, and stops when the netlist no longer fits (`make
<level>-floorplan-bad`). The SHA-256 of each level's released final DEF,
final database, scan chains, GDS, LEF view and final netlist are in
`flow/eco/base.sha256` (the partition's from run 17, commit `9a035a9`, equal
to run 14's; both tops' from run 22, commit `d870112`), and the respin's
change stage and `make xor` stop on a base that differs. The signed-off
respin's final DEF and GDS of each level, and the partition's layout views,
are in `flow/eco/respin.sha256`, and the partition's views of both sets in
`flow/coil_group/views.sha256`. No change script or patch of the respin
went out of use with the new layouts. Release 1.1's layouts of both tops,
which the present RTL no longer builds, rebuild from its commit `ede087d`
(run 20). A later RTL change needs a reason from a report, a review or a
failing test.

## Using the repository

The project needs the installed sign-off command `signoff` (version 1.6d was
used), the synthesis, layout, simulation and equivalence tools listed in
`tools/README.rst`, OpenROAD with OpenSTA, KLayout with its Python module,
Verilator, Python 3 with numpy, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. Only `SIGNOFF PASS` from `signoff` is
a sign-off.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's self-test, the lock of the specification's
limits, the testbench, coverage and mutants at both levels and the testbench
and coverage of the respin (the compact top shares the top's RTL and
testbench), all three levels of both revisions at full size through detailed
routing, GDS and views, with the early sign-off, the floorplan check
of each placed level, the spare-cell check of each final layout, the hand-off
SDC read back, each top's sign-off views for the chip against its
netlist, the XOR of each respin level against its base, the router,
slack and frozen checks of each routed level, the equivalence proofs, the
scan shift simulation of every chain and the unknown-value simulation of each
revision, the channel check of each top, the partitions inside each top's
GDS against their own GDS, the respin's base held to the released base's
digests, and each own check's bad input (among them a die 10% narrower, a
base database with one cell moved, a partition GDS with one more wire, which
must also make the top's GDS stage run again, swapped synchronizer stages in
the respin's used spares, a second stage wired past the first, a pair of
coil memories 20 um apart, a hand-off SPEF short of 50 nets, a top's
layout views in place of its views for the chip, and an ingress that stops
holding `s_axis_tready` low during a computation). A clean run of
commit `dd15877` with an empty HOME took 77 minutes on this machine, which
it shared with the sign-off runs of run 24.

Other targets (`REVISION=respin` builds and checks the respin in
`build/respin/` from the base's final databases):

| Target | What it does |
|---|---|
| `make LEVEL=coil_group synth` (or `coil_group-synth`) | synthesis of a level |
| `make coil_group-place`, `make kspace_engine_compact-place` | a level through detailed placement, with a timing report and a picture |
| `make coil_group-layout`, `make kspace_engine_compact-layout`, `make kspace_engine-layout` | a level through GDS and its abstract and timing views; a top needs the partition's views |
| `make coil_group-handoff`, `make kspace_engine-handoff` | timing netlist, SPEF of each corner (a second extraction with sign-off's rules) and a resolved SDC of each mode and corner |
| `make handoff-compare` | every level's hand-off read-back against the sign-off runs in `build/signoff`: worst setup and hold within 1 ps, reference registers and SPEF equal to sign-off's; `handoff-compare-bad` installs the top's SS file at FF |
| `make check-base LEVEL=...` | a level's base in `build/` against the released base's digests in `flow/eco/base.sha256` |
| `make check-respin` | every level's respin in `build/respin/` against the signed-off respin's digests in `flow/eco/respin.sha256` |
| `make base-digests DIGEST_BUILD=... DIGEST_RUN=... DIGEST_COMMIT=...` | writes `flow/eco/base.sha256` from a build (`respin-digests` the respin's); an entry that changes needs `DIGEST_REPLACE=yes` |
| `make kspace_engine-partition-gds` | each partition instance in the top's GDS against the partition's own GDS, by cell tree and XOR |
| `make channels` (`CHANNELS_LEVEL=` another top) | every gap of the routed top, with what it holds and its class: plain channels against 10 um, pin channels against their pins' nets, gaps with rows as placement regions against the spine's cells |
| `make worst-paths` | the worst setup and hold path of each level, mode and corner of the sign-off runs in `build/signoff` |
| `make respin-rtl` | the respin's RTL: `rtl/` with the patches in `eco/`, in `build/respin/rtl/` |
| `make coil_group-layout REVISION=respin` | the respin of a level: its change on the base's final database, then final database, GDS, views and picture |
| `make xor` | each respin level's GDS against its base, layer by layer |
| `make check-floorplan LEVEL=...`, `check-floorplan-final`, `check-spares` | floorplan, scan and Vt targets of a placed or final level, and its spare cells |
| `make equiv-coil_group`, `scan-kspace_engine`, `xcheck` | equivalence, scan shift and unknown values |
| `make flat-timing FLAT_TOP=...` | flat timing of a top with the partition from their hand-off views, both modes, SS and FF |
| `make coil_group-signoff-views` | the partition's sign-off views, on the hand-off SPEF with its own derates, which both tops are signed off on; `make kspace_engine_compact-signoff-views` a top's, for the chip |
| `make LEVEL=kspace_engine_compact engine-view-timing` | a top's sign-off views, in a one-cell wrapper, against the top's netlist port by port at each corner; `engine-view-timing-bad` runs it on the layout's views, which it must fail |
| `make view-timing` | the top on the partition's sign-off views against flat timing, pin by pin, after `make flat-timing` |
| `make check-views`, `view-digests` | the partition's views of both sets against `flow/coil_group/views.sha256`, or the digests written |
| `make cell-classes` | count and area of every class of cell on each final layout |
| `make timing-scatter` | the flow's slack against sign-off's on the worst endpoints |
| `make mutant-proofs` | the proofs that the surviving mutants change no port |
| `signoff run signoff/coil_group.toml` | the whole sign-off of a level; with `--release --out build/release/<level>` the release bars, which the project runs after `make signoff` |
| `make -j2 signoff SIGNOFF_JOBS=6` | both revisions of every level rebuilt, signed off and checked by the project's own scripts, with the XOR, the hand-off comparison, flat timing and the worst paths; `SIGNOFF_ARGS=--record` records the figures in `runs/signoff.csv` |

Build results go to `build/`, which may be a link to a folder elsewhere.
Every stage is redone when the SHA-256 of its inputs or its settings changes.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface specification, design review table, integration notes, release notes |
| `rtl/` | SystemVerilog of the base: `lib/` (package and wrappers), `group/` (partition), `top/` |
| `eco/` | the respin's RTL patches and the make rules that apply them |
| `tb/` | top-level testbench and port checker, for both revisions; `unit/` the RTL authors' unit checks; `scan/` and `xcheck/` the project's own checks; `models/` simulation models of kit cells |
| `model/` | bit-exact reference model of both revisions and the generator of `tests/cases/` |
| `tests/` | expected results of the testbench runs, and the mutant proofs |
| `constraints/` | SDC of each level by mode, clock and interface |
| `flow/` | layout stages of each level in OpenROAD's Tcl; `eco/` the respin's changes |
| `scripts/` | the project's own checks and the files of their bad inputs |
| `tools/` | tool commands, the synthesis script and hooks; see `tools/README.rst` |
| `signoff/` | sign-off configurations of both revisions of every level, the locked limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
