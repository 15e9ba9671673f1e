Runs
====

Every run of the flow that decided something. Slack figures are the flow's own, at the slow corner (SS,
0.63 V, 100 C) with 5% OCV, 10% on the SRAMs, 35 ps setup and 8 ps hold uncertainty and ideal clocks, on
estimated parasitics; from the clock tree on, clocks are propagated and hold is read at the fast corner (FF).
Overflow and DRC come from routing. n/r marks a figure that was not recorded.

=============== ============================== ========== ========= ========= ========= ======== ===== ==========================
Run             Stage reached                  WNS (ps)   TNS (ps)  Hold (ps) Overflow  DRC      Cells Cell area (um2)
=============== ============================== ========== ========= ========= ========= ======== ===== ==========================
place-1         detailed placement             -130.6     -9450.0   11.8      n/a       n/a      50183 7613.5
place-2         detailed placement             -3.3       -3.9      40.1      n/a       n/a      51271 8079.9
place-3         detailed placement             +5.8       0.0       40.2      n/a       n/a      50639 8000.7
cts-1           clock tree, setup and hold     -18.1      n/r       n/r       n/a       n/a      n/r   n/r
cts-2           clock tree, setup and hold     +4.7       0.0       -0.6      n/a       n/a      58587 8822.8
cts-3           clock tree, 30 ps setup margin +13.3      0.0       -0.6      n/a       n/a      n/r   n/r
route-1         global route, stopped          -302.6     n/r       -165.8    0         n/a      n/r   n/r
place-4         detailed placement, 0.48       -5.3       -5.3      21.8      n/a       n/a      51294 8081.3
cts-4           clock tree, 30 ps setup margin +8.3       0.0       +3.0      n/a       n/a      59699 8942.7
route-2         global route, stopped          -306.3     n/r       -100.9    0         n/a      n/r   n/r
route-3         routed, fill, GDS, sign-off    -280.1     -109696.6 -122.6    0         6        59699 8942.7
route-4         routed, timing sign-off        +13.5      0.0       -17.9     0         0        n/r   n/r
place-5         detailed placement, new RTL    +0.3       0.0       +10.6     n/a       n/a      54120 8412.7
cts-5           clock tree, gate clones        +3.5       0.0       -0.2      n/a       n/a      n/r   n/r
route-5         routed, whole sign-off         +51.7      0.0       -19.5     0         0        60130 9099.9
repair-1        repair round, whole sign-off   +52.0      0.0       +1.7      0         0        60257 9113.0
clean-1         make signoff, clean checkout   +53.3      0.0       +4.4      0         0        60293 9115.5
eco-trial       route-5 at 1176.5 ps, round 1  +33.6      0.0       +4.9      0         0        60293 9115.6
eco-1           850 MHz rounds on clean-1      +35.9      0.0       +5.1      0         0        60302 9116.1
release         both revisions, --release      +35.9      0.0       +4.4      0         0        60302 9116.1
spares-1        routed and filled, spares      +16.0      0.0       +4.3      0         0        58222 8951.4
cts-6           clock tree, own trunk          +32.3      0.0       +3.0      n/a       n/a      55940 8701.3
cts-7           clock tree, balanced ribs      +29.7      0.0       +2.8      n/a       n/a      54494 8597.4
cts-8           clock tree, trunk trim         +31.7      0.0       +3.6      n/a       n/a      54536 8599.3
route-6         global route of cts-6          -10.7      -14.7     -18.4     0         n/r      56089 8712.2
route-7         detailed route of cts-8        +8.8       0.0       +1.0      0         0        54576 8602.3
int-1           1.1 flow, earlier tree, stop   +27.9      0.0       -4.9      0         0        57999 8934.6
int-2           1.1 flow, base sign-off        +31.0      0.0       +4.1      0         0        55153 8691.2
int-3           1.1 flow again, to routing     +30.5      0.0       +0.9      0         0        55076 n/r
eco-2           ECO of int-2, all nets routed  +14.4      0.0       +4.0      n/r       0        55176 n/r
eco-3           ECO of int-2, wires kept       n/a        n/a       n/a       n/a       n/a      n/a   n/a
eco-4           ECO of int-2, 5% slew margin   +18.0      0.0       +4.2      n/r       0        55177 n/r
eco-5           ECO of int-2, base guides      +15.8      0.0       +4.7      n/r       0        55177 n/r
eco-6           ECO of int-2, 10% slew margin  +14.2      0.0       +5.0      n/r       0        55186 8695.4
eco-7           eco-6 again, same input        +14.2      0.0       +5.0      n/r       0        55186 n/r
eco-8           ECO of int-2, parasitics first +13.8      0.0       +5.2      n/r       0        55186 8695.4
release-1.1     1.1 release, both revisions    +12.6      0.0       +4.1      n/r       0        55186 8695.4
repeat-1.1      1.1 again from empty, to ECO   n/r        n/r       n/r       n/r       n/r      55186 n/r
v10-build-check 1.0 again from empty           +33.6      0.0       +1.9      n/r       0        60294 n/r
meco-1          revision 0x02, metal only      +12.4      0.0       +5.2      n/a       41       55186 8695.4
meco-2          0x02, corner extensions        +12.9      0.0       +5.2      n/a       0        55186 8695.4
release-1.2     1.2 release, three revisions   +12.9      0.0       +4.1      n/r       0        55186 8695.4
release-1.3     0x03 base, sign-off failed     +29.0      0.0       +5.2      0         0        54928 8694.4
int-5           0x03 base, sign-off, ECO stop  +23.1      0.0       +4.9      0         0        55088 8710.5
=============== ============================== ========== ========= ========= ========= ======== ===== ==========================

place-1
-------

The first placement of the whole RTL, at 16 tracker entries, missed by 130.6 ps:

.. code-block:: text

   -130.6  g_bank[0].u_counter_bank.count_page[9]$_DFF_P_/QN   l2_rsp_data[15]$_DFF_P_/D
   -123.2  snoop_rsp_ready                                     snoop_req_ready

