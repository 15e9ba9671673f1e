# Samarskite-PMU

Samarskite-PMU is the page-migration coherence shadow unit of one GPU L2 slice. It counts GPU accesses to
host-resident 4 KB pages, nominates hot pages, drains their lines from the slice, has the copy engine move them
to device memory and commits a remap, so that later lookups and host snoops see the page at its device frame.
It is one flat ASAP7 block, `pmu`, with twelve 256x64 SRAMs and one 64x64 register file, built for 820 MHz and
then to be taken to 850 MHz by timing ECO.

![Routed pmu](runs/route.png)

The picture is the routed design of run `route-5` (see runs/), signal wires on M2 to M7. Macros stand in columns
along the north edge with their pins facing three logic channels, the queue macro at the head of the centre
channel, and every wide interface has its pins on the south edge. `runs/congestion.png` is the global-route
congestion map of the same run.

**Status: the 820 MHz base passes sign-off on run `route-5`.** `signoff run signoff/pmu.toml --record` on the
database of route-5 gave `SIGNOFF PASS` (28 passed, both modes, SS, TT and FF), signoff/pending is empty and every
own check passes. Route-5 was built stage by stage from the scripts committed at `8423edf` (placement on six
threads, the tree on four, detailed routing on eight, the repair stage on six), not yet by one clean `make
signoff` at the pinned thread counts, and the trial ECO to 850 MHz that the freeze condition asks for has not
run, so the base is not yet frozen. The 850 MHz revision has not started.

## Targets and results

| Target | Specification | Measured | Commit and run |
|---|---|---|---|
| Core clock, base | 820 MHz (1219.5 ps) | setup +52.0 ps at SS, +217.5 at TT, +289.5 at FF | 8423edf, run `route-5`, whole sign-off |
| Hold | met at every corner | +1.7 ps at SS, +4.9 at TT, +1.9 at FF | 8423edf, run `route-5`, whole sign-off |
| Core clock, ECO | 850 MHz (1176.5 ps) | not started | |
| L2 request rate | at least 1.0 per cycle | 1.0 | ed3fde6, sign-off `bench` |
| Snoop request rate | at least 1.0 per cycle | 1.0 | ed3fde6, sign-off `bench` |
| Drain time | at most 32 cycles | 32 | ed3fde6, sign-off `bench` |
| Lookup latency | at most 5 cycles | 4 worst, 3 without conflict | ed3fde6, sign-off `bench` |
| Snoop latency | at most 5 cycles | 5 worst, 3 without conflict | ed3fde6, sign-off `bench` |
| Placed cells | about 50,000 (plan corrected to about 54,000 of logic) | 60,257: 54,322 logic and scan with repair and port buffers, 2,142 hold buffers, 3,666 tree buffers and gate clones (before the repair round, which added 127) | 8423edf, run `route-5` |
| SLVT share | at most 35% | 3.73% | 8423edf, run `route-5`, `check_final.tcl` |
| Outline | 2:1 at 54% start | die 252.18 x 126.09 um as fixed at RTL freeze (54.11%); the revised RTL fills 55.13% of it | 8423edf, `check_floorplan.tcl` |
| Routing layers | M1 to M7 | signal M2 to M7, nothing above, 0 markers; 505.2 mm, 850,976 vias | 8423edf, run `route-5`, sign-off `routing` |
| Static IR drop | at most 3% per rail | 0.78% (5.4 mV) at 50.68 mW | 8423edf, run `route-5`, sign-off `ir` |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 18 of 20; survivors 93 and 106 proved unobservable | sign-off `mutants`, `make formal` (runs/survivors.rst) |
| Coverage | 90% lines and branches | 99.5% lines, 98.1% branches; in CI | sign-off `coverage` |

Clock pin slew is 41.2 ps (limit 60), port register skew 27.4 ps (limit 61.0). Routed figures come from the sign-off command's whole run on `build/pmu/6_final.odb` and `6_final.gds`, recorded in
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

A stage runs again when the content of its sources changes, not their dates. On route-5 the clock tree took about 22 minutes on four threads, global routing with its repair 10, detailed
routing 14 on eight threads and the repair round 24 on six; the whole sign-off run takes about 13 minutes.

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

| Check | Script | Result on run `route-5` |
|---|---|---|
| start utilization, outline, macro places, pin sides and order, layers, scan chains | scripts/check_floorplan.tcl | 17 passed |
| SLVT share, clock insertion and skew by group, macro clock arrival | scripts/check_final.tcl | 4 passed: SLVT 3.73%, all 14 macro clock pins inside -75 to +25 ps |
| scan shift through all nine chains of the final netlist | scripts/check_scan_shift.sh | 12 passed |
| no unknown control output after reset, four-state Icarus | scripts/check_reset_x.sh | 36 passed |
| hand-off views: ports against the RTL and the netlist, setup and hold arcs, early within late, corner order | scripts/check_views.py | passed, six views |

## Open items

- The trial ECO to 1176.5 ps on the routed base (freeze condition, review rows R18 and R21) has not run, and the
  850 MHz revision, its sign-off configuration and doc/integration.rst are not written.
- Route-5 has not been rebuilt by one clean `make signoff` at the pinned thread counts; its stages ran with
  the thread counts named above.
- The calibrated wire estimate reads 49 to 60 ps pessimistic on the uncongested runs route-4 and route-5, while
  the platform values land within 4 ps (runs/correlation.rst); its resistance is to be taken by layer share.
- Scan chains are grouped by clock gate before the tree stage clones the gates (review row R23).
- The clock trunk's double-width rule is planned in global routing and taken off before detailed routing.
- The hand-off views carry `write_timing_model`'s clock latency without derates; the eco revision of the
  views has no inputs yet.
- `l2_rsp_ready` still passes 11 gates before a register, because it must feed the drain check.
- The register file has no debug access to the tables, which the plan mentions.
- A queue drop that finds the eight-entry count-clear buffer full loses its count clear (specified).
- The SRAM Liberty is typical only, so SRAM timing and power are estimates.
