Samarskite-PMU design plan
==========================

Samarskite-PMU is the page-migration coherence shadow unit of one GPU L2 slice. Each of the GPU's 96 L2 slices
has one. It counts GPU accesses to host-resident 4 KB pages, nominates hot pages, drains their lines from the
slice, has the copy engine move them to device memory and commits a remap, so that later lookups and host
snoops see the page at its device frame. What is seen at the ports and registers is specified in
``interface.rst``. This document describes how the unit is built: its units, pipeline, memories, clocks,
floorplan and budgets.

The unit is one flat ASAP7 block named ``pmu``. Both request streams enter at the south edge, reach banks spread
over the outline and return to the same edge within five cycles, and a commit must reach both lookup pipes and
every tracker entry in one cycle. A partition boundary would cut those paths twice, so we do not partition.

Revisions
---------

======== ======================= =============================================================
Revision Clock                   How it is built
======== ======================= =============================================================
base     820 MHz (1219.5 ps)     ``make`` from the frozen RTL and flow scripts
ECO      850 MHz (1176.5 ps)     timing ECO rounds on the routed base database
======== ======================= =============================================================

Units
-----

============================ ======================= ===========================================================
Unit                         Module                  Function
============================ ======================= ===========================================================
Top                          ``pmu``                 ports, reset synchronizers, port gating, wiring
L2 lookup pipe               ``l2_lookup_pipe``      port register, bank arbitration, match, lookup response, posted counts
Snoop pipe                   ``snoop_pipe``          the same for host snoops, and line-state updates
Table bank (x4)              ``table_bank``          remap and line-state SRAMs, arbitration, writes, line-state write buffer
Counter bank (x4)            ``counter_bank``        counter SRAM, posted read-modify-write with forwarding, nomination, dropped-entry buffer
Hot-page queue               ``hot_page_queue``      64-entry queue in the two-clock register file, drops, count clears, drop verdicts
Migration tracker            ``migration_tracker``   tracker entries, bitmaps and the 1024-bit slot vector
Drain sequencer              ``drain_sequencer``     one line drain per cycle, acknowledgements
Copy and commit              ``copy_commit``         copy commands, completions, commit and release
Register file                ``pmu_registers``       control, threshold, status and statistics registers
Register ring node           ``ring_node``           ring packets on ``ring_clk`` and the crossing into the core
Table clear                  ``table_clear``         writes zero to every SRAM word after a core reset
Wrappers                     (five modules)          ``sram_256x64``, ``regfile_64x64``, ``clock_gate``, ``synchronizer``, ``reset_synchronizer``
============================ ======================= ===========================================================

The sizing parameter is ``TRACKER_ENTRIES`` on ``pmu`` (planned 16, accepted 8 to 24). Each entry costs about
1,130 cells: trial syntheses gave 43,673 cells at 8 entries, 52,576 at 16 and 61,774 at 24. At 16 entries the
placed design held 51,271 cells, so we set 15, which placed at 50,639 cells, the nearest to the planned 50,000.
Hold buffers and the clock tree were not in that count.

The depth stays at 15. The revision of the RTL after the first routed pass (registered clock gate enables, two-entry
command stages, gates in the register file and the ring node) added about 2,900 cells and 250 flops, and the
routed design of run route-5 holds 60,130 placed cells in three parts:

================================================== =========
Part (run route-5, sign-off ``placed_cells``)      Cells
================================================== =========
logic and scan, with 5,399 repair and 365 port
buffers                                            54,322
hold buffers                                       2,142
clock tree: 3,027 buffers and 639 gate clones      3,666
================================================== =========

The planned size is therefore about 54,000 cells of logic and scan at 15 entries, not 50,000, with about 6,000
more for the clock tree and hold. The depth stays at 15, the value chosen from the trial syntheses.

Revision 0x03's nomination rule adds state that route-5 did not have. Each counter bank keeps a 7-bit count of
its outstanding nominations with its zero flag, and the queue sends each bank a lost-clear flag, about 36 flops
in all, besides the sticky clear-lost flop of ``STATUS[10]``. The bank's two fresh-count flags give way to one
nomination flag, so the netlist grows by 33 flops. We synthesized the two modules alone, before and after the
change, with LVT cells at the slow corner and without scan or repair:

================================================== ========= ========= =========
Module, growth                                     Cells     Flops     Area um2
================================================== ========= ========= =========
``counter_bank``, each of four                     +137      +7        +16.5
``hot_page_queue``                                 +79       +5        +8.5
total                                              +627      +33       +74.5
================================================== ========= ========= =========

The planned size is about 55,000 cells of logic and scan with this rule, and the start utilization rises by about
a quarter of a point. Both are estimates until revision 0x03 is synthesized and placed as a whole.

Revision 0x04 takes the count of outstanding nominations and the lost-clear flags out again. Each counter bank
gains a buffer of eight dropped entries (word index and entry, 9 bits each) with its pointers and flags, the
entry of its last update, and a two-stage line that carries each nomination's entry until the queue's verdict
comes back, about 100 flops a bank. The queue's count-clear buffer takes popped pages only and loses its
occupancy flags and ranking logic. Synthesis of the whole unit gives 54,712 cells and 16,090.9 um2 before scan,
against 54,601 cells and 16,006.6 um2 for 0x03, and 11,106 flops against 10,723, so the planned size of about
55,000 cells stands (``build/pmu/reports/1_synth_area.rpt`` and ``2_floorplan_size.rpt`` of run int-6).

Memories
--------

================= ===================== ===== =============================================================
Memory            Macro                 Count Word
================= ===================== ===== =============================================================
Counter banks     ``fakeram_256x64``    4     two entries of {20-bit tag, 12-bit count}
Remap banks       ``fakeram_256x64``    4     [63] valid, [43:24] tag, [23:0] device frame
Line-state banks  ``fakeram_256x64``    4     2 bits for each of the 32 lines of the remapped page
Hot-page queue    ``fakeregfile_64x64`` 1     one nominated page
================= ===================== ===== =============================================================