Two causes were read from the paths. The lookup response was selected through logic shared with the posted
count path, and ``snoop_req_ready`` depended combinationally on ``snoop_rsp_ready``, which the specification
forbids. The pipes were rebuilt so that the match result goes straight into a three-entry response buffer whose
head register drives the port, and every ready comes from a flop.

place-2
-------

With the rebuilt pipes, still at 16 tracker entries, the miss fell to 3.3 ps, well inside the milestone of 61 ps
(5% of the period). The worst path ran from a line-state write-buffer valid flop through the buffer match into
``l2_rsp_data[20]``. Placement gave 51,271 cells. Trial syntheses at 8 and 24 entries (43,673 and 61,774 cells
against 52,576 at 16) put an entry at about 1,130 cells, so 15 entries come nearest the planned 50,000.

place-3
-------

At 15 tracker entries, with the line-state write decoded by line (the part-select form was both mis-simulated
from Yosys's output and nine gates deep), detailed placement first missed by 62.8 ps (TNS -1,968.5 ps over 223
endpoints). The worst path ran from the ``l2_rsp_ready`` input through about 17 mostly RVT gates to
``l2_pipe.read_drain_issued``, because ABC maps without the port budgets. One ``repair_timing -setup`` pass after
detailed placement mended it with 18 changes (14 Vt swaps, 3 upsizes, 1 buffer), and the placement now meets the
period with 5.8 ps to spare and 50,639 cells. The
worst paths are a snoop request input into its registered ready and the match-stage buffer hit into the L2
response buffer:

.. code-block:: text

   5.8  snoop_req_valid                               snoop_req_ready_internal$_SDFF_PN0_/D
   6.0  bank[1].tables.match_hit[0]$_DFFE_PP_/QN      l2_pipe.entry_data[100]$_DFFE_PP_/D
  13.0  snoop_rsp_valid_internal$_SDFF_PN0_/QN        tracker.slot_group[14].gate.gate/ENA

SLVT is 3.8% of cells, LVT 29.3% and RVT 67.0%. Start utilization is 54.11% on a core of 247.86 x 123.93 um.
Clock tree, hold repair (about five buffers for each of the 1,030 SRAM inputs) and routing are not done yet, so
neither hold nor the final cell count is measured.

cts-1 and cts-2
---------------

The clock tree stage reads ``3_place.odb`` with the slow and fast Liberty loaded, estimates clock wires on M5,
builds a BUFx12 LVT tree with the SRAM clock pins disconnected (so the tree builder does not give them a
separate macro tree), reconnects them, reads the SDC again against the built tree and repairs setup, then hold
with a 5 ps margin.

In cts-1 the SRAM clock gates were still the synthesized ICGx1 (RVT), which took 92 ps to drive a macro pin. The
SRAMs were clocked about 100 ps after their flops, hold repair needed 7,569 buffers and, allowed to cost setup,
left setup at -18.1 ps. In cts-2 the fourteen SRAM and queue clock gates are swapped to LVT ICGx4 and hold repair
may no longer cost setup slack.

================================ ============ ============
Figure                           cts-1        cts-2
================================ ============ ============
setup worst slack, slow          -18.1 ps     +4.7 ps
hold worst slack, fast           not met      -0.6 ps
hold buffers added               7,569        5,690
cells                            n/r          58,587
================================ ============ ============

Clock latency in cts-2 (mean of early and late arrival, ps):

=================== ============================== ===========================
Corner              port registers, mean (spread)  SRAM pins, mean (min, max)
=================== ============================== ===========================
core_clk, slow      416.0 (64.4)                   368.0 (294.1, 413.5)
core_clk, fast      254.5 (49.3)                   224.7 (177.8, 247.7)
ring_clk, slow      99.7 (4.6)                     none
=================== ============================== ===========================

Three SRAMs (counter bank 2 and the remap SRAMs of table banks 1 and 3) are clocked 60 to 70 ps ahead of the flops
at the fast corner; the other ten are within about 30 ps. The worst port register lies 35.9 ps from the mean at
the slow corner, over the 30 ps that the sign-off command allows at ports on ASAP7. Hold misses by 0.6 ps on input
ports (``snoop_req_data`` into the snoop skid buffer) after the final legalization. Most hold buffers sit on scan
inputs, which functional mode still times, so the count is above the plan's estimate of five per SRAM input and
the cell count rises to 58,587. None of this has been judged by the sign-off command yet.

route-1 and route-2
-------------------

Run cts-3 repeats cts-2 on the placement with the scan-out fix, with setup repaired to 30 ps to spare. Global
routing (route-1) needed 44 of its 50 extra iterations, 17 minutes, to reach zero overflow, and the timing read
on global-route parasitics fell far below the placement estimate of the same database:

================================ ============== ==============
Figure                           cts-3          route-1
================================ ============== ==============
setup worst slack, slow          +13.3 ps       -302.6 ps
hold worst slack, fast           -0.6 ps        -165.8 ps
wire length                      HPWL 397.9 mm  routed 636.7 mm
================================ ============== ==============

The worst setup path ended at a tracker clock gate's enable, clocked about 300 ps ahead of the flops by the
tree, and the worst hold path was a scan input whose capture flop sat on a 33 fF clock leaf net with 191 ps of
slew. After the slew repair, the incremental global route had not ended after 45 minutes and the run was stopped.

The congestion map (``flow/congestion.py`` on the guides) showed the logic packed into the three channels and the
south band at the placement density of 0.62, with the busiest cells beside the queue macro. Cells take about 40%
of the area beside the macros, so place-4 places at a density of 0.48 with the routability mode on. That spread
the logic over most of the free core (worst slack -5.3 ps, ideal clocks) and cts-4 closed setup and hold at
placement estimates (+8.3 ps and +3.0 ps, 6,116 hold buffers, 59,699 cells). SRAM clocks are now 19 to 25 ps ahead
of the flops on average, against 32 to 51 in cts-2, but the port registers spread to 45.8 ps from their mean.

