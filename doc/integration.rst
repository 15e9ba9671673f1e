Samarskite-PMU integration notes
================================

``pmu`` is a flat ASAP7 hard block of 252.18 x 126.09 um that sits beside the L2 tag pipeline of one GPU L2
slice. Its long south edge abuts the tag pipeline and carries every wide interface. The register ring enters on
the west edge, and clock, core reset and scan on the east edge. The block routes on M1 to M7, and its supply
pins are M7 straps. Inside it stand twelve 256x64 SRAMs and one 64x64 register file along the north edge, with
the logic in the band below them.

We deliver two revisions of the same block. Both have the same outline, pins, macros, clock tree and power
grid, so the floorplan of the slice does not change between them. Only the timing views and the figures below
differ. Every figure names the run it came from. Tables that are generated from the sign-off reports, the final
DEF and the final netlist come from the closing runs, clean-1 for the base and eco-1 for the 850 MHz revision.

Revisions
---------

===================== ================================================ ================================================
Item                  base                                             eco
===================== ================================================ ================================================
core clock            820 MHz (1219.5 ps)                              850 MHz (1176.5 ps)
functional SDC        ``constraints/func.sdc``                         ``constraints/func_eco.sdc``
scan shift SDC        ``constraints/shift.sdc``                        ``constraints/shift.sdc``
sign-off              ``signoff/pmu.toml``                             ``signoff/pmu_eco.toml``, same limits
database              ``build/pmu/6_final.odb``, built by ``make``     ``build/pmu_eco/6_final.odb``, ECO rounds on the
                                                                       routed base database
hand-off views        ``build/pmu/views/base``                         ``build/pmu/views/eco``
===================== ================================================ ================================================

The base revision is the frozen RTL taken through the whole flow. The eco revision is made from the routed base
database by timing ECO rounds that may only resize cells, swap threshold voltage, add buffers and move cells, and
the rounds here use Vt swaps and buffers only. Across all rounds at most 5% of the instances may be added, resized
or moved, and the result must be proven equivalent to the frozen netlist (``build/pmu/1_synth.v``). The outline,
the pins, the macros and the clock tree are frozen, and no ECO step touches the power grid, so the pin and supply
tables below hold for both revisions.

``constraints/func_eco.sdc`` reads ``constraints/func.sdc`` unchanged with the core period set to 1176.5 ps.
Every core port budget is a share of that period and the reset and crossing bounds are one core period, so they
all shrink with it. The ring clock, its budgets and the scan shift mode stay as they are.

.. include:: integration_figures.rst
   :start-after: .. begin revisions
   :end-before: .. end revisions

Before the ECO rounds, the routed base of run route-5 was timed unchanged with the 850 MHz constraints, which
shows how much the ECO had to gain (run eco-trial, timing checks only, with an earlier form of
``constraints/func_eco.sdc`` that set the same period). It is not the eco revision.

.. include:: integration_figures.rst
   :start-after: .. begin trial
   :end-before: .. end trial

Revision 0x02
-------------

Revision 0x02 (``IDENTITY[15:8]`` reads 0x02) is a functional fix of the 850 MHz revision made by a change of
metal masks alone. It nominates a page whose count reaches 4095 and adds ``STATUS[10]`` (clear lost), as the
interface specification's revision table states. The slice sees it as a third revision of the same block.

===================== ===========================================================================================
Item                  meco (revision 0x02)
===================== ===========================================================================================
core clock            850 MHz (1176.5 ps), the 850 MHz revision's constraints (``constraints/func_eco.sdc``)
sign-off              ``signoff/pmu_meco.toml``, same limits; netlist of record is the synthesis of the fixed RTL
                      (``design_0x02.json``)
database              ``build/pmu_meco/6_final.odb``, the 850 MHz database with 76 spare cells wired (``make meco``)
hand-off views        ``build/pmu/views/meco``, libraries ``pmu_meco_SS_late`` and so on
===================== ===========================================================================================