The twelve 256x64 macros are single ported and have no write mask, so every partial update is a
read-modify-write of the whole word. Each macro clock comes from its own clock gate. The chip enable is decided
too late in the cycle for the gate's latch, so the gate takes a superset of it from flops (a request waiting at a
pipe port for this bank, a pending commit, release or write-back, the table clear, work in the counter queue),
and the macro's chip enable pin keeps the exact access. The queue macro has separate read and write clocks; both come from ``core_clk`` through their own clock
gates. The kit ships a model of ``fakeregfile_64x64`` with the wrong ports, so the project has its own. The
SRAMs have no GDS and are black boxes in DRC and LVS, and their Liberty is typical only, so every figure that
depends on SRAM timing or power is an estimate.

Pipeline
--------

The L2 and snoop pipes have the same stages, one per clock edge. A request is registered at the port (edge 0),
arbitrates for its table bank and presents the address, which the SRAMs capture at edge 1. At the same edge the
request's page is registered beside the tracker, where it is compared with every valid entry. The match stage
registers its result at edge 2 straight into the response buffer, whose head register drives the port. In that
cycle it carries the SRAM data back to the port side, compares the tag, and merges the tracker result and the
bank's line-state write buffer. A response with no conflict is therefore transferred at edge 3, three cycles after
its request, and two cycles of arbitration wait fit inside the five-cycle bound.

The arbiter keeps that bound. A request that has waited wins, and both request inputs take a one-cycle bubble
after a conflict. Writes (commit, release, clear and line-state write-back) have the lowest priority, and a
commit or release that has waited 8 cycles closes both request inputs until it is granted. A line-state
write-back becomes urgent in the same way only when its buffer has two or fewer free entries, so that 32-line
snoop bursts keep the request rate at one per cycle. A read is issued only when a credit guarantees room for its
result in the three-entry response buffer behind the match stage, because the SRAM output is valid for one cycle
only. The input ready also falls when the requests in flight would reach four. Back-pressure on a response
therefore waits in the buffer and then at the request input.

Commit is the one ordering point. In one cycle it writes the remap and line-state words of its bank and frees the
tracker entry. The tracker probe is registered at the same edge as the SRAM read, and the match follows the read
by exactly one cycle, so a lookup sees either the SRAM contents and tracker state from before the commit edge or
both from after it. A read of the committing bank at the commit edge cannot happen, because the commit holds the
port. The plan's commit register is therefore not needed and is not built. A snoop that changes a host-copy bit
of the committing entry in the commit cycle is merged into the commit's line-state word. Release goes through the
same point: it reads the remap word to check the tag and then clears both words and the slot bit at its write
edge, and a snoop update to the same index that lands on that edge is dropped with the page.

Snoops to a remapped page change its line state. The new state is worked out inside the table bank, next to the
SRAMs, and written into a buffer of six whole line-state words, merged on later snoops to the same page and
written back in a free cycle of the bank. Both match stages compare against the buffer. A read issued while a
snoop to the same index is in its match stage is pointed at that snoop's buffer entry, so the next access sees
the change even at a spacing of one cycle. A burst of snoops over the 32 lines of one page needs one read and one
write-back. ``snoop_req_ready`` falls unless every bank has more free buffer entries than its snoops in flight
plus one.

Counting is posted. The L2 pipe sends the page of each matched host-resident lookup to its counter bank, so a
counter conflict never delays a response. The counter bank reads at edge k and writes back at edge k+2, and the
in-flight write is forwarded to a later update of the same word. The update compares the count before it with
``THRESHOLD`` minus one, so that the unsaturated count plus one decides, and writes 4095, the nominated mark, in
place of a nominated page's count. The nomination leaves the bank two cycles after the update, and the queue's
verdict on it comes back three cycles after that. On a drop the bank files the nominated entry (word index and
entry number) in its buffer of eight dropped entries and sets that count to zero by a read-modify-write of its
own, after any waiting count clear and before increments. An increment therefore issues only with no dropped
entry waiting, and the five increments issued before it and the increment itself can bring back at most six
drops, so the buffer never overflows. The bank also holds increments while more than two dropped entries wait;
that wait never binds, because unmarking goes first (runs/nomination-0x04.rst). A marked entry never nominates,
and a word whose two entries are marked takes no new page.

The drain sequencer issues one line a cycle into a two-entry check stage, and a line leaves the check stage into
a two-entry command register once no lookup response with install 1 for it waits at the L2 port. Both stages
take new entries on a registered ready, so ``drain_cmd_ready`` and ``l2_rsp_ready`` reach only the stage
registers, and the issue, which sets drain-issued bits and feeds the lookup probes, depends on flops alone. The
copy command has the same two-entry register. The request inputs work out their ready for both values of the
response port's ready, which then only selects between the two in front of the ready flop.

Clocks and resets
-----------------

========== =========== ================= ============= =====================================
Clock      Port        Functional        Scan shift    Domain
========== =========== ================= ============= =====================================
core_clk   core_clk    1219.5 ps         10 ns         everything but the ring node
ring_clk   ring_clk    10 ns, async      10 ns         ring node
========== =========== ================= ============= =====================================

Setup uncertainty is 35 ps and hold uncertainty 8 ps in every mode, with 5% derates on cells and nets and 10%
on the SRAMs. ``core_rst_n`` and ``ring_rst_n`` are asynchronous at the pins, each released through a two-flop
reset synchronizer in its own domain. Every other flop has a synchronous reset or none, because ASAP7 has no scan
flop with an asynchronous reset. In ``test_mode`` the synchronized resets are held inactive so that chains
shift. Every ready and valid output is gated with its domain's synchronized reset.