Global routing of cts-4 (route-2) still needed extra iterations (20 minutes) and read -306.3 ps and -100.9 ps, so
the gap is not placement density. Repairing against that estimate would add thousands of buffers that the
extracted wires may not need, and each incremental route of this design is slow. From route-3 on, the global
route stage only routes and reports, and timing is to be judged and repaired on parasitics extracted from the
detailed routes.

route-3: the first routed pass
------------------------------

Run route-3 takes the cts-4 database (commit ``ed3fde6``) through global routing without repair (19 minutes, zero
overflow after the extra iterations), detailed routing on M2 to M7 (30 minutes on eight threads, 64 iterations,
6 markers left), fill, the final database, extraction and GDS, and then the whole sign-off run in both modes. The
routed layout is ``runs/route.png`` and the global-route congestion map ``runs/congestion.png`` (guide crossings per
routing cell over the tracks less the 0.25 adjustment; red is full). The run's main figures are in
``runs/signoff.csv`` and the worst paths in ``runs/route-3-paths.txt``.

==================================== ================================ ======================
Figure                               Value                            Source
==================================== ================================ ======================
setup worst slack, func, SS          -280.1 ps, 1,405 endpoints       sign-off ``slack``
setup worst slack, func, TT and FF   +68.6 ps and +154.0 ps           sign-off ``slack``
hold worst slack, func, SS / TT / FF -122.6 / -120.4 / -118.0 ps      sign-off ``slack``
setup worst slack, shift, SS         +946.7 ps                        sign-off ``slack``
hold, shift                          same paths as func               sign-off ``slack``
routed wire, vias                    564.0 mm, 737,406                sign-off ``routing``
wire on M2 / M3 / M4 / M5 / M6 / M7  121 / 223 / 106 / 50 / 56 / 8 mm sign-off ``routing``
router markers                       6 (M4 spacing)                   sign-off ``routing``
placed cells, cell area              59,699, 8,942.7 um2              sign-off ``placement``
power at TT, workload run            47.35 mW (37.5 mW macros)        sign-off ``power``
static drop                          0.54% (3.8 mV)                   sign-off ``ir``
DRC (KLayout deck, 68 windows)       0                                sign-off ``drc``
==================================== ================================ ======================

The flow's own timer, reading its own extraction of the routed database (``finish.tcl``), gives the same worst
slacks, -280.1 ps and -122.6 ps. The global-route estimate of route-2 (-306.3 ps) was therefore right, and the
placement estimate was not. Routed wire is 564 mm against a placement HPWL of about 400 mm, and 40% of it runs on
M3, so a net from a bank in a side channel to the pipes in the south band carries 30 fF or more. The worst setup
paths run from table-bank and tracker registers into the tracker's slot-group clock gates, whose clocks arrive
about 300 ps before the flops' clock. Most hold misses are scan inputs between tracker flops whose leaf clock nets
got longer when routed. 587 pins break the slew limit at SS (worst 0.70 ns against 0.32), and 66 clock pins
break the 60 ps clock slew limit at TT (worst 128.1 ps).

The six markers are the same in every column: the two macros of a column abut, and the lower macro's
``read_data[0]`` pin lies within the M4 spacing of the upper macro's obstruction at y 83.0 um.

A trial repair on the routed database (build only, not written back) read the flow's extraction of route-3,
repaired slew, then setup, then hold, and moved setup from -280.1 ps to -22.0 ps with 138 resized cells, 56
buffers and 5 clones, and hold to 0 with 1,064 buffers. The resizer gave the nets it touched no wire parasitics
(EST-0027, wire load models), so these figures are optimistic and only show that the misses sit on few drivers
of long nets. The trial did not reroute.

Nothing in this pass repaired timing on routed parasitics. The next pass needs a gap between the stacked
macros, delay for the queue's write clock gate, a repair stage on the extracted database (setup, hold, slew and
clock slew, then an incremental route), and a look at why routed nets run so far over their bounding boxes.

route-4: floorplan, grid and wire estimates
-------------------------------------------

Run route-4 takes the netlist of route-3 (RTL at ``81ce8ca``, the old clock tree stage and the old scan order)
through the changed floorplan, grid and wire estimates: the queue macro at the head of the centre channel, 2 um
between the macros of a column, M5 and M6 straps every 8.1 and 10.8 um, the calibrated wire estimate of
``runs/correlation.rst`` in every stage, and a repair on global-route parasitics with an incremental route. It
ran on four threads in a scratch checkout at commit ``36b8a42`` with ``flow/clock_tree.tcl`` reading the calibrated
estimate too, and it was judged by the sign-off command's timing, routing, power and drop checks only
(``--only timing,routing,power,ir``).

================================ ================ ================
Figure                           route-3          route-4
================================ ================ ================
global routing, extra iterations 50, 19 min       1, 18 s
overflow after global routing    0 after 50 iter. 0
setup WNS, GR estimate, SS       -306.3 ps (r-2)  +10.1 ps, +7.2 after repair
hold WNS, GR estimate, FF        -100.9 ps (r-2)  -68.9 ps, -3.2 after repair
detailed routing                 30 min, 8 thr.   36 min, 4 thr.
router markers                   6                0
routed wire, vias                564.0 mm, 737k   502.1 mm, 730k
wire on M5 / M6 / M7             50 / 56 / 8 mm   24 / 42 / 0.5 mm
setup WNS, sign-off, SS          -280.1 ps        +13.5 ps
hold WNS, sign-off, SS / FF      -122.6 / -118.0  -17.9 / -11.6 ps (11 and 52 endpoints)
slew misses (electrical)         587              0
clock pin slew, worst            128.1 ps at TT   46.8 ps
port register skew               62.0 ps (FF)     66.0 ps (SS), 3 of 1,240 over 61.0
static drop                      0.54%            1.42% (9.9 mV)
power at TT                      47.35 mW         47.23 mW
================================ ================ ================

