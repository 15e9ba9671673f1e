# Samarskite-PMU

Samarskite-PMU is the page-migration coherence shadow unit of one GPU L2 slice. It counts GPU accesses to
host-resident 4 KB pages, nominates hot pages, drains their lines from the slice, has the copy engine move them
to device memory and commits a remap, so that later lookups and host snoops see the page at its device frame.
It is one flat ASAP7 block, `pmu`, with twelve 256x64 SRAMs and one 64x64 register file, signed off at 820 MHz and
taken to 850 MHz by timing ECO on the routed database. Both revisions are handed to the slice integrator
(doc/integration.rst). The RTL at the head of main is functional revision 0x03, which is not yet laid out to a
pass; the last release is 1.2.

![Routed pmu](runs/release-1.1-route.png)

The picture is the routed base of release 1.1 (run `release-1.1`), signal wires on M2 to M7. Macros stand in
columns along the north edge with their pins facing three logic channels, the queue macro at the head of the
centre channel, and every wide interface has its pins on the south edge. `runs/release-1.1-congestion.png` is
the global-route congestion map of the same run. The pictures of 1.0 (run clean-1) are `runs/route.png` and
`runs/congestion.png`.

## Releases

| Release | Commit | What it is | Verdicts |
|---|---|---|---|
| 1.3, not released | head of main | revision 0x03 (a page at or above `THRESHOLD` is nominated by a later counted lookup wherever its count came from, `STATUS[10]`, `IDENTITY` 0x03), laid out anew at 820 MHz and by ECO at 850 MHz | function checks pass; layout run release-1.3 failed sign-off (equivalence, slew), the fixed flow is being built (run int-4) |
| 1.0 | `1757a97` (tag `v1.0` in the working repository; the landed main does not carry the tag) | base of run clean-1 (`432cda0`), 850 MHz revision of run eco-1 (`4b84c57`), release run on `1757a97` | both `SIGNOFF PASS` as built; rebuilt from a clean checkout (run clean-2), the 850 MHz revision fails the record check |
| 1.2 | `a8d0467` | revision 0x02 (nomination at 4095, `STATUS[10]` clear lost, `IDENTITY` 0x02) as a metal-only change of the 850 MHz revision on its spare cells, beside the unchanged 1.1 revisions; release run `release-1.2` from an empty build folder | all three `SIGNOFF PASS` with the release bars and the record check, 10 of 10 own checks; the 1.1 revisions' databases equal release-1.1's |
| 1.1 | `be34e89` | spare cells, fishbone clock distribution, scan order after cloning, platform wire estimate, no mirroring pass, constraints and views for the integrator, ECO rounds on a fresh global route; release run `release-1.1` from an empty build folder | both `SIGNOFF PASS` with the release bars and the record check, 7 of 7 own checks; a second build from empty (run repeat-1.1) gave the same databases |

**Status: 1.2 is the current release and is signed off. Release 1.3 (revision 0x03) is not signed off.**

Revision 0x03 mends a rule that left hot pages unnominated: under 0x01 and 0x02 a page whose count passed
`THRESHOLD` while migration was off, stood above a `THRESHOLD` that was lowered, or lost its count clear at a
full count-clear buffer was never nominated again (0x02 only at a count of 4095). In 0x03 counts saturate at
4094, a nominated page's entry holds the mark 4095 until its count clear, and a counted lookup of an unmarked
page at or above `THRESHOLD` nominates it (interface specification, Counting; review rows R51 and R56 to R63).
The function checks of the head pass: `make function` at `c9d0517` gave bench 16 of 16, coverage 99.48% of
lines and 98.17% of branches, mutants 29 of 30 and 18 of 20 in control, with survivors 6, 93 and 106 proved
unobservable by `make formal` (8 of 8); the fault `exact_count_nomination` fails the bench (1 of 1); `make
reset-x` 36 passed. The three cases fail on the RTL of 0x01 and 0x02 and pass on 0x03 (runs/nomination-0x03.rst).

