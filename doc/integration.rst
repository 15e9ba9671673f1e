Samarskite-PMU integration notes
================================

``pmu`` is a flat ASAP7 hard block of 252.18 x 126.09 um that sits beside the L2 tag pipeline of one GPU L2
slice. Its long south edge abuts the tag pipeline and carries every wide interface. The register ring enters on
the west edge, and clock, core reset and scan on the east edge. The block routes on M1 to M7, and its supply
pins are M7 straps. Twelve 256x64 SRAMs and one 64x64 register file stand along the north edge, with the logic
in the band below them.

Release 1.4 hands over two revisions of the block, a base at 820 MHz and an 850 MHz revision made from it by
timing ECO, both of functional revision 0x04. Both have the same outline, pins, macros, clock tree and power
grid, so the slice floorplan is the same for either. Only the timing views and the measured figures differ. Every measured figure in these notes
stands in a table that ``scripts/integration_figures.py`` generates from the delivered revisions' reports, and
each table names the run that it was read from.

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
database by timing ECO rounds that may only resize cells, swap threshold voltage, add buffers and move cells.
Across all rounds at most 5% of the instances may be added, resized or moved, and the result must be proven
equivalent to the frozen netlist (``build/pmu/1_synth.v``). The sign-off's ``frozen`` check holds the outline,
the pins, the macros and the clock tree to the base database, and no ECO step touches the power grid, so the pin
and supply tables below hold for both revisions.

``constraints/func_eco.sdc`` reads ``constraints/func.sdc`` unchanged with the core period set to 1176.5 ps.
Every core port budget is a share of that period and the reset and crossing bounds are one core period, so they
all shrink with it. The ring clock, its budgets and the scan shift mode stay as they are.

.. include:: integration_figures.rst
   :start-after: .. begin revisions
   :end-before: .. end revisions

Function
~~~~~~~~

Both revisions are functional revision 0x04, and ``IDENTITY[15:8]`` reads 0x04. Counts saturate at 4094. A
nominated page's counter entry holds the mark 4095 until its count clear is applied, and every nomination gets
one: a popped page's from the queue, a dropped page's from its own counter bank. No count clear is lost, so a
marked entry never nominates and any other page whose count is at or above ``THRESHOLD`` is nominated by its
next counted lookup. ``STATUS[10]`` reads 0.

Pins
----

South edge
~~~~~~~~~~

The south edge carries the four interface pairs on M5, placed in the L2 tag pipeline's port sequence from west
to east: L2 request with lookup response, drain command with drain acknowledge, copy-engine command with
completion, and host snoop with snoop response. Within each pair the data bits are interleaved as the
neighbour's pins are, so data bit i of the first interface is followed by data bit i of the second. Where one
bus is narrower, the wider bus's remaining bits follow in order. The pair's handshake pins come last: first
valid, first ready, second valid, second ready.

For example, the edge starts with ``l2_req_data[0]`` and then ``l2_rsp_data[0]``, and the first pair ends with
``l2_req_valid``, ``l2_req_ready``, ``l2_rsp_valid`` and ``l2_rsp_ready``. The drain acknowledge has 16 data
bits, so ``drain_ack_data[15]`` is followed directly by ``drain_cmd_data[16]``. The table gives each pair's pin
count and span, and the complete list closes these notes.

.. include:: integration_layout.rst
   :start-after: .. begin south-summary
   :end-before: .. end south-summary

Ring and scan pins
~~~~~~~~~~~~~~~~~~

The ring pins are on M4 along the west edge, starting 4 um from the south-west corner, because the ring node
sits in that corner. ``core_clk``, ``core_rst_n`` and the scan and test pins are on M4 along the east edge,
starting 4 um from the south-east corner.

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
output delay against a register whose clock arrives at the block's mean insertion delay, which is the mean in
the table below at each corner. The slice must therefore bring ``core_clk`` to the block's pin earlier than to
its own port registers by that mean, or the difference comes out of the neighbour's share. The mean changes
with every layout, so the slice must take it from the release that it integrates. A slice that schedules its
clock by an earlier release's mean clocks the port registers early or late by the difference. The same holds
for ``ring_clk`` with its much shorter tree. The means are those of the functional mode, and the scan shift
mode uses the same tree.

.. include:: integration_figures.rst
   :start-after: .. begin insertion
   :end-before: .. end insertion

The port registers lie close to the mean, so each port sees nearly the insertion delay above. The sign-off
holds every port register within 5% of the period of the mean, and the next table gives the one furthest from
it.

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

The first table gives the worst hold path of each revision and mode at FF, with its start and end points. A
path between two registers lies wholly inside the block, and so does its clock path below the block's pin, so
the slice's timing cannot change it.

.. include:: integration_figures.rst
   :start-after: .. begin worst-hold
   :end-before: .. end worst-hold

The slice's clock and wiring move only the paths through the ports. ``make port-hold-base`` and ``make
port-hold-eco`` time those at FF from each revision's final database and its SPEF, with the functional SDC and
the fast corner alone in the session, and write ``reports/port_hold_FF.rpt`` into the revision's build folder.
The worst hold of each interface in both revisions is:

.. include:: integration_figures.rst
   :start-after: .. begin port-hold
   :end-before: .. end port-hold

The input and output delays have a minimum of 0 ps against the block's mean register arrival. A neighbour
register that the slice clocks earlier than that mean takes the difference from an input's figure, and one
clocked later takes it from an output's.

Slack of the whole block, every mode and corner:

.. include:: integration_figures.rst
   :start-after: .. begin slack
   :end-before: .. end slack

Supply pins and feed points
---------------------------

``VDD`` and ``VSS`` are M7 straps across the full height of the core, each net one pin of many straps. The
slice's upper grid is expected to land on them at the feed points of the block's drop analysis, which
``scripts/power_sources.tcl`` writes into ``signoff/pmu_sources.toml``. A slice grid that lands elsewhere needs
the points written again and the drop measured again.

.. include:: integration_layout.rst
   :start-after: .. begin supply
   :end-before: .. end supply

The static drop limit is 3% of 0.7 V, 21 mV a rail, and it is shared between the block and the slice because
their drops add. The block's sign-off feeds ideal supplies at the feed points, with the power of the workload
run at TT. The table gives the block's own drop and the share that it leaves for the slice's grid down to the
feed points. The grid was sized for 71 mW (plan, Power grid).

.. include:: integration_figures.rst
   :start-after: .. begin power
   :end-before: .. end power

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
domains to see the reset. That is about 33 ``core_clk`` cycles at 820 MHz and 34 at 850 MHz. While a reset is
low, every ready and valid output of its domain is low from the moment it falls, and the first cycle in which a
ready is high accepts a transfer.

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
high. Each scan flop shifts out through its inverting output, so a chain with an odd number of flops and
inverters delivers its data inverted at ``scan_out``. ``scripts/check_scan_shift.sh`` shifts every chain in
simulation of each revision's final netlist.

The first table below traces each chain from ``scan_in`` to ``scan_out`` through the final netlists. The second
counts every flop of each netlist by kind against the flops on the chains. Spare flops have their inputs tied
and stay off the chains. The four flops of the two reset synchronizers have an asynchronous reset, for which
ASAP7 has no scan flop, and in test mode their outputs are overridden, so the chains do not see them. Any flop
of the logic that is off the chains is named under the tables.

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
* ASAP7 has one RC rule set, which serves every corner, so the corners differ in their cells only. The
  extracted wire capacitance of each corner is in the table below.

The macros have no layout. Their cells are empty in the GDS and they are black boxes in DRC and LVS, so the
slice must merge the macro layout when it exists. ASAP7 has no LVS deck, so the sign-off traces the metal and
vias of the GDS to the cells' pins and extracts no devices. Its DRC deck runs on a sample of the die's 10 um
windows, and the table gives how many.

.. include:: integration_figures.rst
   :start-after: .. begin wires
   :end-before: .. end wires

Hand-off files
--------------

``make views-base`` and ``make views-eco`` write the hand-off views of the two revisions into
``build/pmu/views/base`` and ``build/pmu/views/eco``, each corner's Liberty pair in a session of its own.
``scripts/check_views.py`` then checks every file of the folder, the ports against the RTL and both netlists,
the library names, the setup and hold arcs, that the early view lies within the late one, the derates of the
clock latency, that the corners are in order, and the core period and input drivers of each mode's SDC.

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
port's driving cell into every arc. Each library is named by revision, corner and side (``pmu_base_SS_late``,
``pmu_eco_SS_late`` and so on), and its cell is ``pmu`` in both revisions. The slice reads each pair as the
minimum and maximum library of one corner and must not derate the instance again:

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

Every table of measured figures above comes from ``scripts/integration_figures.py``, which ``make
integration-figures INTEGRATION_RUN=NAME`` runs once the sign-off runs of both revisions (``make signoff-run``
and ``make signoff-run-eco``) and their port-hold reports are done. NAME is the run that built them, and each
table names it. The script reads these files:

=============================================== ============================================================
Input                                           Tables
=============================================== ============================================================
``build/signoff/pmu/report.json`` and           revisions, insertion delay, port skew, port paths, worst
``build/signoff/pmu_eco/report.json``, each     hold, slack, power and drop, wires and decks
with its ``timing`` folder
``build/pmu/reports/port_hold_FF.rpt`` and      hold at the ports
``build/pmu_eco/reports/port_hold_FF.rpt``
``build/pmu/6_final.def``,                      pins, supply pins and feed points
``signoff/pmu_sources.toml``
``build/pmu/6_final.v`` and                     scan chains and flops
``build/pmu_eco/6_final.v``
=============================================== ============================================================

The script stops with a message, and writes nothing, when an input is missing, a line does not parse, a report
belongs to the other revision, a port-hold report is older than its database, or a report's figures and its
timing data disagree. No table therefore shows a figure that was not read. When a sign-off read source files
that differ from the checkout, the revisions table says which. Until the run of a new layout is done,
``python3 scripts/integration_figures.py withdraw --run NAME`` replaces every table by a line that names the
run it awaits, so that no figure of an earlier layout stands in these notes.

South edge pin list
-------------------

.. include:: integration_layout.rst
   :start-after: .. begin south-pins
   :end-before: .. end south-pins