The floorplan was the main cause. With the queue out of the south band the global router no longer detours
around one hot spot, routed wire falls by 62 mm, and slew and setup close without any repair on routed
parasitics. The drop rose with the thinner grid as planned and stays within half of the 3% limit. Long nets
still keep to M2 and M3 (M7 carries 0.5 mm), which led to the resistance-aware layer assignment of the next run.
The remaining hold misses are a queue staging register and scan inputs of tracker entries, and the port
register skew comes from the old tree stage; neither had a repair on extracted parasitics.

route-5: revised RTL, clock tree and repair stage
-------------------------------------------------

Run route-5 takes the revised RTL through every change of this pass: scan chains by clock-gate group, the new
clock tree stage (gate clones, own leaf balancing), resistance-aware global routing with a repair on its
parasitics, and detailed routing with the trunk rule taken off after the first attempt kept 896 Rect Only markers
on the trunk. It ran stage by stage in the main build from the committed scripts (threads: placement 6, tree 4,
global route 6, detailed route 8, repair 6). Detailed routing ended with no marker in 14 minutes.

=============================== ========================== ==========================
Figure (whole sign-off)         route-5, routed            after repair round 1
=============================== ========================== ==========================
setup WNS, SS / TT / FF         +51.7 / +220.8 / +289.2 ps +52.0 / +217.5 / +289.5 ps
hold WNS, SS / FF               -19.5 / -11.5 ps           +1.7 / +1.9 ps
hold endpoints missing, FF      19                         0
slew misses, SS                 176                        0
clock pin slew, worst           55.4 ps                    41.2 ps
port register skew              27.8 ps                    27.4 ps
router markers                  0                          0
placed cells                    60,130                     60,257
static drop                     0.78%                      0.78%
verdict                         open (slack, electrical)   SIGNOFF PASS
=============================== ========================== ==========================

The hold misses were input ports into the drain acknowledge and ring registers: their input delay counts from a
reference flop's early arrival while the capturing flop is timed late, which costs about 80 ps of derate, and
extraction left them 10 to 20 ps short. The slew misses were the test_mode net, which the tree stage had loaded
with 772 clock gate SE pins and which the resizer skips while case analysis holds it. The repair round frees the
test ports while it repairs slew, adds 127 cells (15 clock slew buffers, hold and slew buffers) and routes again;
rounds 2 and 3 found nothing to repair. Worst paths are in ``runs/route-5-paths.txt``.

clean-1
-------

``make signoff`` from a fresh clone of ``432cda0`` with an empty build folder and the fixed thread counts
(OpenROAD on eight threads, repair rounds on six). It took 2 h 11 min and gave ``SIGNOFF PASS pmu: 28 passed``
and all five own checks. Placement and routing repeated route-5: 60,130 cells before the repair rounds, 0
overflow and 0 router markers. The repair rounds differ from route-5's because they ran at the fixed six threads
on a tree built at eight:

============================== ========== ========== ========== ==========
Figure (flow, extracted)       round 0    round 1    round 2    round 3
============================== ========== ========== ========== ==========
setup, SS                      +54.1 ps   +54.9 ps   +53.3 ps   passed on
hold, SS                       -9.0 ps    +6.9 ps    +9.2 ps
hold, FF                       -9.4 ps    +3.5 ps    +4.4 ps
slew misses, SS                202        0          0
clock pins over 60 ps          151        12         0
cells added                               113        50
============================== ========== ========== ========== ==========

Sign-off figures: setup +53.3 ps SS, +206.1 TT, +276.6 FF; hold +7.9 SS, +8.9 TT, +4.4 FF; clock pin slew
41.8 ps, port register skew 28.4 ps, clock skew 72.5 ps; 505.2 mm of wire and 850,711 vias; 0.78% drop at
50.69 mW. The record check passed against route-5's row of runs/signoff.csv. The worst paths are in
runs/clean-1-paths.txt.

eco-trial and eco-1
-------------------

See runs/eco.rst. The trial ran one ECO round on route-5 at 1176.5 ps, and eco-1 ran ``make eco-gds`` on the
base of clean-1 in a fresh clone of ``4b84c57``, followed by ``signoff run signoff/pmu_eco.toml --record``:
``SIGNOFF PASS pmu_eco: 28 passed``, setup +35.9 ps SS, hold +5.1 ps FF, 18 changed cells (0.03%).

release
-------

``make signoff SIGNOFF_FLAGS=--release`` on ``1757a97`` (tag ``v1.0``): both configurations ``SIGNOFF PASS`` and 7
of 7 own checks, figures equal to clean-1 and eco-1. See runs/release.rst. The WNS column gives the eco
revision's setup and the base's hold.

spares-1
--------

The first run with the spare cell stage (``flow/spares.tcl``), from the global placement of the main build at
``66b3cb8``, stage by stage on four threads. The stage put 24 groups of 32 spares and a tie cell each on the
logic bins (``build/pmu/reports/3_2_spares.rpt``):

.. code-block:: text

   Congestion keep-out: x 150.8 to 208.8 um, y 1.1 to 39.0 um
   Spares: 52210 logic cells, 24 groups of 32, 252 candidate bins

The first detailed placement stopped at the flow's own constraint check:

.. code-block:: text

   Warning: There are 96 unclocked register/latch pins.
     spare_0_sdfhx1_0/CLK
   FLOW STOP: check_setup found unconstrained or unclocked timing objects

The spare flops' clock pins are on their group's tie net, so check_setup counts them as unclocked. The sign-off
command's early run on ``3_2_spares.odb`` passed ``constrained`` with them, so the flops stay in the mix, and
``require_constrained`` now looks for unclocked registers itself and passes only a spare's clock pin that a tie
cell holds. A test session showed that it still stops on a spare flop whose clock pin is taken off its tie.
The second detailed placement passed, with the same repair as without spares:

============================== ====================== ======================
Figure (3_place, SS, ideal)    main build, no spares  spares-1
============================== ====================== ======================
placed cells                   52,807                 53,599 (792 spare)
logic and scan, repair cells   48,558, 3,884          48,558, 3,884
cell area                      8,276.4 um2            8,372.6 um2
utilization                    55.47%                 55.78%
setup worst slack              +12.9 ps               +12.9 ps
hold worst slack               +11.7 ps               +11.7 ps
============================== ====================== ======================

``scripts/spare_figures.tcl`` on ``3_place.odb``: largest distance from a logic cell to a group 41.3 um (a cell
at the south edge of the congestion keep-out), 37.5 um outside it; 699 of the 792 cells moved by legalization, at
most 1.62 um; none in a hold-buffer strip or the keep-out; 696 dont_touch (all but the flops). The early run on
``3_place.odb`` passed lock, placement, constrained, exceptions and sdc, and structure, crossings and equivalence
passed on it too. ``scripts/check_floorplan.tcl`` passed 17 of 17, with the 96 spare flops counted apart.

The clock tree stage ran without ODB-0370 and kept every spare. It took the same 10,612 ``core_clk`` flops,
every spare flop pin stayed on its tie net, and the spares moved at most 3.56 um from the spare stage's place.
Setup +6.4 ps at SS, hold +3.6 ps at FF, 1,282 hold buffers, 2,518 clock buffers and 639 gate clones, on
placement estimates. There is no run of the tree stage without spares at this commit to compare with. On the
tree stage's netlist, ``scripts/check_scan_shift.sh`` passed 12 of 12 (10,690 scan flops on the nine chains,
96 spare flops apart), and ``scripts/check_final.tcl`` on its database, with estimated parasitics, passed 4 of 4
(10,707 register clock pins measured, the spare flops not among them). The sign-off's rtl check on
``3_place.odb`` passed 7 of 7, with 37 of 33,447 compare points resting on random cycles.
Global routing with its repair then ended with no overflow after two extra iterations, 618 mm of guides, setup
+16.0 ps and hold +4.3 ps on global-route parasitics, and every spare still placed, dont_touch as before and
outside the keep-outs. Its congestion map (``make pictures`` target ``5_1_congestion.png``) has the same peak
under the east-centre macro pair as clean-1's, no routing cell over 1.0, and its worst cells (ratio 1.00) on M4
along the south pin edge.
Detailed routing (four threads, 28 minutes) ended with 0 violations and 843,641 vias, and filler placement
filled around the spares. On ``5_3_fill.odb`` all 792 spare and tie cells were still placed, 696 of them
dont_touch, and none lay in a hold-buffer strip or the congestion keep-out. The repair rounds, the finish stage,
the ECO revision and the whole sign-off were not run with spares.
=======
cts-6 to cts-8
--------------

The tree of cts-5 was balanced by padding. Its worst setup path in clean-1 ran from the ``core_clk`` pin through
six SLVT repeaters named ``wire*`` and ``delaybuf_0_`` for 170 ps before the first tree buffer, and 2,632 of its
3,041 clock buffers were BUFx2 balance stages. The ``wire*`` repeaters are those that ``repair_clock_nets`` puts
on the wire from the clock pin to the root buffer, which the stage called through the builder's
``-repair_clock_nets`` and once more on its own, and nothing kept later repair from sizing them into SLVT.
``delaybuf_0_`` came from the builder, which gave the gates and the bare flops separate trees and delayed one to
match the other. The new stage builds its own
fishbone trunk down to 25 taps, lets the builder make only the local trees below them, puts the bare flops behind
leaf buffers so that every sink of the builder is a leaf driver, and marks the clock network do-not-touch for data
repair. All three trials ran the tree stage on the same ``3_place.odb`` (4 threads, placement estimates).

cts-6 hung every tap straight on its rib buffer. The rib nets reached the taps in the upper channel up to 55 ps
after those in the band, and the middle rib's taps 10 to 25 ps ahead of the outer ones, so the taps spread over
69.3 ps and the flops over 98.8 ps at SS (tap means 273.0 to 360.0 ps). Eight macro pins fell outside their window
by up to 37.5 ps late.

.. code-block:: text

   clock_trunk_tap_1_band_1_net       1 band     35    416    165.5    273.0     23.7    103.4    165.2
   clock_trunk_tap_2_upper_1_net      2 upper     37    381    234.8    360.0     12.3    175.9    247.5

cts-7 gave each rib a band node and a channel node 31 um away on either side, moved the spine up between them, and
hung the SRAM gates beside their macro pins on the nearest tap. The taps came within 27.0 ps, the macros inside
their window and hold repair fell to 653 buffers. A size trim of the middle rib read the wrong arrivals, because a
swap outside the resizer leaves the nets on that buffer without parasitics, and it kept BUFx16f.

cts-8 estimates again after each swap and trims the middle rib and then each node. It kept BUFx4f on the middle
rib, BUFx6f on two band nodes, BUFx4f on a band and a channel node and BUFx12f on another channel node, and the
taps came within 9.0 ps at SS.

.. code-block:: text

   Trunk trim: clock_trunk_rib_1 BUFx4f, 3.3 ps from the target
   Trunk trim: clock_trunk_band_2 BUFx4f, 5.6 ps from the target
   core_clk  slow   all flops         10612   336.2   316.5   366.0    49.5      29.8       0.0
   core_clk  fast   all flops         10612   207.8   188.9   231.2    42.3      23.4       0.0

============================================ ============= ============= ============= =============
Figure (ps, slow / fast)                     cts-5         cts-6         cts-7         cts-8
============================================ ============= ============= ============= =============
flop insertion delay, mean                   489.4 / 327.0 319.5 / 207.3 326.8 / 205.7 336.2 / 207.8
flop skew                                    51.1 / 57.6   98.8 / 89.5   69.5 / 49.0   49.5 / 42.3
port registers from their own mean           12.7 / 16.5   46.0 / 43.8   36.5 / 26.9   20.3 / 21.8
macro pins outside -75 to +25                0             8             0             0
clock buffers (balance stages)               3,041 (2,632) 330 (0)       336 (0)       336 (0)
hold buffers                                 1,924         2,105         653           697
setup / hold worst slack                     +3.5 / -0.2   +32.3 / +3.0  +29.7 / +2.8  +31.7 / +3.6
============================================ ============= ============= ============= =============