The layout is not done. Run release-1.3 (`c4fc7d4`, from empty) met timing on the base (flow setup +29.0 ps
at SS, hold +5.2 ps at FF), but its sign-off failed equivalence, because the scan reorder of the tree stage
moved a buffer that also fed functional logic, and slew, on 23 clock-gate SE pins of one test net 1 to 5% over
the limit (runs/runs.rst, release-1.3). The scan reorder is fixed at `4949fb3`, and equivalence passes on the
tree-stage database with it; the SE nets get a buffer for each clock-gate family at `440fde8`. Run int-4 builds
that from empty and has not finished, so the slew fix is not yet seen to work after routing. Until a release run passes, the integration
notes' tables wait for it, and the figures of the delivered revisions are those of release 1.2 below and in
runs/release_table.rst.

Release 1.2 is `a8d0467`. Its release run `release-1.2` was one `make
-j3 signoff SIGNOFF_FLAGS=--release RELEASE=1.2 RELEASE_RUN=release-1.2` in a fresh clone with an empty build
folder, started at 22:12 UTC and ended at 02:51 (4 h 39 min). It gave `SIGNOFF PASS` on `signoff/pmu.toml` (28
passed), `signoff/pmu_eco.toml` (29 passed) and `signoff/pmu_meco.toml` (30 passed), the record check included on
all three, 10 of 10 own checks and `9 passed, 0 failed` for its steps. Every database, netlist and DEF of the base
and the 850 MHz revision is byte-identical to release-1.1's, and those of revision 0x02 to trial meco-2's
(runs/repeat.rst).

Revision 0x02's metal-change scripts (`eco/meco.mk` and the `eco/meco_*`, `eco/splice_def.py`,
`eco/wire_shapes.py`, `eco/check_report.py` and `eco/net_match.py` scripts), its sign-off configuration
`signoff/pmu_meco.toml`, `design_0x02.json` with `scripts/design_revision.py` and its four fault patches stay in
the tree, outside the build and CI. They run at `a8d0467`.

Release 1.1 is `be34e89`: its release run `release-1.1` gave `SIGNOFF PASS` on the base (28 passed) and the 850
MHz revision (29 passed) and 7 of 7 own checks, and run repeat-1.1 from empty wrote the same databases.

Release 1.0 (`1757a97`) was signed off as one build. Its release run gave `SIGNOFF PASS` on both configurations,
but rebuilt from empty (runs clean-2 at `564c585` and v10-build-check at `1757a97`) its base passes and its
850 MHz revision fails the record check (`changed_share` 0.0004147 and 0.0007634 against 0.00029854). The two
builds part at the tree stage, where `optimize_mirroring` broke a tie on two of 25,367 cells differently
(runs/repeat.rst). The 1.1 flow does not mirror.

## Release 1.2: revision 0x02

Revision 0x02 fixes a case in which the hottest pages are shut out of migration for good (interface
specification, Revisions). It is the 1.1 RTL under the define `PMU_REVISION_2`, selected by
`design_0x02.json`, which `scripts/design_revision.py` generates from `design.json`; the 1.1 revisions build
from the same sources with the same synthesis netlist as release-1.1. `make meco` wires 76 spare cells of the
850 MHz database (`eco/meco_patch.txt`) and routes the 162 changed nets on M2 to M4 with every other wire held
(runs/meco.rst). At that commit the bench checked all three changes in both revisions, and four faults put each change back to
1.1 and fail it.

Figures from the release run `release-1.2` at `a8d0467`, against the 850 MHz revision of the same run, unless
the row names another source:

| Figure | 850 MHz revision, run release-1.2 | Revision 0x02, run release-1.2 |
|---|---|---|
| sign-off of the configuration | `SIGNOFF PASS`, 29 passed | `SIGNOFF PASS`, 30 passed (record and faults included) |
| setup SS / TT / FF | +12.6 / +169.8 / +236.6 ps | +12.9 / +169.6 / +236.4 ps |
| hold SS / TT / FF | +10.9 / +7.0 / +5.2 ps | +10.9 / +7.0 / +5.2 ps |
| worst setup at the patched registers, SS (`make meco-paths`) | +342.6 ps (counter bank 3's nomination) | +166.0 ps (counter bank 0's nomination) |
| equivalence | with the 1.1 synthesis | with the synthesis of the fixed RTL, 6 of 6 |
| frozen | logic, ports, pins, pin order, outline, clock tree, placement | base layers, placement, ports, pins, pin order, outline, clock tree (one listed sink), layers V4 to M9: 19 of 19 |
| cells added, removed, resized, moved | 33, 0, 47, 0 against the base | 0, 0, 0, 0 |
| spare cells used | | 76 in eight groups, 7 register D pins rewired |
| nets rerouted, changed masks | 32,206 (every net routed again) | 162; M1 to M4 and V1 to V3 (`reports/masks.rpt`) |
| longest new net | | `meco_qualifier_far_n`, 125.5 um on M2 to M4 |
| routing markers on changed nets | | 46 after routing, 0 after 46 corner extensions (one round) |
| power, drop | 47.14 mW, 0.57% | 47.14 mW, 0.57% |
| clock pin slew, port skew | 43.3 ps, 16.1 ps | 43.3 ps, 16.2 ps |
| port-path hold at FF, in / out | +8.7 / +33.8 ps | +9.0 / +35.5 ps |
| mutants, coverage (function checks of the fixed bench) | 30 of 30, 18 of 20; 99.5% lines, 98.1% branches | 30 of 30, 18 of 20; 99.47% lines, 98.12% branches |