For the slice's floorplan nothing changes: outline, pins, pin order, abstract, macros, power grid and every
placed cell are those of the 850 MHz revision, which the sign-off's ``frozen`` check holds against its database
(base layers, placement, ports, pins, pin order, outline, clock tree and the layers M5 and above). The port
budgets and the SDC are the 850 MHz revision's. The timing views differ only where the patch's gates and
wires lie, and their interface figures are in the release record. The masks that change are listed with the
change in ``runs/meco.rst``: metal and via layers from M1 to M4. No base layer changes, so a respin takes only
those metal and via masks.

The software-visible differences are the identity field, ``STATUS[10]``, and the counters under load: a page can
be queued twice, so ``NOMINATIONS`` and ``SLOT_REFUSALS`` rise by one for such a page, and the extra queue entry
can raise ``QUEUE_DROPS``. The 820 MHz and 850 MHz revisions (0x01) can strand a page with no sign; there
``STATUS[10]`` reads 0, ``QUEUE_DROPS`` is the only hint and a core reset the only cure.

The reused spare flop (``spare_20_sdfhx1_0``) holds the clear-lost state and stays off the scan chains, so the
chains are those of the 850 MHz revision. It takes its clock from ``clock_leaf_74_net``, an ungated
``core_clk`` leaf. In test mode its state is not set by the chains, so pattern generation must take its output as
unknown, and its set and reset logic (seven gates) and the flop itself are not covered by scan. The chains are
unchanged, but the logic in front of the patched registers changed, so the scan patterns must be generated again
for revision 0x02.

Spare cells used up near the counter banks leave groups 6, 12, 14 and 15 without NAND2, NOR2, AO22 or OAI21 for
a later fix there.

Pins
----

South edge
~~~~~~~~~~

The south edge carries 416 pins on M5, placed in the L2 tag pipeline's port sequence from west to east: L2
request with lookup response, drain command with drain acknowledge, copy-engine command with completion, and
host snoop with snoop response. Within each pair the data bits are interleaved as the neighbour's pins are, so
data bit i of the first interface is followed by data bit i of the second. Where one bus is narrower, the wider
bus's remaining bits follow in order. The pair's handshake pins come last: first valid, first ready, second
valid, second ready.

For example, the edge starts with ``l2_req_data[0]`` at x = 5.004 um and ``l2_rsp_data[0]`` at 5.580 um, and
the first pair ends with ``l2_req_valid``, ``l2_req_ready``, ``l2_rsp_valid`` and ``l2_rsp_ready``. In the
drain pair, ``drain_ack_data[15]`` at 100.140 um is followed directly by ``drain_cmd_data[16]``. The table
below is read from the final DEF of run clean-1, and the complete list is at the end of this document.

.. include:: integration_layout.rst
   :start-after: .. begin south-summary
   :end-before: .. end south-summary

Ring and scan pins
~~~~~~~~~~~~~~~~~~

The ring pins are on M4 along the west edge, starting 4 um from the south-west corner, because the ring node
sits in that corner. ``core_clk``, ``core_rst_n`` and the scan and test pins are on M4 along the east edge,
starting 4 um from the south-east corner. Both lists come from the final DEF of run clean-1.

.. include:: integration_layout.rst
   :start-after: .. begin west
   :end-before: .. end west

.. include:: integration_layout.rst
   :start-after: .. begin east
   :end-before: .. end east

Abstract
~~~~~~~~

The abstract LEF obstructs every layer that the block uses, M1 to M7, over the whole outline. The slice
therefore routes over the block on M8 and M9 only, and reaches the supply pins with V7 vias. The block never
depends on a slice wire inside its outline, which leaves the ECO free to reroute its own wiring.

Clocks and port timing
----------------------

Every interface is registered at the port, and no path runs combinationally from an input to an output. The
constraints give each interface a share of its clock period for the neighbour's side of the path. The block
must meet the rest.