The one crossing between the domains is the register access of the ring node. It is a request and
acknowledge handshake through two-flop synchronizers, with the address and data held stable while the request
is outstanding. The core's in-service level is registered in the ring node (``ring.core_service``) before its
synchronizer, so that the crossing starts at a flop whose name synthesis keeps.

Modes are ``func`` and ``shift``. In ``shift`` both clock ports carry the tester's 100 MHz clock,
``scan_enable`` and ``test_mode`` are 1, and the two domains have separate chains, eight on ``core_clk`` and one on
``ring_clk``.

Floorplan
---------

The outline is a 2:1 rectangle with the long edges north and south, sized by the flow from the synthesized area so
that standard cells, with every flop counted at its scan flop's size, plus the macros fill 54% of the core. At
15 tracker entries that gives:

======================================= ====================
Item                                    Value
======================================= ====================
standard cells after scan               7,960.2 um2 (10,440 scan flops)
macros                                  8,661.0 um2
core needed at 54%                      30,779.9 um2
core                                    247.86 x 123.93 um
die                                     252.18 x 126.09 um
start utilization                       54.11%
======================================= ====================

The twelve 256x64 macros (16.72 x 42 um, every pin on the west edge on M4) stand in six columns of two, flush with
the north core edge. Columns are mirrored in pairs so that the pin edges of two columns face one channel, and the
three channels (west, centre, east) are about 49 um wide. The centre channel holds table banks 0 and 1, the west
channel counter banks 0 and 1 with table bank 2, and the east channel table bank 3 with counter banks 2 and 3,
each bank's logic in its channel beside its pins. The two macros of a column stand 2.0 um apart, two keep-out
halos, so that no row fits between them. Abutted, each lower macro's top pin lay within the M4 spacing of the
upper macro's obstruction, which left six router markers in run route-3.

The queue macro stands at the north end of the centre channel, midway between the two columns, with its pins
facing west. In route-3 it stood below the centre channel's east column and reached into the south band, right
where the L2, snoop, drain and copy paths meet their port pins, and that spot was the most congested of the die:
global routing needed 44 to 50 extra iterations there. The queue is written from the counter banks at both ends
of the die and read by the tracker in the south band, so no place is near both; the head of the centre channel is
about as far from each and keeps the band for the pipes and port registers. With the queue moved, the macro gap
and the thinner grid below, global routing of the same netlist finished with one extra iteration and no overflow
in 18 seconds (run route-4).

The south band under the macros is about 38 um high and holds the pipes, the tracker and the drain and copy
logic. A 4 um strip beside each pin edge is held at 40% density during global placement, to leave room for about
five hold buffers on each of the 1,030 SRAM inputs (375 um2, 2.7% of the free core). The south edge carries 416
interface pins on M5 in the order of ``interface.rst``; ring pins are on the west edge, clock, reset and scan pins
on the east edge.

Power grid
----------

M1 and M2 carry the rails, M5 and M6 straps cross the core, and M7 straps are the block's supply pins. Nothing is
routed above M7. Each SRAM gets its own grid of M5 straps every 2.4 um that joins its M4 supply bars. The static
drop must stay within 3% of 0.7 V, 21 mV a rail, and the slice's own grid takes its share of the same 3%.

The first grid was sized before any power was measured, for 119 mW (94.4 mW of Liberty power at default activity
plus 2.0 mW for each 256x64 macro and 1.0 mW for the queue), with M5 and M6 straps every 5.4 um. The flow's grid
analysis on the placed design then read, fed at points every 21.6 um along each M7 pin:

================================ ========== ==========
M5 / M6 / M7 pitch (um)          VDD drop   VSS drop
================================ ========== ==========
10.8 / 10.8 / 21.6               3.34%      3.98%
5.4 / 10.8 / 21.6                3.47%      3.17%
5.4 / 10.8 / 10.8                3.04%      2.74%
5.4 / 5.4 / 10.8 (first grid)    1.77%      1.68%
================================ ========== ==========

The sign-off command measured 47.35 mW at TT on the workload run of route-3 (37.5 mW of it in the macros), and a
drop of 0.54% on that grid. We size the grid for 71 mW, the measured power with half as much again for the ECO
revision's added cells and faster clock. The worst point is the end of an M1 rail beside a macro keep-out, fed
from one side, so the drop grows with power and roughly with the square of the M5 pitch. Scaled from the sign-off
figure, M5 at 8.1 um and M6 and M7 at 10.8 um give about 1.2% at 47 mW and under 2% at 71 mW. The new grid uses
about 4% of the M5 tracks, 6% of M6 and 11% of M7, and frees a third of the M5 straps and half of the M6 straps,
with their via stacks down to M2, for signals. The sign-off drop analysis of each routed run checks the figure.

Layer plan
----------

Signals route on M2 to M7, with M1 for cell pins only. Clock nets that drive no register clock pin route on M6 and
M7, and the global router gives clock leaf nets, which drive register clock pins, the two layers below that range
and the range itself (M4 to M7). A routed micron of signal wire carries about 0.17 fF on every layer, but 30 ohm on
M2 and M3 against 12 to 19 ohm on M4 to M7, and each via adds 12 to 18 ohm (``runs/correlation.rst``). Left to
itself, the global router keeps long nets on M2 and M3, where they cost fewest vias, and leaves M7 almost empty: in
route-3, 40% of the wire was on M3 and 8 mm on M7, and in route-4 M7 carried 0.5 mm.