cts-8 is kept. Its port registers lie further from their mean than in cts-5 (20.3 against 12.7 ps at SS), inside
the 30 ps of the sign-off rule, because the band taps of the three ribs land a few picoseconds apart and the local
trees of the band taps spread up to 32.6 ps. The clock pin slew estimate at SS is 82.7 ps at worst, with 366 pins
over 60 ps, against 123.8 ps and 359 pins in cts-5. cts-5's clock power was not measured.

route-6 and route-7
-------------------

Both ran the global routing stage on their tree database (4 threads). With clocks on M4 to M7, the trunk of cts-6
took M4 and M5 (guides of 620 um on M4, 348 um on M5 and 10 um on M6), and the rib buffer of the west channel,
loaded with 64.6 fF over ten taps, put 63 ps into the worst setup path (-10.7 ps). route-7 gives clock nets that
drive no register M6 and M7. Its trunk guides lie on M6 (630 um) and M7 (450 um), the leaf nets move up to M4 to
M7, and no layer overflows:

.. code-block:: text

   M5              679040         36646            5.40%             0 /  0 /  0
   M6              551197         91710           16.64%             0 /  0 /  0
   M7              522188         19161            3.67%             0 /  0 /  0

On global-route parasitics the stage ends at +8.8 ps setup and +1.0 ps hold after its repair, and the clock network
holds no ``wire*`` or SLVT cell after the stage's ``repair_design`` and ``repair_timing``.

The detailed route of route-7 kept the trunk rule (4 threads, 38 minutes) and ended clean, with no antenna
violation, and fill followed:

.. code-block:: text

   nets with a non-default rule: 13
   [INFO DRT-0199]   Number of violations = 16137.
   [INFO DRT-0199]   Number of violations = 1239.
   [INFO DRT-0199]   Number of violations = 630.
   [INFO DRT-0199]   Number of violations = 10.
   [INFO DRT-0199]   Number of violations = 0.
   routing violations: 0

The routed trunk is 1,008 um long, 564 um on M6 and 422 um on M7, and the clock wire 34.3 mm in all (29.3 mm of
leaf nets, 4.1 mm of taps and local trees), against 468.7 mm of signal wire. Before it, the 1,164 clock nets had
been routed alone on a copy of the database with every other signal net removed, and ended clean after six
passes. route-6's detailed route (trunk on M4 and M5) was stopped after its first pass, at 22,315 markers, once
route-7 was started. Neither run has been extracted or timed after detailed routing, and neither has been through
the repair rounds or sign-off.


int-1
-----

The first build of the 1.1 flow from an empty folder (``0a18e24``: platform wire estimate, no mirroring pass,
scan order by gate clone, spare cells, the earlier tree), pinned thread counts. It stopped in repair round 1:

.. code-block:: text

   [WARNING ODB-1202] InsertBufferBeforeLoads: Target net 'spare_1_low' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net spare_1_low

The round's clock leaf slew step listed every register clock pin by slew, and the spare flops' clock pins, held
by their group's tie net, read over 60 ps. The round now leaves out clock pins that carry no clock (``c866c21``).
Up to that point the run measured what the estimate change alone does, against the same stages of 1.0 (run
rep-a, equal to clean-1):

=============================== ================== ==================
Figure                          1.0 (rep-a)        int-1
=============================== ================== ==================
repair cells at the tree stage  5,399              4,035
hold buffers at the tree stage  1,924              706
cell area at the tree stage     9,084.0 um2        8,928.6 um2
setup after extraction, SS      +54.1 ps           +27.9 ps
hold after extraction, FF       -9.4 ps            -4.9 ps
=============================== ================== ==================

cts-9
-----

The tree stage of the merged flow (fishbone tree of cts-8 with the scan order moved after the leaf buffers, so
that ungated flops group by their leaf buffer) on int-1's placed database, four threads. Scan: 2,546 changes of
leaf group as stitched, 1,036 after the order, 37.7 mm of SI wire against 35.2. Figures equal those of int-2's tree
stage below, whose DEF is byte-identical.

int-2
-----

The second build of the 1.1 flow from an empty folder (``c866c21``), pinned thread counts, with the fishbone
tree, the order by leaf driver, the spare cells and the constraints, ECO and views changes. Stage by stage:

=========================== ========= ========= ========= ========= ========
Stage                       setup SS  hold FF   cells     repair    hold buf
=========================== ========= ========= ========= ========= ========
placement (ideal clocks)    +7.3      +12.2     53,599    3,884     0
tree (placement estimate)   +30.0     +5.0      55,044    3,961     393
global route (its estimate) +20.2     +5.1      55,076    3,983     403
extracted, repair round 0   +30.5     +0.9      55,076    3,983     403
=========================== ========= ========= ========= ========= ========

The tree stage gave 336 clock buffers (no balance stages), 639 gate clones and 166 leaf buffers, insertion 339.4
ps at SS and 209.9 at FF, flop skew 49.8 and 42.6 ps, port registers within 19.5 and 21.1 ps of their mean, and
every macro clock pin inside its window. Detailed routing with the trunk rule kept ended with 0 violations and
0 antenna violations. Round 0 read 198 clock pins over 60 ps at SS (worst 79.4 ps) and 377 slew misses.

The repair rounds on extracted parasitics, each in a session of its own at six threads:

========= ========= ======== ====== ============ =========
Round     setup SS  hold FF  cells  added cells  clock slew buffers
========= ========= ======== ====== ============ =========
0         +30.5     +0.9     55,076 none         none
1         +26.2     +4.5     55,138 62           17
2         +32.5     +3.8     55,147 9            2
3         +31.0     +4.1     55,153 6            1
========= ========= ======== ====== ============ =========

