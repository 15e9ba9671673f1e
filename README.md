# Samarskite-PMU

Samarskite-PMU is the page-migration coherence shadow unit of one GPU L2 slice. It counts GPU accesses to
host-resident 4 KB pages, nominates hot pages, drains their lines from the slice, has the copy engine move them
to device memory and commits a remap, so that later lookups and host snoops see the page at its device frame.
It is one flat ASAP7 block, `pmu`, with twelve 256x64 SRAMs and one 64x64 register file, signed off at 820 MHz and
taken to 850 MHz by timing ECO on the routed database. Both revisions are handed to the slice integrator
(doc/integration.rst). The current release, 1.4, is functional revision 0x04, the RTL at the head of main.

![Routed pmu](runs/release-1.4-route.png)

The picture is the routed base of release 1.4 (run `release-1.4`), signal wires on M2 to M7. Macros stand in
columns along the north edge with their pins facing three logic channels, the queue macro at the head of the
centre channel, and every wide interface has its pins on the south edge. `runs/release-1.4-congestion.png` is
the global-route congestion map of the same build. Pictures of earlier releases are listed in runs/release.rst.

## Releases

| Release | Commit | What it is | Verdicts |
|---|---|---|---|
| 1.4 | `68371d5` | revision 0x04 (a queue drop's count clear is never lost: the counter bank clears the dropped entry itself; a marked entry never nominates; `STATUS[10]` reads 0, `IDENTITY` 0x04), laid out anew at 820 MHz and by ECO at 850 MHz; release run `release-1.4` | both `SIGNOFF PASS` with the release bars and the record check (29 passed each), 7 of 7 own checks; both revisions' databases equal those of run int-6, a separate build from empty |
| 1.3 | `810bb0a` | revision 0x03 (a page at or above `THRESHOLD` is nominated by a later counted lookup wherever its count came from, `STATUS[10]`, `IDENTITY` 0x03), laid out anew at 820 MHz and by ECO at 850 MHz; release run `release-1.3b` | both `SIGNOFF PASS` with the release bars and the record check (29 passed each), 7 of 7 own checks; the base equals that of run int-5, a separate build from empty |
| 1.2 | `a8d0467` | revision 0x02 (nomination at 4095, `STATUS[10]` clear lost, `IDENTITY` 0x02) as a metal-only change of the 850 MHz revision on its spare cells, beside the unchanged 1.1 revisions; release run `release-1.2` from an empty build folder | all three `SIGNOFF PASS` with the release bars and the record check, 10 of 10 own checks; the 1.1 revisions' databases equal release-1.1's |
| 1.1 | `be34e89` | spare cells, fishbone clock distribution, scan order after cloning, platform wire estimate, no mirroring pass, constraints and views for the integrator, ECO rounds on a fresh global route; release run `release-1.1` from an empty build folder | both `SIGNOFF PASS` with the release bars and the record check, 7 of 7 own checks; a second build from empty (run repeat-1.1) gave the same databases |
| 1.0 | `1757a97` (tag `v1.0` in the working repository; the landed main does not carry the tag) | base of run clean-1 (`432cda0`), 850 MHz revision of run eco-1 (`4b84c57`), release run on `1757a97` | both `SIGNOFF PASS` as built; rebuilt from a clean checkout (run clean-2), the 850 MHz revision fails the record check |

**Status: 1.4 is the current release and is signed off: the release run `release-1.4` at `68371d5` gave `SIGNOFF PASS` on both revisions with the release bars (29 passed each, the record check included), and the own checks passed 7 of 7.**

Revision 0x04 loses no count clear. The queue tells the nominating counter bank of each drop and the bank
clears that entry itself, a popped page's clear goes through the queue's clear buffer, and a marked entry never
nominates (interface specification, Counting and Hot-page queue; review rows R56 and R57). `STATUS[10]` reads
0. The two directed cases of this rule fail on the RTL of 0x03 and pass on 0x04 (runs/nomination-0x04.rst).
`make formal` proves survivors 6, 93 and 109 unobservable (8 of 8), and `make reset-x` passed 36.

Release 1.4 is built anew from the synthesis of 0x04. Both revisions come from one build that began with an
empty build folder in a clone of `3f3ace1`: its repair rounds and later base stages ran at `f23af47` and its ECO
rounds at `0be1beb`, and make's content stamps kept every stage when the release run followed at `68371d5`.
The release run `release-1.4` is `make signoff SIGNOFF_FLAGS=--release RELEASE=1.4 RELEASE_RUN=release-1.4` at
`68371d5` on that build folder (runs/release.rst). Its databases of both revisions are byte-identical to those
of run int-6, a build of its own from an empty folder (runs/repeat.rst, runs/runs.rst).

The ECO of 1.4 takes two rounds. Round 1 repairs setup and hold and routes every net again; its routing took
the five loads of one long net over the slew limit, so the second round is a touch-up round that buffers that
net at its driver and routes only the changed nets (`eco/round.tcl`).

Revision 0x02's metal-change scripts (`eco/meco.mk` and the `eco/meco_*`, `eco/splice_def.py`,
`eco/wire_shapes.py`, `eco/check_report.py` and `eco/net_match.py` scripts), its sign-off configuration
`signoff/pmu_meco.toml`, `design_0x02.json` with `scripts/design_revision.py` and its four fault patches stay in
the tree, outside the build and CI. They run at `a8d0467`. The records, targets tables and figures of releases
1.0 to 1.3 are in runs/release.rst.