Global routing therefore runs with resistance-aware layer assignment, which moves long nets to M6 and M7 where
the lower resistance pays for the vias. On the route-4 database that raised the M7 share of global-route demand
from 0.15% to 4.1% and M6 from 12.8% to 17.3%, and the worst hold estimate from -68.9 to -50.3 ps, for a routing
time of two minutes instead of 18 seconds. The routing layers are otherwise nearly empty above M4 (M5 6%, M6
17%), so the freed grid tracks and the upper layers leave room for it. Long cross-channel nets get repeaters from
``repair_design`` on the wire estimate, which sees their resistance, and again on global-route parasitics.
No non-default rule is used on signal nets; the clock trunk's rule is described under Clock tree.

Timing budgets
--------------

=========================== ==========================================================================
Item                        Budget
=========================== ==========================================================================
period                      1219.5 ps at 820 MHz, 1176.5 ps at 850 MHz
uncertainty                 35 ps setup, 8 ps hold
SRAM clock to output        218 ps typical, 240 ps with the 10% derate
port paths                  the share of the period left after the interface's external budget
match stage                 SRAM output, about 250 um of wire, tag compare and merge in one cycle
placement milestone         slow-corner WNS within 5% of the period (61 ps)
SLVT                        at most 35% of cells at both revisions; the base aims at 25% or less
=========================== ==========================================================================

The ECO must gain 43 ps with at most 5% of the instances (about 2,500) changed, and an LVT to SLVT swap gains
about 4 ps at SS. A path with no slack at 820 MHz therefore needs about ten swaps, and the budget mends only a
few hundred separate paths. The base is frozen only when a trial ECO on the routed base closes 1176.5 ps within
the 5% limit; otherwise the base is rebuilt with more setup margin. The freeze record keeps the slack histogram
of the routed base.

The trial ran on run route-5 (runs/eco.rst). Timed unchanged at 1176.5 ps, the routed base already met setup with
9.0 ps at SS, and 25 of its 23,097 register setup endpoints lay within 50 ps. One ECO round of 9 Vt swaps and 36
hold buffers (0.07% of the placed cells) took setup to +33.6 ps and hold to +4.9 ps, and the sign-off's frozen and
equivalence checks passed on the result. The base therefore needs no extra setup margin and is frozen as built.

================================= ========= ========= ========= ========= =========
Register endpoints by setup slack < 25 ps   25-50 ps  50-100 ps 100-200   >= 200
================================= ========= ========= ========= ========= =========
route-5 at 1176.5 ps, unchanged   10        15        470       2,918     19,684
route-5 at 1219.5 ps              0         0         123       2,490     20,484
================================= ========= ========= ========= ========= =========

The block is flat, so the sign-off command's timing of ``pmu`` is the flat timing of the whole unit. There is no
partition whose views stand in for its logic, and no margin for a hierarchy has to be left in any path. The
hand-off views (``make views``) are written for the slice, one corner a session, and are not used to sign off
this block.

Each corner has an early and a late Liberty view, because the slice checks hold against the earliest arrival
at our outputs and setup against the latest. OpenSTA's ``write_timing_model`` writes only the late
clock-to-output and leaves out ``set_timing_derate``, so we keep its pins and arcs and measure every value again
from the timer's own paths, with the functional SDC's derates (5% on cells and nets, 10% on the SRAMs). The slice
reads the pair as the minimum and maximum library of one corner and does not derate the instance again:

.. code-block:: tcl

   read_liberty -corner slow -min pmu_SS_early.lib
   read_liberty -corner slow -max pmu_SS_late.lib

=================== ==================================================================================
Arc                 Value in both views of a corner
=================== ==================================================================================
clock to output     late view from the longest path, early view from the shortest, at each load
setup at an input   longest data path plus setup time, less the early capture latency
hold at an input    late capture latency plus hold time, less the shortest data path
clock tree path     the model's own latency, without derates
=================== ==================================================================================

Clock uncertainty stays out of the views, since the slice applies its own. The resets' bound in the SDC ignores
clock latency, so their setup arc is the delay to the synchronizer plus its recovery time. On the route-3
database, with the derates taken out, the measured values equal ``write_timing_model``'s within 0.01 ps for
setup and hold, within 1.1 ps for clock to output and within 2.1 ps for its transition.

``make views`` writes the views of both revisions. The base is the 820 MHz database in build/pmu, timed with
``constraints/func.sdc``, and its views go to build/pmu/views/base. The eco revision is the 850 MHz database in
build/pmu_eco, timed with ``constraints/func_eco.sdc``, and its views go to build/pmu/views/eco. ``make
views-base`` and ``make views-eco`` write one revision each. A missing database, SPEF or GDS stops the run with
the file's name. Each revision's folder contains these files:

================================= ============================================================================
File                              Contents
================================= ============================================================================
pmu.gds                           layout stream
pmu.lef                           abstract, every layer that the block uses obstructed over its area
pmu_CORNER_early.lib              timing at SS, TT and FF, earliest arrivals
pmu_CORNER_late.lib               timing at SS, TT and FF, latest arrivals
pmu.v                             netlist without supply pins, taps, fill and decap
pmu_power.v                       netlist with supply pins and every physical cell
pmu_CORNER.spef                   parasitics at SS, TT and FF, all three the same extraction, because ASAP7
                                  has one extraction rule set
pmu_func.sdc, pmu_shift.sdc       constraints by mode, as the views session timed them; the functional one
                                  without input drivers (the eco revision has pmu_func_eco.sdc for it)
================================= ============================================================================

``scripts/check_views.py`` checks both folders: every file present and non-empty, the ports of both netlists and
every view against the RTL, early within late, FF faster than TT and SS, both modes' SDC, and the core period of
the functional SDC (1219.5 ps for the base, 1176.5 ps for the eco revision).

Clock tree
----------

