# Samarskite-PMU

Samarskite-PMU is the page-migration coherence shadow unit of one GPU L2 slice. It counts GPU accesses to
host-resident 4 KB pages, nominates hot pages, drains their lines from the slice, has the copy engine move them
to device memory and commits a remap, so that later lookups and host snoops see the page at its device frame.
It is one flat ASAP7 block, `pmu`, with twelve 256x64 SRAMs and one 64x64 register file, built for 820 MHz and
then to be taken to 850 MHz by timing ECO.

![Routed pmu](runs/route.png)

The picture is the routed design of run `route-3` (see runs/), signal wires on M2 to M7. Macros stand in columns
along the north edge with their pins facing three logic channels, and every wide interface has its pins on the
south edge. `runs/congestion.png` is the global-route congestion map of the same run.

**Status: not signed off.** The first full pass (run `route-3`) is routed, streamed to GDS and has been through the
whole sign-off run in both modes: `SIGNOFF OPEN`, with routing, slack, clocks and electrical open in
signoff/pending. Setup misses by 280.1 ps and hold by 122.6 ps on the routed database, which has had no timing
repair on routed parasitics yet. The RTL is frozen at `81ce8ca` (doc/plan.rst, RTL freeze). The 850 MHz ECO has
not started.

## Targets and results

| Target | Specification | Measured | Commit and run |
|---|---|---|---|
| Core clock, base | 820 MHz (1219.5 ps) | routed: setup -280.1 ps at SS (1,405 endpoints), +68.6 ps at TT; not met | ed3fde6, run `route-3`, whole sign-off |
| Hold | met at every corner | routed: -122.6 ps at SS, -118.0 ps at FF (911 endpoints); not met | ed3fde6, run `route-3`, whole sign-off |
| Core clock, ECO | 850 MHz (1176.5 ps) | not started | |
| L2 request rate | at least 1.0 per cycle | 1.0 | ed3fde6, sign-off `bench` |
| Snoop request rate | at least 1.0 per cycle | 1.0 | ed3fde6, sign-off `bench` |
| Drain time | at most 32 cycles | 32 | ed3fde6, sign-off `bench` |
| Lookup latency | at most 5 cycles | 4 worst, 3 without conflict | ed3fde6, sign-off `bench` |
| Snoop latency | at most 5 cycles | 5 worst, 3 without conflict | ed3fde6, sign-off `bench` |
| Placed cells | about 50,000 | 51,294 at placement; 59,699 routed: 46,645 logic and scan, 6,116 hold buffers, 2,260 tree cells, 4,313 repair cells, 365 port buffers | ed3fde6, runs `place-4`, `cts-4`, `route-3` |
| SLVT share | at most 35% | 4.35% of 59,699 cells | ed3fde6, run `route-3`, `make check-final` |
| Outline | 2:1 at 54% start | die 252.18 x 126.09 um, core 247.86 x 123.93 um, 54.11% | ed3fde6, `make check-floorplan` |
| Routing layers | M1 to M7 | signal M2 to M7, supply pins M7, nothing above; 6 M4 spacing markers | ed3fde6, run `route-3`, sign-off `routing` |
| Static IR drop | at most 3% per rail | 0.54% (3.8 mV) at 47.35 mW, fed at 138 points per rail on M7 | ed3fde6, run `route-3`, sign-off `ir` |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 18 of 20; survivors 93 and 106 proved unobservable | sign-off `mutants`, `make formal` (runs/survivors.rst) |
| Coverage | 90% lines and branches | 99.5% lines, 98.1% branches; in CI | sign-off `coverage` |

Routed figures come from the sign-off command's whole run on `build/pmu/6_final.odb` and `6_final.gds`, recorded in
runs/signoff.csv. The block is flat, so that timing is the flat timing of the unit. The SRAM Liberty is typical
only, so every figure that depends on SRAM timing or power is an estimate.

## Building