=========================================== =============== ==================== ====================
Interfaces                                  Share           Budget at 1219.5 ps  Budget at 1176.5 ps
=========================================== =============== ==================== ====================
L2 request, lookup response, drain pair     40%             487.8 ps             470.6 ps
host snoop and snoop response               50%             609.8 ps             588.3 ps
copy-engine command and completion          55%             670.7 ps             647.1 ps
register ring (``ring_clk``, 10 ns)         40%             4000 ps              4000 ps
scan and test ports, functional mode        40%             487.8 ps             470.6 ps
every port, scan shift mode (10 ns)         40%             4000 ps              4000 ps
=========================================== =============== ==================== ====================

The budgets count from the clock at the block's registers, not at its clock pin. The SDC gives every input and
output delay against a register whose clock arrives at the block's mean insertion delay, which is 406.1 ps after
``core_clk`` at SS in runs clean-1 and eco-1. The slice must therefore bring ``core_clk`` to the block's pin earlier than to
its own port registers by about that delay, or the difference comes out of the neighbour's share. The same
holds for ``ring_clk`` with its much shorter tree. The mean below is the functional mode's. The scan shift mode
uses the same tree.

.. include:: integration_figures.rst
   :start-after: .. begin insertion
   :end-before: .. end insertion

The port registers lie close to the mean, so each port sees nearly the insertion delay above. The limit is 5% of
the clock period (61.0 ps at 820 MHz, 58.8 ps at 850 MHz).

.. include:: integration_figures.rst
   :start-after: .. begin port-skew
   :end-before: .. end port-skew

The next table gives the worst slack of the paths that start at an interface's inputs or end at its outputs,
with the budgets above applied. It is taken from the worst path to each endpoint in the sign-off command's
timing data of the functional mode. A positive figure is margin that the block keeps inside its own share. The
resets are timed by a bound of one period of their clock, and have no hold check.

.. include:: integration_figures.rst
   :start-after: .. begin port-paths
   :end-before: .. end port-paths

Hold at the ports
~~~~~~~~~~~~~~~~~

The block's worst hold at FF in the base (+4.4 ps in run clean-1, both modes) is a scan chain connection inside
table bank 2, from ``bank[2].tables.buffer_word[305]`` to the scan input of ``bank[2].tables.buffer_word[299]``.
Both registers and all of their clock path below the block's pin are inside the block, so the slice's timing
cannot change that path.
The slice's clock and wiring move only the paths through the ports. ``make port-hold`` times those at FF from
each revision's final database and its SPEF, with the functional SDC and the fast corner alone in the session,
and writes ``reports/port_hold_FF.rpt`` into the revision's build folder. In the base, rebuilt from an empty
build folder at ``564c585`` (the same repair rounds and figures as run clean-1), the worst hold of each
interface was:

=================================== ========================= ====================== ==========================
Interface                           Input to register (ps)    Register to output     Worst input
                                                              (ps)
=================================== ========================= ====================== ==========================
L2 request and lookup response      +5.6                      +57.8                  ``l2_req_data[30]``
drain command and acknowledge       +5.4                      +43.6                  ``drain_ack_valid``
host snoop and snoop response       +5.5                      +61.7                  ``snoop_req_data[18]``
copy command and completion         +4.5                      +50.3                  ``copy_cpl_data[7]``
register ring                       +7.1                      +40.9                  ``ring_in_data[14]``
scan and test                       +5.9                      +60.1                  ``scan_in[7]``
=================================== ========================= ====================== ==========================

The input figures agree with the sign-off's hold at FF in the table above. The eco revision's report
(``make port-hold-eco``) has not been run at this commit.

The input and output delays have a minimum of 0 ps against the block's mean register arrival. A neighbour
register that the slice clocks earlier than that mean takes the difference from an input's figure, and one
clocked later takes it from an output's. No path runs from an input straight to an output.

Slack of the whole block, every mode and corner:

.. include:: integration_figures.rst
   :start-after: .. begin slack
   :end-before: .. end slack

Supply pins and feed points
---------------------------

``VDD`` and ``VSS`` are M7 straps across the full height of the core, one pin of 23 straps each. The slice's
upper grid is expected to land on them every 21.6 um along each strap, starting 10.8 um above the strap's south
end. These are the feed points of the block's drop analysis, 138 a net, written by
``scripts/power_sources.tcl`` into ``signoff/pmu_sources.toml``. A slice grid that lands elsewhere needs the
points written again and the drop measured again.