``core_clk`` enters on the east edge 5 um above the south-east corner of the core and clocks 10,612 flops, the
logic clock gates and 14 macro clock pins. Flat synthesis gives a gate up to 150 flops, so the flow splits each
gate into LVT ICGx4 clones of at most 12 neighbouring flops, found by halving the flops' bounding box, and places
every clone at the centre of its flops. A gate then drives its flops with no buffer below it, and its enable is
checked about 35 ps (one gate delay at SS) ahead of them rather than a whole sub-tree ahead. Twelve sinks keep the
gate output under 60 ps of slew at the typical corner. The 1,966 flops without a gate get the same treatment: a
BUFx4f leaf buffer for each group of up to 12 neighbours. Every flop therefore hangs one leaf driver below the
tree, and the tree only has to deliver the clock to about 1,000 leaf drivers (gates, clones and leaf buffers) at
the same time. A gate and its clones share the gate's SE net, which would then run across the span of all their
flops, so each such family gets a BUFx4f on its SE pins at the family's centre.

The distribution is a fishbone shaped from the floorplan. Its spine runs east and west at y = 51 um, halfway
between the middle of the south band (y = 20 um) and the middle of the channels (y = 82 um), and crosses the macro
columns on the upper layers. A rib stands in each of the three channels (x = 43.5, 126.2 and 208.8 um), and the
flow finds them from the gaps between the lower row of macros. The trunk is built by the flow, one placed buffer at
a time:

=================== ========== ==================================================================================
Level               Cell       Place and load
=================== ========== ==================================================================================
root and feed       BUFx16f    at the ``core_clk`` pin, then two repeaters along the south edge and up the centre
                               channel, at most 60 um apart (167 um in all)
spine node          BUFx16f    on the spine at the centre rib, drives the three rib buffers (83 um to each outer
                               rib)
rib                 BUFx16f    on the spine, drives a band node and a channel node, each 31 um away
band, channel node  BUFx*f     middle of the band or of the channel, drives its taps (two to six)
tap                 BUFx12f    centre of a group of at most 64 leaf drivers of one region
local tree          BUFx4f to  the tree builder's, below each tap (two levels, clusters of 16 within 20 um)
                    BUFx12f
leaf driver         ICGx4 or   gate, clone or leaf buffer, at most 12 flops
                    BUFx4f
=================== ========== ==================================================================================

Each rib serves three regions: its part of the band (up to halfway to the next rib) and the lower and upper half of
its channel. A region's leaf drivers are halved along their longer side until no group holds more than 64, which
gives 25 taps of 33 to 58 drivers. Equal groups give the builder equal trees (two buffer levels under every tap),
and the builder sees only one kind of sink. Given gates and flops on one net it builds a separate register tree and
puts a delay buffer on top of the other one, which is where ``delaybuf_0_`` came from. The outer ribs hang 83 um of
spine wire beyond the middle one, and the nodes drive different numbers of taps, so the flow trims the middle rib
buffer and then each node to the BUFx*f size that brings the mean trunk arrival at its taps nearest to the latest
group's. Every clock buffer is LVT and of the BUFx*f family.

The SRAM gates stand beside their macro clock pins and hang on the nearest tap, above the local tree. A gate that
drives one macro pin takes about 20 ps longer than one driving 12 flops, and the rule for the macros is an arrival
no more than 75 ps before and no more than 25 ps after the mean of the flops at every corner, so taking the two
local levels away puts them near the middle of that window. The SRAM clock pins are lifted off their gates while
the builder runs, so that it makes no separate macro tree. ``ring_clk`` has 82 sinks behind its own leaf buffers
and gates and one small tree from the builder.

The path from the ``core_clk`` pin to the spine node is part of the tree. The repeaters named ``wire*`` that stood
there before (BUFx3, BUFx6f and BUFx12f in SLVT, about 135 ps in run clean-1) are those that ``repair_clock_nets``
puts on the wire from the clock pin to the root buffer. The stage called it both through the builder's
``-repair_clock_nets`` and on its own, and nothing kept later repair from sizing them into SLVT. Neither call is
made now. After the tree, every clock buffer and every net into a buffer or a gate is marked do-not-touch, so that
``repair_design`` and ``repair_timing`` in this and the later stages can neither buffer nor size them. The leaf
nets below the leaf drivers stay free for the clock slew repair after routing.

Clock nets that drive no register are routed on M6 and M7, and the global router puts the leaf nets on M4 to M7.
The feed, spine, rib and node nets carry a non-default rule of double spacing at default width, which detailed
routing keeps. The rule goes on after repair, because repair can stop on a net with a rule (ODB-0445). The earlier
double-width rule had to be taken off before detailed routing, because M4 and M5 take rectangles only and its bends
left 896 markers in run route-5. With the spacing rule the whole design of the kept tree (run route-7) routed clean
in five passes (16,137, 1,239, 630, 10 and no markers), with the 13 trunk nets still on the rule and 564 um of
trunk on M6 and 422 um on M7 out of 1,008 um. The clock wire came to 34.3 mm, of which 29.3 mm is on the leaf nets.

Budgets
~~~~~~~

The budgets follow from the outline (core 247.86 x 123.93 um). The longest trunk path runs 167 um from the pin to
the spine node, 83 um to an outer rib, 31 um to a node and up to 40 um to a tap, and the local tree and the leaf
net add up to about 50 um. With a buffer at most every 60 um that is ten cell stages from the pin to a flop. A
BUFx*f stage with its wire took 30 to 35 ps at SS on the trials, so ten stages come to 340 ps, and the insertion
delay is budgeted at 350 ps at SS.

The skew budget is 60 ps between any two flops at SS. The trunk is matched by its shape and the trim to within 10
ps, the two-level local trees under taps of equal size to within 25 ps, and a gate and a leaf buffer with up to 12
flops differ by about 10 ps, with the leaf wire taking the rest. The registers on port paths must lie within 30 ps
of their own mean at every corner (5% of the period, at most 30 ps), and the macro clock pins inside -75 to +25 ps
of the flop mean.

