# Samarskite-PMU

Samarskite-PMU is the page-migration coherence shadow unit of one GPU L2 slice. It counts GPU accesses to
host-resident 4 KB pages, nominates hot pages, drains their lines from the slice, has the copy engine move them
to device memory and commits a remap, so that later lookups and host snoops see the page at its device frame.
It is one flat ASAP7 block, `pmu`, with twelve 256x64 SRAMs and one 64x64 register file, built for 820 MHz and
then to be taken to 850 MHz by timing ECO.

![Placement of pmu](runs/place.png)

The picture is the placed design of run `place-3` (see runs/). Macros stand in columns along the north edge with
their pins facing three logic channels, and every wide interface has its pins on the south edge.

**Status: not signed off.** The RTL, testbench, protocol models and the flow through the clock tree are in.
Routing, GDS, the whole sign-off run and the 850 MHz ECO are not done yet. Open items stand in
signoff/pending.

## Targets and results

| Target | Specification | Measured | Commit and run |
|---|---|---|---|
| Core clock, base | 820 MHz (1219.5 ps) | placed WNS +5.8 ps, TNS 0, slow corner, ideal clocks, OCV and uncertainty in | c9756fc, run `place-3` |
| Core clock, ECO | 850 MHz (1176.5 ps) | not started | |
| L2 request rate | at least 1.0 per cycle | 1.0 | 01d6cdb, bench `workload` |
| Snoop request rate | at least 1.0 per cycle | 1.0 | 01d6cdb, bench `workload` |
| Drain time | at most 32 cycles | 32 | 01d6cdb, every bench run that prints it |
| Lookup latency | at most 5 cycles | 4 worst, 3 without conflict | 01d6cdb, every bench run |
| Snoop latency | at most 5 cycles | 5 worst, 3 without conflict | 01d6cdb, every bench run |
| Placed cells | about 50,000 | 50,639 at placement; 58,587 after the clock tree and 5,690 hold buffers | c9756fc, run `place-3`; b095b9b, run `cts-2` |
| SLVT share | at most 35% | 3.8% | c9756fc, run `place-3` |
| Outline | 2:1 at 54% start | core 247.86 x 123.93 um, 54.11% | c9756fc, run `place-3` |
| Routing layers | M1 to M7 | set in the flow, not routed yet | |
| Static IR drop | at most 3% per rail | not run | |
| Hold at FF | met | -0.6 ps after the clock tree, flow's own timer | b095b9b, run `cts-2` |
| Mutants | 85% of 30, 70% of 20 in control | 100% (30 of 30), 90% (18 of 20); both survivors are unobservable at the ports | 01d6cdb, `make function` |
| Coverage | 90% lines and branches | 99.6% lines, 98.6% branches | 01d6cdb, `signoff run --only coverage` |

Figures at placement come from the flow's own timer with ideal clocks and estimated parasitics. The SRAM
Liberty is typical only, so every figure that depends on SRAM timing or power is an estimate.

## Building

Tools the project needs, all used where they are installed: the `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD, Verilator, KLayout, and rumur for the
protocol models. The ASAP7 platform comes from the installed flow (`$FLOW_HOME/platforms/asap7`).

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off function checks (lock, design, bench, coverage, mutants), the four-state reset run, the flow through placement, the early sign-off on the placed database and the floorplan check |
| `make flow` | synthesis, floorplan, macros, pins, power grid, global and detailed placement, picture |
| `make cts` | clock tree, setup and hold repair |
| `make bench` | the sign-off command's design and bench checks |
| `make reset-x` | four-state Icarus run: no unknown control output after reset |
| `make model` | both protocol models (about five minutes, outside CI) |

`build/` holds every generated file; it may be a link to a folder elsewhere.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, and the own model of the register-file macro |
| tb/ | self-checking testbench and reference model |
| model/ | Murphi protocol models |
| constraints/ | SDC by mode (`func`, `shift`) |
| flow/ | Tcl flow, one file per stage |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits and pending list |
| doc/ | specification (`interface.rst`), plan, design review |
| runs/ | run table, run records and pictures |

## Open items

- Routing, GDS, hand-off views and the whole sign-off run in both modes are not done. signoff/pending lists every
  check that cannot pass until then.
- After the clock tree (run `cts-2`), hold misses by 0.6 ps at FF, three SRAMs are clocked 60 to 70 ps ahead of
  the flops, the worst port register is 35.9 ps from the mean (the sign-off command allows 30), and most of the
  5,690 hold buffers sit on scan inputs. With them the design has 58,587 cells against the planned 50,000, so
  the tracker depth and the scan hold repair are to be revisited.
- The 850 MHz ECO revision has not started.
- The scan shift simulation through every chain is not written yet.
- `l2_rsp_ready` drives about 17 gates of pipe logic before a register. Placement needs one setup repair pass
  for it (run `place-3`), and the plan asks for every input to be registered at the port.
- The clock gate wrapper uses the RVT integrated clock gate, while flops and clock buffers are LVT.
  `ring_node` and `pmu_registers` use plain enable flops without clock gates.
- The register file has no debug access to the tables, which the plan mentions.
- A queue drop that finds the eight-entry count-clear buffer full loses its count clear (stated in the
  specification).
- With one seed, the bench takes a different number of cycles on the RTL and on the RTL as Yosys reads it
  (for example 5,481 and 5,817 cycles in run `returns`). Both pass; the cause is not known.
- Mutant survivor 109 (a counter word with one tag in both entries) is argued unreachable by hand, not proved.
- Drop and power figures in doc/plan.rst come from the flow's own estimate; the sign-off command's power and
  drop checks have not run.