.. include:: integration_layout.rst
   :start-after: .. begin supply
   :end-before: .. end supply

The static drop limit is 3% of 0.7 V, 21 mV a rail, and it is shared between the block and the slice because
their drops add. The block's sign-off feeds ideal supplies at the feed points. In run clean-1 the base
measured 0.78% (5.43 mV) at 50.69 mW, the power of the workload run at TT, and in run eco-1 the 850 MHz revision
measured 0.81% (5.64 mV) at 51.66 mW. The slice's grid may therefore drop at most 2.19% (15.3 mV) down to the
feed points. The grid was sized for 71 mW, for which the plan estimates under 2%.

.. include:: integration_figures.rst
   :start-after: .. begin drop
   :end-before: .. end drop

Resets
------

Each clock domain has its own active-low reset, asserted asynchronously at the pin and released through a
two-flop reset synchronizer in its own clock. The resets may come in any order, alone or together, and a reset
of one domain leaves the other running.

=============== =========== ============== ===============================================================
Reset           Clock       Minimum low    After release
=============== =========== ============== ===============================================================
``core_rst_n``  core_clk    40 ns          table clear of 256 cycles, core ready outputs high within 300
                                           ``core_clk`` cycles
``ring_rst_n``  ring_clk    40 ns          ``ring_in_ready`` high within 4 ``ring_clk`` cycles
=============== =========== ============== ===============================================================

The 40 ns are four ``ring_clk`` cycles, long enough for both synchronizers and for the handshake between the
domains to see the reset. At 820 MHz that is about 33 ``core_clk`` cycles. While a reset is low, every ready and
valid output of its domain is low from the moment it falls, and the first cycle in which a ready is high accepts
a transfer.

Every neighbour on ``core_clk`` (the L2 tag pipeline, the host link and the copy engine) must be reset with
``core_rst_n``, so that no acknowledgement or completion outlives a core reset. During a core reset and the
table clear after it, register accesses over the ring are answered with error. Because the core state reaches
the ring through a synchronizer, an access may still be refused up to 40 core cycles after the core ready
outputs rise. A ring reset drops any register access that has not yet reached the core. With ``test_mode``
high, both synchronized resets are held inactive so that the chains shift.

Scan
----

The block has nine chains, eight on ``core_clk`` and one on ``ring_clk``, so no chain crosses between the
clocks. In shift mode both clock pins carry the tester's 100 MHz clock and ``scan_enable`` and ``test_mode`` are
high. Every flop is a scan flop except the four flops of the two reset synchronizers. Each scan flop shifts out
through its inverting output, so a chain with an odd number of flops delivers its data inverted at
``scan_out``. The chains below were traced from ``scan_in`` to ``scan_out`` through the final netlist of run
clean-1. ``scripts/check_scan_shift.sh`` shifts every chain in simulation of each revision's final netlist.

.. include:: integration_layout.rst
   :start-after: .. begin scan
   :end-before: .. end scan

Estimates
---------

Some figures rest on models that are not signed-off data, and they are estimates:

* The SRAM and register-file Liberty is typical only, one view for every corner. Their delays carry a 10%
  derate (0.90 early, 1.10 late) and their setup checks a late 1.10, against 5% on the standard cells and nets.
  Every path that starts or ends at a macro is an estimate.
* Macro power is what the Liberty states plus 2.0 mW for each 256x64 macro and 1.0 mW for the queue. Activity
  comes from a workload run without cell delays, so glitch power is left out. The power and the drop are
  therefore estimates.
* ASAP7 has one RC rule set, which serves every corner. The extracted wire capacitance of run clean-1 is 83.42 pF
  at SS, TT and FF alike, so the corners differ in their cells only.

The macros have no layout. Their cells are empty in the GDS and they are black boxes in DRC and LVS, so the
slice must merge the macro layout when it exists. ASAP7 has no LVS deck, so the sign-off traced the metal and
vias of the GDS to the cells' pins and extracted no devices. Its DRC deck ran on 68 of the die's 338 windows.