The clock power is set by the capacitance switched each cycle, and the outline puts most of it at the leaves:
10,612 flop clock pins and about 1,000 leaf nets of some 25 um, against a few millimetres of trunk and local tree
wire. We budget 10 pF, which is 4.0 mW of switching power at 0.7 V and 820 MHz, and 6 mW with the internal power of
about 350 buffers and 830 gates. The stage reads the clock group of the power report at SS with default activity.
For the kept tree (cts-8) it gives 3.25 mW of switching power, about 10 pF at 0.63 V, and 5.09 mW in all.

After the tree the SDC is read again, so that the port budgets count from the measured mean arrival, and setup is
repaired with 30 ps to spare, then hold at the slow and fast corners with 5 ps to spare and without costing setup.
The stage's report (``build/pmu/reports/4_cts_clock.rpt``) gives insertion delay and skew at SS and FF for all
flops, port registers and each gate group, each of the 14 macro clock pins against its window, the trunk arrival at
each tap with the flops below it, the clock buffers by kind and the clock power. On the same placed database and
placement estimates, the earlier tree (run cts-5) and the three trials of this one (runs/runs.rst):

=================================================== ============= ============= ============= =============
Figure (times in ps, slow / fast)                   cts-5         cts-6         cts-7         cts-8
=================================================== ============= ============= ============= =============
flop insertion delay, mean                          489.4 / 327.0 319.5 / 207.3 326.8 / 205.7 336.2 / 207.8
flop skew                                           51.1 / 57.6   98.8 / 89.5   69.5 / 49.0   49.5 / 42.3
port registers from their own mean                  12.7 / 16.5   46.0 / 43.8   36.5 / 26.9   20.3 / 21.8
trunk arrival at the taps, spread                   not measured  69.3 / 72.5   27.0 / 24.2   9.0 / 18.1
macro clock pins outside -75 to +25 ps              0 of 14       8 of 14       0 of 14       0 of 14
clock buffers                                       3,041         330           336           336
of them balance stages                              2,632         none          none          none
gate clones                                         639           639           639           639
hold buffers                                        1,924         2,105         653           697
setup worst slack (TNS), slow                       +3.5 (0)      +32.3 (0)     +29.7 (0)     +31.7 (0)
hold worst slack, fast                              -0.2          +3.0          +2.8          +3.6
clock power, slow corner, default activity (mW)     not measured  5.09          5.11          5.09
=================================================== ============= ============= ============= =============

The clock buffers of cts-8 are 13 in the feed, spine, ribs and nodes, 25 taps, 132 in the local trees and 166 leaf
buffers, every one an LVT BUFx*f. The limit for clock pin slew is 60 ps at the typical corner. At SS the worst
estimate is 82.7 ps, on a flop of table bank 3, and 366 pins read over 60 ps at SS on estimates (359 in cts-5,
whose worst was 123.8 ps on a macro pin). The sign-off command judges clock slew on the routed design.

The RTL places 187 gates through the ``clock_gate`` wrapper, in every unit including the register file and the
ring node. A gate's enable is checked against the gate's own clock, which comes ahead of its flops' clock by
the gate's delay and whatever tree lies below it. Run route-3 missed setup by 280 ps into a
tracker slot-group enable that came through ten gates from the queue head, so every enable is now worked out from
registered state: a staged write with its group decoded a cycle ahead, a registered one-hot of the entry that a
return or the drain sequencer names, or a superset of the loads when the gated registers keep their own load
condition or are never read while free. Logic depth into the enables of the synthesized netlist, counted in
cells from the flop, buffers left out:

===================================== ====== ======= ============================================
Gates                                 Count  Before  After
===================================== ====== ======= ============================================
tracker slot groups                   16     14      3 (reset or staged group)
tracker entries                       15     13      4 (registered selects)
table-bank buffer entries             24     16      2 to 3 (snoop in match stage, target)
remap and line-state macros           8      10, 12  5 to 7 (registered bank of each pipe head)
counter macros                        4      10      3
counter stage, count-clear page       8      10, 8   3, 4
counter queue entries, word, nominate 72     2       2
queue staging and clear entries       16     11, 16  4, 5 (arrival and free entry)
queue arrivals, head, queue macro     7      2 to 4  2 to 5
control registers and ring node       17     none    2 to 4
===================================== ====== ======= ============================================

The scan chains are stitched after global placement, when each flop's clock pin still hangs directly on its
clock gate or on the bare clock net. Within each clock we group the flops by that net, order each group by
nearest neighbour with a short 2-opt pass, and go on to the group whose nearest flop is closest to where the last
one ended, starting at ``scan_in[0]``. The eight core chains take equal slices of that order (1,326 or 1,327
flops on the revised RTL), so a chain can hold several groups and a large group can run on into the next chain. We keep SI hops
inside a group because every gate gets a sub-tree of its own, and a hop between two sub-trees sees their skew
and needs hold buffers. With a serpentine across all gates, 6,747 of the 10,348 core hops crossed between groups
and the tree stage added 6,116 hold buffers, while grouping leaves 156 such hops and 1,072 hold buffers for
about the same scan wire (34.2 mm against 34.8 mm), both on the netlist of route-3. The tree stage later splits
a gate into clones of up to 12 flops, and each clone hangs on the root tree by itself, so a hop between two clones
of one gate sees their skew too. Right after the split the stage orders every chain again, with the clones (and the
bare clock) as groups. A chain keeps its flops, its ports and the rule on synchronizer stages, and only the order
inside it changes. Where a chain's end reaches ``scan_out`` through buffers, the end is rewired at the first
buffer from which the path serves the port alone, so that a buffer that also feeds logic keeps its driver.
``build/pmu/reports/4_1_scan_chains.rpt`` lists the chains in their final order, and the scan shift check reads
its lengths.

