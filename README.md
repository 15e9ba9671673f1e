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
notes' tables wait for it, and the figures of the delivered revisions are those of release 1.2 in
runs/release.rst, which holds the records, targets tables and figures of releases 1.0 to 1.2.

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
| eco/ | ECO rounds and final stage of the 850 MHz revision; the metal-change scripts of revision 0x02 (outside the build) |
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