The sign-off run of the base (``make signoff-run SIGNOFF_FLAGS=--record``) gave ``SIGNOFF PASS pmu: 27 passed``,
setup +31.0 ps at SS, hold +4.1 ps at FF, 46.32 mW and 0.55% of static drop; its figures are in runs/signoff.csv.

The first ECO round stopped in its setup repair:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place6186/Y' and net 'net6186' at grid
   (135945, 106305): found route to 1 pins, expected 12
   Error: round.tcl, 143 RSZ-0074

The same round had run on the 1.0 base (eco-1, and again on rep-a's base with the shared routing steps). A
diagnosis on a copy of int-2's base found the following, which is not yet a fix:

* After ``read_db``, ``global_route -start_incremental`` loads the routes from the database's guides. The
  detailed-route stage reads ``route.guide`` with ``read_guides``, which keeps boxes without their vias, so on
  int-2's ``6_final`` 31,591 nets (34,663 on the 1.0 base) load a route that does not join all pins across
  layers. Marking each one-gcell guide under a guide on the next layer up as a via again left 4 such nets, and the
  round still stopped on the same error.
* With the wire of ``net6186`` alone destroyed before the repair, the setup repair ran to the end without
  RSZ-0075 warnings: setup at SS from -12.0 to +30.6 ps, 130 endpoints to 0, 22 buffers and 43 Vt swaps for
  setup and one hold buffer (resizer figures on placement estimates). So the resizer builds its buffer trees
  from the detailed wires while every net has one, and ``net6186`` has a load in its driver's own gcell. The
  1.0 round logged the same warning on two drivers and inserted no setup buffer.
* That run then stopped in detailed routing on ``DRT-1231`` (``tracker.entry[13].page[12]$_DFFE_PP_/SI`` has no
  access point), which ``flow/repair.tcl`` meets too and answers by routing every signal net again.

So the trial had no 850 MHz revision. The fix that followed takes every signal wire off, runs the global route
again and routes every net from its guides, with slews near their limit repaired first; its trials on copies of
int-2's base are eco-2 to eco-7 (runs/eco.rst, "Rounds on the 1.1 base"), and the 850 MHz revision of int-2's
base is eco-6.

int-3
-----

A second build from an empty folder at ``c866c21``, started while int-2 was in its repair rounds. Every stage up
to detailed routing and fill wrote a byte-identical database or DEF to int-2's: synthesis, floorplan, global
placement, spares, detailed placement, tree, global route, detailed route and fill, and repair round 1.

eco-2 to eco-8
--------------

ECO round 1 of the 1.1 flow on copies of int-2's routed base, one change at a time; runs/eco.rst ("Rounds on the
1.1 base") has their table and findings. eco-6 and eco-8 were taken through round 2, the final stage, GDS and the
whole sign-off run of ``signoff/pmu_eco.toml`` with ``--record``: both ``SIGNOFF PASS``, 28 passed. eco-8
(``50a6fa0``) gave setup +12.6 ps at SS and hold +5.2 ps at FF at sign-off, 80 changed cells (33 added, 47 Vt
swaps), 47.14 mW, and its own checks passed (final 4, scan shift 12, views of the eco revision, port-path hold
+8.7 / +33.8 ps). Its figures are the ``pmu_eco`` rows of runs/signoff.csv.

int-4
-----

A rehearsal of the release command, ``make signoff SIGNOFF_FLAGS=--release`` from an empty build folder at
``2c2f9d8`` (the ECO round of eco-6), with the eco-8 trial running beside it. It reached the repair
rounds in 50 minutes. Its synthesis netlist, placed, tree and global-route DEFs, guides, routed and filled
databases and the body of round 0's SPEF are byte-identical to int-2's (``c866c21``, whose flow files differ from
``2c2f9d8`` in comments only). It had not ended when its session closed, and every run of that session ended with it, so it has no later
result.

release-1.1, repeat-1.1 and v10-build-check
-------------------------------------------

release-1.1     1.1 release, both revisions    +12.6      0.0       +4.1      n/r       0        55186 8695.4
RELEASE_RUN=release-1.1`` from an empty build folder in a fresh clone of ``be34e89``. It ended ``7 passed, 0
failed`` in 4 h 12 min, with ``SIGNOFF PASS pmu`` (28 passed) and ``SIGNOFF PASS pmu_eco`` (29 passed, record
included) and 7 of 7 own checks. The table row gives the 850 MHz revision's setup at SS and the base's hold at
FF, both from the sign-off runs; the figures of both revisions are in the README and runs/release.rst, and its
worst paths in runs/release-1.1-paths.txt and runs/release-1.1-eco-paths.txt. repeat-1.1 was ``make eco`` from
empty at the same commit beside it, and v10-build-check ``make signoff SIGNOFF_FLAGS=--release`` from empty at
``1757a97``; runs/repeat.rst compares them.

meco-1
------

Revision 0x02 by ``make meco`` stages on release-1.1's 850 MHz database, in a clone of ``fbdfc58``: 76 spare
cells wired, 162 nets routed on M2 to M4 with every other wire held, three routing rounds. The sign-off run of
``signoff/pmu_meco.toml`` gave ``SIGNOFF FAIL`` with 27 passed; routing and drc failed on 41 corner-spacing and
end-of-line markers where changed wires end near held corners, and record has no row yet. The DRC column is
those markers. runs/meco.rst has the patch, the routing attempts, the masks and the timing.

meco-2
------

``make meco`` in a clone of ``4b67da2`` with the corner extensions (``eco/meco_corners.py``) and the held wires'
patch rectangles, on release-1.1's 850 MHz database. Round 1 routed the 162 changed nets; the whole-die check
found 46 corner markers between changed and held wires, 46 extensions on 39 nets mended them all, and the check
after them found only the 289 markers between held wires that the 850 MHz database has too. The sign-off run with
``--record`` passed 27 checks, and routing, drc and record failed only on their signoff/pending rows, which are
removed. The slack, hold and DRC columns are the sign-off's; runs/meco.rst has the figures.

release-1.2
-----------

``make -j3 signoff SIGNOFF_FLAGS=--release RELEASE=1.2 RELEASE_RUN=release-1.2`` from an empty build folder in a
fresh clone of ``a8d0467``. ``SIGNOFF PASS`` on ``signoff/pmu.toml`` (28 passed; setup +31.0 ps SS, hold +4.1 ps
FF), ``signoff/pmu_eco.toml`` (29 passed; +12.6 ps, +5.2 ps) and ``signoff/pmu_meco.toml`` (30 passed; +12.9 ps,
+5.2 ps). The row gives revision 0x02's setup and the worst hold of the three. The databases of the base and the
850 MHz revision are byte-identical to release-1.1's and those of revision 0x02 to meco-2's (runs/repeat.rst).

release-1.3
-----------

The first build of revision 0x03: ``make gds eco-gds`` from an empty build folder in a clone of ``c4fc7d4``,
meant as the layout of the 1.3 release run. The base met timing after three repair rounds (flow setup +29.0 ps
at SS, hold +5.2 ps at FF, 54,928 cells). Its sign-off run (``signoff/pmu.toml --record``) failed two checks and
was stopped after 20 of its checks had passed; the ECO round on this base was stopped too.

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 23 pins over; worst tracker.slot_group[4].gate.gate_clone5/SE 0.3346 ns (at most 0.32)
   FAIL  equiv        5 of 6 items passed
           fail registers: 90 of 10741 registers' next states differ from the synthesised netlist:
           copies.copy_order.count[0], ... and 85 more

Equivalence run on the earlier databases of the same build (the sign-off command with only ``equiv`` and the
database named) passed on ``3_place.odb`` and failed the same 90 registers on ``4_cts.odb`` and ``5_3_fill.odb``.
Comparing the fan-in of ``l2_pipe.read_drain_issued`` in the netlists of the two stages found one input moved
from ``tracker.entry[7].drain_issued[13]`` to ``tracker.entry[0].page[27]``. The placement stage had buffered the
output of ``drain_issued[13]``, the last flop of a chain, with ``load_slew8101``, whose output fed two
functional gates and the wire buffers to ``scan_out``. Reordering the chain after the tree took the outermost
buffer on the way to ``scan_out`` as the chain's end and connected its input to the new last flop, and the two
functional gates went with it. The 1.1 and 1.2 bases had no such shared buffer at a chain end, so their
equivalence passed.

The fix (``4949fb3``) rewires a chain end at the outermost buffer from which the path runs to ``scan_out``
alone. On int-5's placement, the tree stage with the fix passes equivalence on ``4_cts.odb`` (6 of 6).

The slew misses are SE pins of clock gates on one branch of the ``scan_enable`` tree: a ``BUFx24`` that the
repair rounds added drives 30 gate SE pins and 27 flop SE pins, 334.6 ps at SS against 320. The clones of one
gate share its SE net across the whole span of their flops, and the repair rounds, which size buffers on wire
estimates, found the net over the limit after routing but added nothing. The tree stage now gives each family
of a gate and its clones an SE buffer of its own at the family's centre (``440fde8``, 173 buffers) and frees the
test ports for its enable-net repair. On placement estimates the worst clock-gate SE slew falls from 102.8 ps to
70.8 ps; whether the routed nets stay under the limit is for int-5 to show.

int-5
-----

``make gds eco-gds`` from an empty build folder in a clone of ``4949fb3``, restarted from the tree stage at
``440fde8`` when the SE buffers were added, and taken on from the repair rounds at ``67bae18`` (no flow file
differs from ``440fde8``). Its synthesis netlist and its placed, tree-stage, routed and filled databases are
byte-identical to those of the 1.3 release build, which began empty at ``67bae18``, and so are its final
database, netlist and DEF.

The base took three repair rounds: round 0 found 17 slew misses at SS and 23 at FF on logic pins (up to
338.5 ps), round 1 left 2 at SS (setup +26.3 ps, hold +4.0 ps FF), round 2 left 5 (+20.4 ps) and round 3 none
(setup +23.1 ps SS, hold +4.9 ps FF, clock slew 56.5 ps, 55,088 cells). Global routing had no overflow, and
detailed routing left no violation. The tree stage added 173 test enable buffers.

Sign-off of ``signoff/pmu.toml`` on the base: ``SIGNOFF PASS``, 29 passed (the record check against the rows of
release 1.2 included). Setup +23.1 / +167.3 / +236.6 ps and hold +16.4 / +11.1 / +4.9 ps (SS / TT / FF),
equivalence 6 of 6, electrical 13 of 13 with the worst slew 318.4 ps at SS (``place7554/A``) and 310.6 ps at FF
(``test_enable_buffer_134/A``), 46.29 mW, drop 0.48%, clock slew 39.5 ps, port skew 14.5 ps, wire 506.8 mm.
The rtl check notes that 37 of 33,546 compare points rest on 20,000 random cycles rather than a proof. A second
sign-off run with ``--record`` gave the same figures and wrote the ``pmu`` rows of runs/signoff.csv.

The ECO round on this base stopped (``FLOW STOP: round 1 did not converge``). It met timing after routing
(setup +23.4 ps SS, hold +4.7 ps FF; 35 cells added, 94 Vt swaps) but left 7 slew misses at FF, all on the
``scan_enable`` tree: six inputs of test enable buffers on one net, which a ``BUFx24`` drives to 63 loads, up to
332.5 ps, and one flop SE pin at 320.4 ps. Before the round the same pins stood at 310.6 ps on the base's
extraction. The round's slew repair (``repair_design -slew_margin 10`` with the test ports freed) times a net on
placement estimates, which put these long nets under their extracted slew, so it left them alone, and the
round's fresh route of every net took them over. The round now splits each net of the test ports' trees with
a load within 10% of the limit at either corner on the extracted input: the farther half of its loads move to a
``BUFx12f`` at their centre (``9965eb0``, 3 nets on this base).