Both orders were taken through the tree stage from the placed database of ``66b3cb8``:

=================================== ============== ================
Figure                              Stitched order Ordered by clone
=================================== ============== ================
SI hops between clone groups        2,002          818
SI hops between leaf drivers        2,667          1,470
scan wire, flop to flop             35.2 mm        37.2 mm
hold buffers feeding a scan input   763            316
hold buffers in all                 1,266          820
=================================== ============== ================

The ungated flops still hop between the leaf buffers of the bare clock (455 hops on chain 1), because those
clusters are formed only when the tree is built. Shift paths get their hold buffers from the functional repair,
at the tree stage and again after routing. ``scan_enable`` is 0 there, but the scan flop's SI pin also has a hold
check without a condition, equal to the larger of the two that ``scan_enable`` selects. Timed with the shift
constraints on placement estimates, neither tree database has a scan input below zero hold slack (worst +3.1 ps
stitched, +4.2 ps ordered by clone). That session leaves ``test_mode`` and ``scan_enable`` free, because OpenSTA
passes no edge through a clock gate held enabled.

The SRAMs and the queue macro are balanced against the flops, not against each other. Each macro clock pin is
driven only by its own clock gate: one for each 256x64 macro, and one each for the queue's write and read clocks
(``wclk`` and ``rclk``), both from ``core_clk``. The wrapper's gate is ICGx4 LVT, the flavour of the tree buffers
(RVT ICGx1 took 90 ps into a macro pin at the fast corner). Clocking a macro a little early helps hold at its
1,030 inputs and costs their setup, where the address paths have room. The rule is a macro arrival no more than
75 ps before the mean of the flops and no more than 25 ps after it, at every corner. Run route-3 missed it on the
queue (``rclk`` 126.2 ps late at SS), whose two gates the old stage left to the builder; the stage now counts
``wclk`` too, since the queue model launches nothing from it and the timer alone would miss it.

Spare cells
-----------

A functional fix found after the base is routed can be made in metal alone if the cells it needs already stand
nearby. The flow therefore adds 24 groups of spare cells after global placement (``flow/spares.tcl``, database
``3_2_spares.odb``), and the detailed placement stage legalizes them with the rest of the logic. The scan chains
are stitched before this stage, so no spare flop joins a chain. Every spare's name starts with ``spare_``.

Each group holds 32 LVT spares and one tie cell. The mix follows the cells that the synthesized logic uses most,
and the flop is the netlist's own scan flop:

============ ========= ===== ===============================================================
Cell         Per group Total Typical use
============ ========= ===== ===============================================================
SDFHx1       4         96    a new state bit
NAND2x1      4         96    gating and decode
NOR2x1       4         96    gating and decode
AO21x1       2         48    a term added to an enable
OA21x2       2         48    a condition added to an enable
AOI21x1      2         48    inverting forms of the two above
OAI21x1      2         48
AO22x1       2         48    two-input mux, with an INVx2 on the select (the kit has no mux cell)
XOR2x2       1         24    compare and parity
INVx2        4         96    polarity, mux select
BUFx2        3         72    a repeater for a longer new net
TIEHIx1      1         24    a new constant 1
TIELOx1      1         24    a new constant 0
============ ========= ===== ===============================================================

The group's own TIELOx1 (``spare_N_tie`` on net ``spare_N_low``) holds every spare input of the group at 0, clock
pins of the spare flops included, and the outputs are left open. The number of groups is 1.5% of the logic cells
at global placement divided by the group's size, 0.015 x 52,210 / 32 = 24. The 768 spares and 24 ties are 792 of
the 53,599 cells placed on trial spares-1, and take 96 um2, which raises the placed utilization from 55.47% to
55.78%.

The stage finds the logic regions by binning the logic cells' area in 8 um squares over the core. A bin that is
at least a third full may take a group, at the point nearest its centre where the group's footprint, with a
micron to spare, stays clear of three keep-outs:

* every macro with its 1 um halo;
* the hold-buffer strips beside the SRAM pin edges, which are still in the database after global placement;
* the south band under the east-centre macro pair (table banks 1 and 3), from the pair's west edge to the middle
  of the east channel and from the core's south edge up to the macros (x 150.8 to 208.8 um, y 1.1 to 39.0 um).
  The congestion map of run clean-1 (``runs/congestion.png``) peaks there, where the L2, snoop, drain and copy
  paths meet their port pins.

Groups are then chosen one at a time, each where it most shortens the longest distance from a logic bin to its
nearest group, and among equal choices where it most shortens the sum of distances over the logic cells. A few
passes then move each group within its own share of bins by the same rule. Distances are Manhattan.

``scripts/spare_figures.tcl`` measures the result on the placed database:

============================================================= ==========================
Figure (trial spares-1, ``3_place.odb``)                      Value
============================================================= ==========================
groups, spares, tie cells                                     24, 768, 24
largest distance from a logic cell to a group's centre        41.3 um
the same, for cells outside the congestion keep-out           37.5 um
largest distance from a spare to its group's centre           4.2 um
spares moved by legalization                                  699 of 792, at most 1.62 um
spares in a hold-buffer strip or the congestion keep-out      0
setup worst slack at placement, slow corner                   +12.9 ps, as without spares
============================================================= ==========================

The farthest logic cells lie at the south edge of the keep-out band, which no group may enter.

Later stages leave the spares alone. The gates, the tie cells and the tie nets are dont_touch, which the
database keeps from stage to stage, so electrical and timing repair and buffer removal pass them by. The flops
have no dont_touch, because a dont_touch flop stops the tree builder (ODB-0370). None of their pins is on a timing
path, all of them sit on the dont_touch tie net, and a clock pin on a tie net belongs to no clock net, so the
tree builder never reaches them. Detailed placement moves spares only to legalize them, and filler placement
takes only free sites.