Hand-off files
--------------

``make views`` writes the hand-off views of every revision, the base into ``build/pmu/views/base``, the eco
revision into ``build/pmu/views/eco`` and revision 0x02 into ``build/pmu/views/meco`` (``make views-base``,
``make views-eco`` and ``make views-meco`` write one each). Each corner's
Liberty pair is written in a session of its own. ``scripts/check_views.py`` then checks every file of both
folders, the ports against the RTL and both netlists, the library names, the setup and hold arcs, that the early
view lies within the late one, the derates of the clock latency, that the corners are in order, and the core
period and input drivers of each mode's SDC.

========================================= ===============================================================================
File                                      Contents
========================================= ===============================================================================
``pmu.gds``                               layout, with empty macro cells
``pmu.lef``                               abstract, pins and obstructions on M1 to M7
``pmu_SS_early.lib``, ``pmu_SS_late.lib`` timing model at SS, early and late
``pmu_TT_early.lib``, ``pmu_TT_late.lib`` timing model at TT, early and late
``pmu_FF_early.lib``, ``pmu_FF_late.lib`` timing model at FF, early and late
``pmu.v``                                 netlist without supply pins, taps, fill and decap
``pmu_power.v``                           netlist with supply pins and physical cells, for LVS and power-aware simulation
``pmu_SS.spef``, ``pmu_TT.spef``,         parasitics of every net by corner; the kit has one RC rule set, so the three
``pmu_FF.spef``                           files hold the same extraction
``pmu_func.sdc``                          functional mode as the sign-off reads it at SS (``pmu_func_eco.sdc`` in the
                                          eco revision)
``pmu_shift.sdc``                         scan shift mode as the sign-off reads it at SS
========================================= ===============================================================================

The Liberty views include the derates of the functional SDC and leave out the clock uncertainty, which the
slice applies itself. They were timed without input drivers, because ``write_timing_model`` counts the clock
port's driving cell into every arc (about 25 ps). Each library is named by revision, corner and side
(``pmu_base_SS_late``, ``pmu_eco_SS_late`` and so on), and its cell is ``pmu`` in both revisions. The slice reads
each pair as the minimum and maximum library of one corner and must not derate the instance again:

.. code-block:: tcl

   read_liberty -corner slow -min pmu_SS_early.lib
   read_liberty -corner slow -max pmu_SS_late.lib

Each view's clock tree path arcs on ``core_clk`` and ``ring_clk`` give the shortest (``min_clock_tree_path``)
and the longest (``max_clock_tree_path``) latency from the clock pin to the block's registers and macro clock
pins, with that view's derate on cells and nets, 0.95 in the early view and 1.05 in the late one.
``write_timing_model`` writes these arcs without derates, so ``flow/views.tcl`` measures them again, and it
stops unless the early view's shortest and the late view's longest latency equal the model's times 0.95 and
1.05. The slice adds nothing to them. ``scripts/check_views.py`` prints the rising edge's shortest and longest
latency of every view, and fails a pair in which the late view's latency is less than the early view's times
1.05/0.95.

Both SDCs are written as the sign-off reads each mode, with a ``BUFx4_ASAP7_75t_R`` driver on every input, so
that the block alone can be timed again from ``pmu.v`` and the SPEF as it was signed off. They give port delays
against ``-reference_pin`` on internal register clock pins, as the sign-off's helper resolved them. The scan
shift SDC is the same file in both revisions, and its bound on the crossings between the clocks stays at one
functional period of the base (1219.5 ps) in the eco revision too.

Generated tables
----------------

The tables above come from ``scripts/integration_figures.py``. Its ``timing`` mode reads the sign-off report of
each revision and its timing data, and its ``layout`` mode reads the final DEF, the final netlist and
``signoff/pmu_sources.toml``. A missing eco report gives ``not built`` columns and a message. A missing or
incomplete base report stops the script, so that no figure reads zero. When a report was made from source files
that differ from the checkout, the revision table says which.

South edge pin list
-------------------

.. include:: integration_layout.rst
   :start-after: .. begin south-pins
   :end-before: .. end south-pins