The router skips the corner-spacing and end-of-line rules between a routed wire and the held wires, which the
routing session keeps as special shapes. So each round's result is checked as a whole die, and every corner
marker between a changed and a held wire is mended by extending the changed wire along its track, past the held
corner (`eco/meco_corners.py`); what no extension mends is routed again with keep-outs. Three earlier ways round
it left 21 to 60 markers (runs/meco.rst). The layout picture of the used spares and changed nets is
`runs/release-1.2-meco-spares.png`, the worst paths `runs/release-1.2-meco-paths.txt`.

## Release 1.1: targets and results

Base is the 820 MHz revision, eco the 850 MHz revision, both from the release run `release-1.1` at `be34e89`.
Figures come from the sign-off command's whole run of each configuration unless the row names another source.

| Target | Specification | Base (820 MHz) | Eco (850 MHz) |
|---|---|---|---|
| Core clock | 820 MHz (1219.5 ps), then 850 MHz (1176.5 ps) | setup +31.0 ps SS, +187.6 TT, +252.5 FF | setup +12.6 ps SS, +169.8 TT, +236.6 FF |
| Hold | met at every corner, 8 ps uncertainty | +11.9 ps SS, +6.9 TT, +4.1 FF | +10.9 ps SS, +7.0 TT, +5.2 FF |
| ECO disturbance | at most 5% of the base's instances | | 80 of 55,153 (0.15%): 33 cells added, 47 Vt swaps, 0 moved |
| Frozen and equivalent | outline, pins, macros, clock tree; netlist equivalent | | frozen and equivalence passed |
| L2 request rate | at least 1.0 per cycle | 1.0 | 1.0 |
| Snoop request rate | at least 1.0 per cycle | 1.0 | 1.0 |
| Drain time | at most 32 cycles | 32 | 32 |
| Lookup latency | at most 5 cycles | 4 worst, 3 without conflict | same bench |
| Snoop latency | at most 5 cycles | 5 worst, 3 without conflict | same bench |
| Placed cells | about 50,000 (plan corrected to about 54,000 of logic) | 55,153: 48,578 logic and scan, 3,997 repair and 365 port buffers, 792 spares, 446 hold buffers, 975 tree buffers and gate clones | 55,186 |
| SLVT share | at most 35% | 3.75% (`check_final.tcl`) | 3.83% (`check_final.tcl`) |
| Clock pin slew, port skew | 60 ps; 5% of the period | 43.4 ps; 15.6 ps | 43.3 ps; 16.1 ps |
| Outline | 2:1 at 54% start | die 252.18 x 126.09 um as fixed at RTL freeze; 56.82% of the core | 56.83% |
| Routing layers | M1 to M7 | signal M2 to M7, 506.7 mm, 723,596 vias, DRC and LVS pass | 506.8 mm, 724,665 vias, DRC and LVS pass |
| Static IR drop | at most 3% per rail | 0.55% (3.85 mV) at 46.32 mW | 0.57% (4.01 mV) at 47.14 mW |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 18 of 20 (100%, 90%) | same RTL |
| Coverage | 90% lines and branches | 99.5% lines, 98.1% branches | same RTL |

Figures of 1.0 against 1.1 for both revisions (runs/release.rst, generated from runs/release-1.0.json and
runs/release-1.1.json):