Tools the project needs, all used where they are installed: the `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD, Verilator, KLayout, and rumur for the
protocol models. The ASAP7 platform comes from the installed flow (`$FLOW_HOME/platforms/asap7`).

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off function checks (lock, design, bench, coverage, mutants), the four-state reset run, the flow through placement, the early sign-off on the placed database and the floorplan check |
| `make flow` | synthesis, floorplan, macros, pins, power grid, global and detailed placement, picture |
| `make cts` | clock tree, setup and hold repair |
| `make route` | global routing, detailed routing and fill |
| `make gds` | final database, netlist, extraction and GDS |
| `make signoff` | everything to GDS, the whole sign-off run, then the own checks; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make own-checks` | floorplan, SLVT share and macro clock arrival, scan shift through every chain, four-state reset run, hand-off views |
| `make test-checks` | each own check on a broken copy of the database or the views, which must fail; `TEST_CHECKS=views` runs the views alone |
| `make views` | early and late Liberty at SS, TT and FF (a session a corner), abstract LEF, netlists, SPEF, SDC and GDS in build/pmu/views/base; `VIEW_REVISION=eco` for the 850 MHz revision |
| `make pictures` | placed and routed layout and the congestion map |
| `make bench` | the sign-off command's design and bench checks |
| `make model` | both protocol models (about five minutes, outside CI) |
| `make formal` | SBY miters of the two mutant survivors, each also seen to fail on an observable change (about a minute, outside CI) |

A stage runs again when the content of its sources changes, not their dates. The flow to GDS takes about 80 minutes on
eight threads (route-3: placement 12, clock tree 8, global route 21, detailed route 30), and the whole sign-off run about 16 minutes.

`build/` holds every generated file; it may be a link to a folder elsewhere.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, and the own model of the register-file macro |
| tb/ | self-checking testbench and reference model |
| tests/ | inputs of the own checks: reset and scan-shift benches, cell models, miters of the mutant survivors |
| model/ | Murphi protocol models |
| constraints/ | SDC by mode (`func`, `shift`) |
| flow/ | Tcl flow, one file per stage |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits and pending list |
| doc/ | specification (`interface.rst`), plan, design review |
| runs/ | run table, run records and pictures |

## Own checks

The sign-off command does not measure these, so the project has its own scripts, each seen to fail on a broken
copy (`make test-checks`):

| Check | Script | Result on run `route-3` |
|---|---|---|
| start utilization, outline, macro places, pin sides and order, layers, scan chains | scripts/check_floorplan.tcl | 17 passed |
| SLVT share, clock insertion and skew by group, macro clock arrival | scripts/check_final.tcl | SLVT 4.35%; macro clock arrival fails (queue read clock 126.2 ps late at SS) |
| scan shift through all nine chains of the final netlist | scripts/check_scan_shift.sh | 12 passed |
| no unknown control output after reset, four-state Icarus | scripts/check_reset_x.sh | 36 passed |
| hand-off views: ports against the RTL and the netlist, setup and hold arcs, early within late, corner order | scripts/check_views.py | passed, six views |

## Open items

- signoff/pending: setup -280.1 ps and hold -122.6 ps on the routed database, 587 slew misses, clock pin slew
  128.1 ps (limit 60) and port register skew 62.0 ps (limit 61.0), and 6 M4 spacing markers where the stacked
  macros of a column abut. No stage repairs timing on routed parasitics yet.
- Routed wire is 564 mm against a placement HPWL of about 400 mm, and global-route and routed timing read about
  300 ps worse than the placement estimate. The cause of the detours is not found yet.
- The queue macro's clocks miss the plan's window (read clock 126.2 ps late on the routed database, write clock
  104 ps early after the tree); the flow's clock report counts only 13 macro clock pins and leaves out `wclk`.
- The 850 MHz ECO revision has not started, and the trial ECO that the freeze condition asks for has not run.
- The clock tree path arcs of the hand-off views are `write_timing_model`'s latency without derates. The
  other arcs carry the SDC's derates (doc/plan.rst).
- The eco revision of the views needs build/pmu_eco and `constraints/func_eco.sdc`, which the ECO rounds have
  not written yet.
- The crossing entries name two nets by their synthesized names (`copies.tables_ready`, `ring.error_header`),
  which a new synthesis may change.
- `l2_rsp_ready` drives about 17 gates of pipe logic before a register. Placement needs one setup repair pass
  for it (run `place-3`), and the plan asks for every input to be registered at the port.
- The clock gate wrapper uses the RVT integrated clock gate, while flops and clock buffers are LVT.
  `ring_node` and `pmu_registers` use plain enable flops without clock gates.
- The register file has no debug access to the tables, which the plan mentions.
- A queue drop that finds the eight-entry count-clear buffer full loses its count clear (stated in the
  specification).
- The grid in doc/plan.rst was sized with the flow's own drop estimate at 119 mW. The sign-off command's run
  reads 47.35 mW on the workload and 0.54% drop, so the grid has room that a later pass may give back to routing.