check_setup counts the 96 tied clock pins as unclocked registers, so the flow's constraint check
(``require_constrained`` in ``flow/setup.tcl``) looks for unclocked registers itself and passes only a spare's
clock pin that a tie cell holds. ``scripts/check_floorplan.tcl``, ``scripts/check_scan_shift.sh`` and the
integration figures count spare flops apart from the chained scan flops, and the stage reports count
``spare_cells`` apart from logic, repair and tree cells. The sign-off configuration needs no entry for spares. On
the trial, the early run (lock, placement, constrained, exceptions, sdc) passed on both ``3_2_spares.odb`` and
``3_place.odb``, and structure, crossings, equivalence to the synthesized netlist and the match with the RTL
passed on ``3_place.odb``.

The trial went on through the clock tree stage. The tree took the same 10,612 ``core_clk`` flops as without
spares, every input of the 96 spare flops stayed on its tie net, and all 792 spare and tie cells were still placed
and outside the keep-outs. The tree stage's legalization moved them at most 3.56 um from where the spare stage
put them, and the stage ended with +6.4 ps of setup at SS and +3.6 ps of hold at FF on placement estimates. The
scan shift check on the tree stage's netlist and ``scripts/check_final.tcl`` on its database passed. Global
routing ended with no overflow, detailed routing with no violation, and filler placement left every spare in
place. The repair rounds, the ECO revision and a whole sign-off run have not been run with spares yet.

A metal-only change uses them as follows. The fix is synthesized from the changed RTL and mapped by hand onto the
spare kinds, and the nearest group with enough free spares of each kind is taken. An ECO script on
``6_final.odb`` clears dont_touch on the spares it uses and on their group's tie net, moves their inputs from the
tie net to the design's nets, connects their outputs, and sets dont_touch again. A spare flop takes its clock
from the leaf net of a flop beside it, so that it lands on that flop's gate clone and branch of the tree. Only
the changed nets are routed again (``global_route -start_incremental``, ``odb::dbWire_destroy`` on each changed
net, ``global_route -end_incremental``, ``detailed_route``), and no cell is added, removed or moved. The ECO's
sign-off configuration then keeps ``base_layers`` under ``[frozen]``, compares equivalence with the netlist of the
changed RTL as ``files.synth``, and lists a reused flop under the clock tree's ``except`` with its reason. A
reused flop stays off the scan chains unless a chain is rerouted through it in the same metal change.

For example, a counter clear that must also wait for a new condition held in a register takes one spare flop
for the condition, one AO21 or OA21 to merge it into the clear's enable and, if the sense is wrong, one INVx2,
all from the group nearest the counter. A new constant 0 can come from the group's own tie net.

RTL freeze
----------

The RTL is frozen at commit ``81ce8ca``, the last change to ``rtl/``. The logic checks of the sign-off command
(structure, crossings, equivalence of the final netlist to the synthesized one, and of the netlist to the RTL)
found no fault in the RTL on the clock-tree database. A later change to ``rtl/`` needs a reason from a report, a
review row or a failing test, named in its commit.

The first routed pass (route-3) called for one revision of the RTL, made after that commit:

* Clock gate enables from registered state, because the worst setup path ran into a slot-group enable (see
  Clock tree), and gates on the register file and the ring node registers, for clock gating throughout.
* ``l2_rsp_ready`` entered about 17 gates of pipe logic (placement run place-3). The drain and copy
  command registers and the drain check stage now take entries on a registered ready (see Pipeline).
* The crossing list named two nets that synthesis had named (``copies.tables_ready``, ``ring.error_header``).
  It now names the flops ``ring.core_service`` and ``ring.header``.
* The wrapper's gate is ICGx4 LVT instead of ICGx1 RVT.

The function at the ports is unchanged. Synthesis of the revision gives 54,681 cells and 15,979.8 um2 of
standard cells before scan, against 51,778 cells and 15,684.1 um2 at ``81ce8ca``, with 250 more flops (10,694).
The outline stays as sized below, so the start utilization will rise by about one point, above the half point
that ``scripts/check_floorplan.tcl`` allows.

Revision 0x03 changes the counting and nomination rule (Counting in the interface specification, review rows
R51 and R56 to R63) and is frozen at commit ``c4fc7d4``. Its synthesis gives 54,601 cells and 16,006.6 um2 of
standard cells before scan (release run release-1.3). The outline stays as fixed.

Revision 0x04 loses no count clear (Counting and Hot-page queue in the interface specification, review row R56).
Its synthesis gives 54,712 cells and 16,090.9 um2 of standard cells before scan. The outline stays as fixed.

The outline follows from the synthesized netlist at that commit, with every flop counted at the area of the
scan flop that replaces it (``build/pmu/reports/2_floorplan_size.rpt``):

======================================= ====================
Item                                    Value
======================================= ====================
standard cells after scan               7,960.2 um2 (10,440 scan flops)
macros (12 x 256x64, 1 x 64x64)         8,661.0 um2
core needed at 54%                      (7,960.2 + 8,661.0) / 0.54 = 30,779.9 um2
core height                             sqrt(30,779.9 / 2) = 124.06 um, rounded to 459 rows of 0.27 um = 123.93 um
core width                              2 x 123.93 = 247.86 um
die                                     core plus 2.16 um east and west, 1.08 um north and south: 252.18 x 126.09 um
start utilization                       16,621.2 / 30,717.3 = 54.11%
======================================= ====================

Rounding to whole rows leaves the core 0.2% smaller than needed, so the start utilization is 54.11% rather than
54.00%. ``scripts/check_floorplan.tcl`` checks the utilization within half a point and the 2:1 ratio of both the
core and the die.