| Figure | 1.0 base (clean-1) | 1.0 eco (eco-1) | 1.1 base (release-1.1) | 1.1 eco (release-1.1) |
|---|---|---|---|---|
| placed cells | 60,293 | 60,302 | 55,153 | 55,186 |
| logic and scan, repair buffers, port buffers | 48,572, 5,404, 365 | | 48,578, 3,997, 365 | 48,578, 4,029, 365 |
| spare cells | none | none | 792 (24 groups of 32 spares and a tie cell) | 792 |
| hold buffers | 2,286 | | 446 | 447 |
| tree cells (buffers, clones) | 3,666 (3,027 buffers, 2,632 of them balance stages) | same tree | 975 (336 buffers, 639 clones; no balance stage) | same tree |
| cell area | 9,115.5 um2 | | 8,691.2 um2 | 8,695.4 um2 |
| clock insertion, tree stage, SS / FF | 489.4 / 327.0 ps | same tree | 339.4 / 209.9 ps | same tree |
| flop skew, tree stage, SS / FF | 51.1 / 57.6 ps | same tree | 49.8 / 42.6 ps | same tree |
| clock latency, skew (sign-off, SS) | n/r | n/r | 299.4 ps, 64.1 ps | 300.6 ps, 60.3 ps |
| setup SS / TT / FF | +53.3 / +206.1 / +276.6 ps | +35.9 / +186.7 / +257.2 ps | +31.0 / +187.6 / +252.5 ps | +12.6 / +169.8 / +236.6 ps |
| hold SS / TT / FF | +7.9 / +8.9 / +4.4 ps | +7.2 / +8.9 / +5.1 ps | +11.9 / +6.9 / +4.1 ps | +10.9 / +7.0 / +5.2 ps |
| port-path hold at FF, input to register / register to output (`make port-hold`) | +4.5 / +40.9 ps (run rep-a, equal to clean-1) | n/r | +9.0 / +34.7 ps | +8.7 / +33.8 ps |
| power, of it clock | 50.69 mW | 51.66 mW | 46.32 mW, 3.37 mW | 47.14 mW, 3.50 mW |
| static drop | 0.78% | 0.81% | 0.55% | 0.57% |
| wire | 505.2 mm | 505.2 mm | 506.7 mm | 506.8 mm |
| ECO changes against the base | | 18 (9 added, 9 Vt swaps) | | 80 (33 added, 47 Vt swaps), 0.15% |

The worst setup path of the base (runs/release-1.1-paths.txt, +31.0 ps at SS) takes its clock from the pin
through the root, two feed repeaters, the spine, a rib, a band node, a tap, two local-tree levels and a leaf
buffer, every one an LVT BUFx*f, 314.6 ps at SS. The worst setup path of the 850 MHz revision
(runs/release-1.1-eco-paths.txt, +12.6 ps at SS) is the input path from `l2_rsp_ready` to
`drain_check_line[0]`, which passes 11 gates before its register (open items). The tree-stage figures are on
placement estimates, and the rest come from the sign-off runs. The base's worst hold at FF (+4.1 ps) is an
internal path, which timing at the slice's top does not change; the paths that the top can change are the port
paths, whose worst hold is in the table.

## Release 1.0: targets and results

Base is the 820 MHz revision (run `clean-1`, commit `432cda0`), eco the 850 MHz revision (run `eco-1`, ECO
scripts at `4b84c57` on the base of clean-1). Figures come from the sign-off command's whole run of each
configuration unless the row names another source. Run clean-2 rebuilt the same scripts with setup +55.0 ps
and hold +3.9 ps (base) and +30.9 / +5.1 ps (eco), 60,284 base cells and 25 changed ECO cells.