## Release 1.4: targets and results

Base is the 820 MHz revision, eco the 850 MHz revision, both from the release run `release-1.4`. Figures come
from the sign-off command's whole run of each configuration unless the row names another source.

| Target | Specification | Base (820 MHz) | Eco (850 MHz) |
|---|---|---|---|
| Core clock | 820 MHz (1219.5 ps), then 850 MHz (1176.5 ps) | setup +21.8 ps SS, +149.1 TT, +208.1 FF | setup +24.2 ps SS, +151.6 TT, +212.3 FF |
| Hold | met at every corner, 8 ps uncertainty | +11.8 ps SS, +9.1 TT, +4.9 FF | +10.7 ps SS, +10.3 TT, +4.6 FF |
| ECO disturbance | at most 5% of the base's instances | | 114 of 55,634 (0.20%): 30 cells added, 84 Vt swaps, 0 moved |
| Frozen and equivalent | outline, pins, macros, clock tree; netlist equivalent | equivalence 6 of 6 | frozen 7 of 7, equivalence 6 of 6 |
| L2 request rate | at least 1.0 per cycle | 1.0 | 1.0 |
| Snoop request rate | at least 1.0 per cycle | 1.0 | 1.0 |
| Drain time | at most 32 cycles | 32 | 32 |
| Lookup latency | at most 5 cycles | 4 worst, 3 without conflict | same bench |
| Snoop latency | at most 5 cycles | 5 worst, 3 without conflict | same bench |
| Placed cells | about 50,000 (plan corrected to about 54,000 of logic) | 55,634: 49,034 logic and scan, 3,945 repair and 363 port buffers, 825 spares, 456 hold buffers, 1,011 tree cells | 55,664 |
| SLVT share | at most 35% | 3.80% (`check_final.tcl`) | 3.95% (`check_final.tcl`) |
| Clock pin slew, port skew | 60 ps; 5% of the period | 59.1 ps; 17.3 ps | 44.0 ps; 16.8 ps |
| Outline | 2:1 at 54% start | die 252.18 x 126.09 um as fixed at RTL freeze; 57.40% of the core | 57.41% |
| Routing layers | M1 to M7 | signal M2 to M7, 519.9 mm, 728,723 vias, DRC and LVS pass | 519.5 mm, 728,133 vias, DRC and LVS pass |
| Static IR drop | at most 3% per rail | 0.69% (4.84 mV) at 46.92 mW | 0.70% (4.91 mV) at 47.77 mW |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 18 of 20 (100%, 90%) | same RTL |
| Coverage | 90% lines and branches | 99.49% lines, 98.23% branches | same RTL |

The worst setup path of the base (runs/release-1.4-paths.txt, +21.8 ps at SS) runs from
`bank[0].tables.match_hit[2]` to `l2_pipe.entry_data[100]`, and that of the 850 MHz revision
(runs/release-1.4-eco-paths.txt, +24.2 ps at SS) from `ack_line[0]` to `copies.copy_order.slot[22]`. Both take
their clock through the root, two feed repeaters, the spine and a rib, then a channel or band node, a tap, two
local-tree levels and a leaf buffer; the base's launch clock also passes a buffer that a repair round put under
its leaf driver. The worst hold at FF is an internal path in both revisions, which timing at the slice's top
does not change: +4.9 ps from `tracker.slot_busy[844]` to `tracker.slot_busy[840]` in the base and +4.6 ps from
`counter[1].counts.queue_entry[6].page[7]` to `counter[1].counts.queue_entry[7].page[14]` in the 850 MHz
revision. The port-path hold at FF (`make port-hold`) is +10.7 ps in and +34.8 ps out on the base, and
on the 850 MHz revision +9.1 / +35.4 ps; doc/integration.rst has every interface.

The block is flat, so the sign-off's timing is the flat timing of the unit. The SRAM Liberty is typical only,
so every figure that depends on SRAM timing or power is an estimate. The generated figures of 1.4 beside those
of 1.0 to 1.3 are in runs/release_table.rst, and the port-path hold and clock figures for the slice in
doc/integration.rst.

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
| `make repair` | repair rounds on extracted parasitics (setup, hold, slew, clock-pin slew), each routed again |
| `make test-enable` | split of each test enable net with a load within 10% of the slew limit, and one more routing of the repaired base |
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
| `make formal` | SBY miters of the mutant survivors (6, 93 and 109), each also seen to fail on an observable change (about two minutes, outside CI) |

A stage runs again when the content of its sources changes, not their dates. OpenROAD runs on eight threads,
the repair and ECO rounds on six and the views and port-path hold reports on two, fixed, so that a run repeats
(runs/repeat.rst). The build of release 1.3, with another build beside it, took 2 h 40 min from an empty folder
to the base's GDS: synthesis and placement 14 min, the tree stage 10, global routing 7, detailed routing and
fill 24, the four repair rounds 1 h 41 and the final stage and GDS 4; the test enable stage, new in 1.4, took
27 min in run int-6. In the build of release 1.4 the ECO round took 38 min, the touch-up round 16 and the ECO's
final stage and GDS 2, and the release run itself (both sign-off runs, the own checks, the views, the port-path
hold reports and the figures) took 53 min.

`build/` holds every generated file; it may be a link to a folder elsewhere.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, and the own model of the register-file macro |
| tb/ | self-checking testbench and reference model of revision 0x04 |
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
copy (`make test-checks`: 24 of 24 cases as expected on the databases and views of the 1.4 release build). Earlier releases'
results are in runs/release.rst.

| Check | Script | 1.4 base, run `release-1.4` | 1.4 eco, run `release-1.4` |
|---|---|---|---|
| start utilization, outline, macro places, pin sides and order, layers, scan chains | scripts/check_floorplan.tcl | 17 passed, 100 spare flops apart from the chains | shared placement |
| SLVT share, clock insertion and skew by group, macro clock arrival | scripts/check_final.tcl | 4 passed: SLVT 3.80%, macro clock pins -37.3 ps at worst from the flop mean at SS | 4 passed: SLVT 3.95%, macro clock pins -36.5 ps at worst |
| scan shift through all nine chains of the final netlist, each chain's flops in the reported order | scripts/check_scan_shift.sh | 13 passed, flop by flop; self-test 6 passed | 13 passed, flop by flop |
| no unknown control output after reset, four-state Icarus | scripts/check_reset_x.sh | 36 passed | same RTL |
| hand-off views of both revisions: every file, ports against the RTL and both netlists, setup and hold arcs, early within late, corner order, SDC of both modes with the core period | scripts/check_views.py | base: 15 files passed, libraries named by revision and corner, clock latency derated | eco: 15 files passed |

## Open items

- The bench checks the unit's nominations exactly only where the model knows every counter word; elsewhere it
  holds `NOMINATIONS` to a lower bound from the words it knows. A counter word that a lookup reaches after its
  page's nomination has ended is unknown to the model, since the specification leaves the order of that lookup
  and the count clear free. The two directed cases of 0x04 check `NOMINATIONS` as the expected count plus the
  rise of `SLOT_REFUSALS`, so a unit that nominated a queued page again and had it refused would pass them; the
  check that a page counted 4095 times while queued is nominated once covers that rule (runs/nomination-0x04.rst).
- The counter bank's wait on its dropped-entry buffer (`drop_room`) never binds, because unmarking goes ahead of
  increments; no bench result changes without it. It stays in the laid-out RTL of 0x04 as a redundant guard.
- Survivor 6 is listed by the sign-off whenever its idle-pin analysis times out; `make formal` proves it
  unobservable with scan enable low, in two miters (runs/survivors.rst).
- The base's worst register clock pin slew at sign-off is 59.1 ps (TT, `tracker.entry[0].frame[2]`), against the
  60 ps limit. The repair rounds of int-6 ended with two pins over 60 ps by their own SS figure (up to 66.2 ps);
  the test enable stage then routed every net again, and the sign-off, which reads this limit at TT, passed
  every pin.