| Target | Specification | Base (820 MHz) | Eco (850 MHz) |
|---|---|---|---|
| Core clock | 820 MHz (1219.5 ps), then 850 MHz (1176.5 ps) | setup +53.3 ps SS, +206.1 TT, +276.6 FF | setup +35.9 ps SS, +186.7 TT, +257.2 FF |
| Hold | met at every corner, 8 ps uncertainty | +7.9 ps SS, +8.9 TT, +4.4 FF | +7.2 ps SS, +8.9 TT, +5.1 FF |
| ECO disturbance | at most 5% of the base's instances | | 18 of 60,293 (0.03%): 9 hold buffers added, 9 Vt swaps, 0 moved |
| Frozen and equivalent | outline, pins, macros, clock tree; netlist equivalent | | frozen 7 of 7, equivalence 6 of 6 passed |
| L2 request rate | at least 1.0 per cycle | 1.0 | 1.0 |
| Snoop request rate | at least 1.0 per cycle | 1.0 | 1.0 |
| Drain time | at most 32 cycles | 32 | 32 |
| Lookup latency | at most 5 cycles | 4 worst, 3 without conflict | same bench |
| Snoop latency | at most 5 cycles | 5 worst, 3 without conflict | same bench |
| Placed cells | about 50,000 (plan corrected to about 54,000 of logic) | 60,293: 54,341 logic and scan (with 5,404 repair and 365 port buffers), 2,286 hold buffers, 3,666 tree buffers and gate clones | 60,302 |
| SLVT share | at most 35% | 3.72% (`check_final.tcl`) | 3.73% (`check_final.tcl`) |
| Clock pin slew, port skew | 60 ps; 5% of the period | 41.8 ps; 28.4 ps | 41.8 ps; 28.4 ps |
| Outline | 2:1 at 54% start | die 252.18 x 126.09 um as fixed at RTL freeze; the revised RTL fills 55.13% | unchanged |
| Routing layers | M1 to M7 | signal M2 to M7, 505.2 mm, 850,711 vias, DRC and LVS pass | 505.2 mm, 850,771 vias, DRC and LVS pass |
| Static IR drop | at most 3% per rail | 0.78% (5.43 mV) at 50.69 mW | 0.81% (5.64 mV) at 51.66 mW |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 18 of 20; survivors 93 and 106 proved unobservable (`make formal`) | same RTL |
| Coverage | 90% lines and branches | 99.5% lines, 98.1% branches | same RTL |