- The core clock's register pins spread from 283.6 to 379.5 ps at SS in the 0x04 base (skew 95.9 ps, against
  64.6 ps in 1.3), and the tree stage's flop skew rose from 47.1 to 73.3 ps. The repair
  rounds of int-6 gave 27 leaf nets buffers of their own (runs/runs.rst), each a stage more for its flops
  (R35): the base's worst setup path launches from such a flop at 357.5 ps. The latest pins were not traced,
  and the tree stage's rise was not looked into. Setup and hold are met with it.
- The 850 MHz revision's worst hold at FF (+4.6 ps, an internal path) is under the 5 ps that the ECO round's
  hold repair aims at, the margin that the project keeps for the difference between the block alone and the
  slice's flat timing; the base had +4.9 ps there, and round 1's routing of every net moved it
  (doc/integration.rst).
- The 850 MHz revision of 1.0 does not repeat from its commit: v10-build-check (`make signoff
  SIGNOFF_FLAGS=--release` from empty at `1757a97`) gave `SIGNOFF PASS` on the base (setup +52.0 ps SS, hold
  +1.9 ps FF, 60,257 cells) and `SIGNOFF FAIL` on the record check of the 850 MHz revision (`changed_share`
  0.0007634 against 0.00029854). 1.0 still builds from its commit, and its release figures are those of the
  build clean-1 with eco-1 (runs/release.rst). 1.1 replaces it.
- The ECO's first round routes every net again, not only the nets of its new cells, so every wire of the 850 MHz
  revision may differ from the base's. The resizer would otherwise build its trees from the detailed wires, which
  broke on the 1.1 base (runs/eco.rst). A touch-up round after it routes only the changed nets: while it routes,
  the 13 trunk nets that keep their wires go without their non-default rule, because the router judged their
  own pin stubs by the rule's doubled spacing once they were read back (23 markers in int-6); the sign-off's
  routing check also holds such nets to the layer's spacing. On a pin without an access point (DRT-1231) the
  touch-up round takes that pin's net off as well and routes again, at most six times; in the release build it
  routed at the first attempt.
- The ECO of 1.4 reaches +24.2 ps of setup at SS after routing and at sign-off, under the 30 ps that its repair
  aims at (a register path, `ack_line[0]` to `copies.copy_order.slot[22]`). A round whose input meets timing
  passes it on, because a repair round routes every net again (eco-2, eco-4).
- Test enable nets whose load stands within 10% of the slew limit on the extracted database are split by the
  base's test enable stage (1 net in 0x04) and by the ECO round (2 nets in 0x04, 3 in 0x03), because the resizer
  times those nets on placement estimates. Logic nets near the limit are left to the resizer; in 0x04 one logic
  net went over the limit in round 1's routing, and the touch-up round buffered it.
- The sign-off's rtl check settles 34,670 of its 34,707 compare points by proof; the other 37 rest on 20,000
  random cycles (both revisions).
- The repair rounds of the base (`flow/repair.tcl`) read the constraints before any parasitics, so their port
  budgets count from a reference register picked without wire delays; the ECO round read them so too until
  eco-8, and timed the input paths 7.9 ps better than the sign-off did. The 0x04 base's worst setup path at
  sign-off is a register path (+21.8 ps, `bank[0].tables.match_hit[2]` to `l2_pipe.entry_data[100]`), and the
  base keeps the repair rounds as they are.
- The clock trunk is trimmed against SS arrivals only, so the taps spread 18 ps at FF (review row R33). The
  clock-power budget and its measurement are on different bases (R38). The ASAP7 technology LEF has no current
  limits, so the trunk has no electromigration check (R39).
- The repair rounds still add a buffer under a leaf driver where the routed leaf wire sets the clock-pin slew
  (20 in the 1.1 base), which adds a stage to those flops (R35); the 0x04 base's worst setup path launches from
  such a flop.
- Each spare group's 73 inputs hang on one tie cell (R40). Revision 0x02's reused flop stays off the scan chains
  (R47), so its set logic and the flop are not covered by scan.
- The `pmu_meco` rows of `runs/signoff.csv` come from trial meco-2's sign-off run, which wrote the same databases
  as release-1.2. v1.1 was not built again from `be34e89`; release-1.2 rebuilt its databases byte for byte from
  `a8d0467`.
- The bench does not run a copy error or a release against a queue head of the same slot (R48).
- The shift SDC keeps its 1219.5 ps bound on the crossings in both revisions.
- `l2_rsp_ready` still passes 11 gates before a register, because it must feed the drain check.
- The register file has no debug access to the tables, which the plan mentions.
- The SRAM Liberty is typical only, so SRAM timing and power are estimates.