The block is flat, so the sign-off's timing is the flat timing of the unit. The SRAM Liberty is typical only,
so every figure that depends on SRAM timing or power is an estimate. The base's worst hold at FF (+4.4 ps) is an
internal shift path (`bank[2].tables.buffer_word[305]` to `[299]`), which timing at the slice's top does not
change. The paths that the top can change are the port paths. At FF on the 1.0 base (`make port-hold`, on the
rebuilt database of run rep-a, which equals clean-1's) the worst input-to-register hold is +4.5 ps
(`copy_cpl_data[7]`) and the worst register-to-output hold +40.9 ps (`ring_out_frame`); every interface is in
doc/integration.rst.

Trial ECO of the freeze condition (run `eco-trial` on route-5, runs/eco.rst): the routed base met 1176.5 ps
unchanged with +9.0 ps at SS, and one round of 9 Vt swaps and 36 hold buffers gave +33.6 ps.

## Building

Tools the project needs, all used where they are installed: the `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD, Verilator, KLayout, and rumur for the
protocol models. The ASAP7 platform comes from the installed flow (`$FLOW_HOME/platforms/asap7`).

| Command | What it does |
|---|---|
| `make ci` | the test command, two lanes side by side: the sign-off function checks (lock, design, bench, coverage, mutants); and the four-state reset run, the flow through placement, the early sign-off on the placed database and the floorplan check |
| `make flow` | synthesis, floorplan, macros, pins, power grid, global placement and scan stitching, spare cells, detailed placement, picture |
| `make cts` | gate clones, scan order by leaf driver, fishbone trunk and local trees, setup and hold repair |
| `make route` | global routing, detailed routing and fill |
| `make gds` | final database, netlist, extraction and GDS |
| `make eco` | the 850 MHz revision: ECO rounds on the routed base (eco/), then its final database; `make eco-gds` streams it |
| `make signoff` | both revisions to GDS, the whole sign-off run of each (`signoff/pmu.toml`, `signoff/pmu_eco.toml`), the own checks on both, the port-path hold reports and the release figures; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv, `--release` applies the release bars |
| `make port-hold` | worst hold of the port paths at FF of both revisions, from the final database and SPEF, one corner a session (`make port-hold-base`, `make port-hold-eco`) |
| `make release-figures` | the figures of every revision of this build for the release table, in build/release_figures.json (`RELEASE` and `RELEASE_RUN` name them); `scripts/release_figures.py table` writes the table |
| `make own-checks` | floorplan, SLVT share and macro clock arrival of both revisions, scan shift through every chain of both, four-state reset run of the RTL, hand-off views of both |
| `make integration-figures` | the generated tables of doc/integration.rst from both revisions' sign-off and port-hold reports, final DEF and netlists (`INTEGRATION_RUN` names the run) |
| `make test-checks` | each own check on a broken copy of the database or the views, which must fail; `TEST_CHECKS=views` runs the views alone |
| `make views` | hand-off views of both revisions: early and late Liberty at SS, TT and FF (a session a corner), abstract LEF, netlists, SPEF per corner, SDC per mode and GDS, in build/pmu/views/base and eco; `make views-base` and `make views-eco` write one each |
| `make pictures` | placed and routed layout and the congestion map |
| `make bench` | the sign-off command's design and bench checks |
| `make function` | the sign-off function checks: lock, design, bench, coverage and mutants |
| `make model` | both protocol models (about five minutes, outside CI) |
| `make formal` | SBY miters of the mutant survivors (6, 93 and 106), each also seen to fail on an observable change (about two minutes, outside CI) |

A stage runs again when the content of its sources changes, not their dates. OpenROAD runs on eight threads,
the repair and ECO rounds on six and the views and port-path hold reports on two, fixed, so that a run repeats
(runs/repeat.rst). In run clean-1 (1.0), `make signoff` took 2 h 11 min from an empty build folder. In trial
int-2 (1.1), with other runs on the machine, the base took 2 h 26 min from an empty folder to GDS: synthesis and
placement 20 min, the tree stage 5, global routing 10, detailed routing 28, three repair rounds 81 and the
final stage and GDS 2. Its sign-off run took 13 min. The release run `release-1.1` took 4 h 12 min from an
empty folder with two other builds beside it: the base to GDS 2 h 59 min, the ECO round 32 min, the pass-on
round and the ECO's GDS 9 min, both sign-off runs, the own checks, the port-path hold and the figures 32 min.

`build/` holds every generated file; it may be a link to a folder elsewhere.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, and the own model of the register-file macro |
| tb/ | self-checking testbench and reference model of revision 0x03 |
| tests/ | inputs of the own checks: reset and scan-shift benches, cell models, miters of the mutant survivors, fault patches |
| model/ | Murphi protocol models |
| constraints/ | SDC by mode (`func`, `shift`) and the 850 MHz functional mode (`func_eco`) |
| flow/ | Tcl flow, one file per stage, and the views' make file |
| eco/ | ECO rounds and final stage of the 850 MHz revision; the metal-change scripts of revision 0x02 (outside the build, below) |
| scripts/ | the project's own checks |
| signoff/ | sign-off configurations of both revisions (and of revision 0x02, outside the build), locked limits |
| doc/ | specification (`interface.rst`), plan, design review, integration notes (`integration.rst`) |
| runs/ | run table, run records and pictures |

## Own checks

The sign-off command does not measure these, so the project has its own scripts, each seen to fail on a broken
copy (`make test-checks`):

| Check | Script | 1.0 base, run `clean-1` | 1.0 eco, release run of `v1.0` | 1.1 base, run `release-1.1` | 1.1 eco, run `release-1.1` | 0x02, run `release-1.2` |
|---|---|---|---|---|---|---|
| start utilization, outline, macro places, pin sides and order, layers, scan chains | scripts/check_floorplan.tcl | 17 passed | shared placement | 17 passed, 96 spare flops apart from the chains | shared placement | shared placement |
| SLVT share, clock insertion and skew by group, macro clock arrival | scripts/check_final.tcl | 4 passed: SLVT 3.72%, all 14 macro clock pins inside -75 to +25 ps | 4 passed: SLVT 3.73%, same clock | 4 passed: SLVT 3.75%, macro clock pins -31.6 to -15.8 ps from the flop mean at SS | 4 passed: SLVT 3.83%, same clock | 4 passed: SLVT 3.83%, same clock |
| scan shift through all nine chains of the final netlist; since 1.2 each chain's flops in the reported order, first and last included | scripts/check_scan_shift.sh | 12 passed, self-test 3 passed (lengths only) | 12 passed (lengths only) | 12 passed, self-test 3 passed (lengths only) | 12 passed (lengths only) | 13 passed, flop by flop (the 1.2 base and 850 MHz netlists too); self-test 6 passed on the base, with a swapped pair and a used spare |
| no unknown control output after reset, four-state Icarus | scripts/check_reset_x.sh | 36 passed | same RTL | 36 passed | same RTL | 36 passed on the fixed RTL (`make reset-x-0x02`) |
| hand-off views of both revisions: every file, ports against the RTL and both netlists, setup and hold arcs, early within late, corner order, SDC of both modes with the core period | scripts/check_views.py | passed, 15 files | passed, 15 files | base: 15 files passed, libraries named by revision and corner, clock latency derated | eco: 15 files passed | meco: 15 files passed, libraries named by revision and corner |

## Open items

- Release 1.3 is not laid out to a pass. Run release-1.3 failed the base's equivalence and slew checks; the flow
  fixes (`4949fb3`, `440fde8`) are in run int-4, which has not finished, and the slew fix is not yet seen to work. No 1.3
  sign-off, ECO, own check, view or release figure exists, and the integration notes' tables wait for the run.
- A page whose count clear was lost waits for its bank's queued nominations before it is nominated again, so
  under a lasting overload that keeps the queue full with pages of its bank it is not nominated (review row R56,
  serious, no fix in 0x03). Deferring nominations instead of dropping them would remove lost clears, but needs
  room for about twelve nominations in flight, more than the input buffer holds.
- The bench checks the unit's nominations exactly only where the model knows every counter word; elsewhere it
  holds `NOMINATIONS` to a lower bound from the words it knows, and a clear's landing is taken within a 64-cycle
  window of the bench's own (runs/nomination-0x03.rst). Only seed 1 was run for the new cases.
- Survivor 6 is listed by the sign-off whenever its idle-pin analysis times out; `make formal` proves it
  unobservable with scan enable low, in two miters (runs/survivors.rst).
- The 850 MHz revision of 1.0 does not repeat from its commit: v10-build-check (`make signoff
  SIGNOFF_FLAGS=--release` from empty at `1757a97`) gave `SIGNOFF PASS` on the base (setup +52.0 ps SS, hold
  +1.9 ps FF, 60,257 cells) and `SIGNOFF FAIL` on the record check of the 850 MHz revision (`changed_share`
  0.0007634 against 0.00029854). 1.0 still builds from its commit, and its release figures are those of the
  build clean-1 with eco-1 (runs/release.rst). 1.1 replaces it.
- The ECO round routes every net again, not only the nets of its new cells, so every wire of the 850 MHz revision
  may differ from the base's. The resizer would otherwise build its trees from the detailed wires, which broke on
  the 1.1 base (runs/eco.rst).
- The ECO reaches +13.8 ps of setup at SS after routing (+12.6 ps at sign-off), under the 30 ps that its repair
  aims at, on the input path from `l2_rsp_ready`. A round whose input meets timing passes it on, because each
  round routes every net again (eco-2, eco-4).
- The repair rounds of the base (`flow/repair.tcl`) read the constraints before any parasitics, so their port
  budgets count from a reference register picked without wire delays; the ECO round read them so too until
  eco-8, and timed the input paths 7.9 ps better than the sign-off did. The base's worst setup path at sign-off
  is a register path (+31.0 ps). The 0x03 base keeps the repair rounds as they are.
- The clock trunk is trimmed against SS arrivals only, so the taps spread 18 ps at FF (review row R33). The
  clock-power budget and its measurement are on different bases (R38). The ASAP7 technology LEF has no current
  limits, so the trunk has no electromigration check (R39).
- The repair rounds still add a buffer under a leaf driver where the routed leaf wire sets the clock-pin slew
  (20 in the 1.1 base), which adds a stage to those flops (R35).
- Each spare group's 73 inputs hang on one tie cell (R40). Revision 0x02's reused flop stays off the scan chains
  (R47), so its set logic and the flop are not covered by scan.
- The `pmu_meco` rows of `runs/signoff.csv` come from trial meco-2's sign-off run, which wrote the same databases
  as release-1.2. v1.1 was not built again from `be34e89`; release-1.2 rebuilt its databases byte for byte from
  `a8d0467`.
- The bench does not run a copy error or a release against a queue head of the same slot (R48).
- The shift SDC keeps its 1219.5 ps bound on the crossings in both revisions.
- `l2_rsp_ready` still passes 11 gates before a register, because it must feed the drain check.
- The register file has no debug access to the tables, which the plan mentions.
- A queue drop that finds the eight-entry count-clear buffer full loses its count clear (specified); the page's
  entry keeps its mark until its bank has no nomination outstanding.
- The SRAM Liberty is typical only, so SRAM timing and power are estimates.
