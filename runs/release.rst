Releases
========

Each release names a commit and its release run. The README gives the current release and its targets table;
the records of every release are below, newest first. Layout pictures: 1.4 runs/release-1.4-route.png and
runs/release-1.4-congestion.png; 1.3 runs/release-1.3-route.png and
runs/release-1.3-congestion.png; 1.1 (also the 1.2 base) runs/release-1.1-route.png and
runs/release-1.1-congestion.png; 1.2's spares runs/release-1.2-meco-spares.png; 1.0 runs/route.png and
runs/congestion.png (run clean-1).

Release 1.4
-----------

Release 1.4 is revision 0x04, laid out anew: a new base at 820 MHz from the synthesis of 0x04 and the 850 MHz
revision by timing ECO on it. Release 1.3's databases are not reused. The build began with an empty build folder
in a clone of ``3f3ace1`` (``make gds eco-gds``), beside run int-6, and was taken to ``f23af47`` before its repair
rounds, which adds the test enable stage; make's content stamps kept the stages already made. Its ECO stages
ran first at ``db142d7``, whose touch-up round was cut off by the end of a session, and again from round 1 at
``0be1beb``: round 1 met timing (setup +24.1 ps SS, hold +4.6 ps FF after routing; 29 added, 84 Vt swaps, 2 test
enable nets split, 0 router markers) but left 5 slew misses on one net, and round 2, the touch-up round, buffered
that net and routed the changed nets alone (1 added, setup +24.2 ps SS, hold +4.6 ps FF, no slew miss, 0 router
markers, routed at the first attempt). No file that a base stage reads differs between ``f23af47`` and
``68371d5``, and none that an ECO stage reads between ``0be1beb`` and ``68371d5``. After the release, one comment
of ``eco/round.tcl`` was corrected, so a build at a later commit runs the ECO rounds again.

``signoff run signoff/pmu_eco.toml --record`` on int-6's byte-identical 850 MHz database wrote the ``pmu_eco``
rows of runs/signoff.csv, and the ``pmu`` rows came from int-6's ``--record`` run on its base. The release run was
then ``make signoff SIGNOFF_FLAGS=--release RELEASE=1.4 RELEASE_RUN=release-1.4`` in the same clone at
``68371d5``, from 03:26 to 04:19 UTC (53 min), and it made the views and port-path hold reports
itself.

.. code-block:: text

   SIGNOFF PASS pmu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   SIGNOFF PASS pmu_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   own checks: 7 passed, 0 failed
   7 passed, 0 failed

The record check passed on both configurations (20 and 21 figures), and the base's faults
``exact_count_nomination`` and ``drop_clear_ignored`` failed the bench as they must (faults 2 of 2). The lock
check is not applicable in a clone. The own checks gave floorplan 17 passed, final 4 on each database (SLVT 3.80%
and 3.95%), scan shift 13 on each netlist with the self-test's 6, reset-x 36, and the views of both revisions
(15 files each). The port-path hold at FF was +10.7 / +34.8 ps on the base and +9.1 / +35.4 ps on the 850 MHz revision
(input to register / register to output). After the run,
``make test-checks`` on the build's databases and views (same clone and commit) gave 24 of 24 cases as expected. The README has the targets table; the
generated table below compares 1.4 with the earlier releases (``scripts/release_figures.py table``, with
runs/release-1.4.json from the run's ``make release-figures``).

.. include:: release_table.rst

The layout picture and the congestion map are runs/release-1.4-route.png and runs/release-1.4-congestion.png
(``make pictures`` in the release build's folder), and the worst paths runs/release-1.4-paths.txt and
runs/release-1.4-eco-paths.txt (``scripts/worst_paths.py`` on the run's sign-off reports).


Release 1.3
-----------

Release 1.3 is revision 0x03, laid out anew: a new base at 820 MHz from the synthesis of 0x03 and the 850 MHz
revision by timing ECO on it. Release 1.2's databases are not reused. The build began with an empty build folder
in a fresh clone of ``67bae18`` at 14:31 UTC (``make gds eco-gds``), beside run int-5, and made the base to GDS
by 17:11. The ECO round of that commit had stopped on int-5's identical base with 7 slew misses on the
``scan_enable`` tree (runs/runs.rst, int-5), so the build's first ECO round was stopped at its start, and the
ECO stages ran again at ``9965eb0``, which splits such nets: round 1 met timing with no slew miss (setup +15.0 ps
SS, hold +5.0 ps FF after routing; 36 added, 94 Vt swaps, 0 router markers), round 2 passed it on. No file that
a base stage reads differs between ``67bae18`` and ``810bb0a``, and none that an ECO stage reads between
``9965eb0`` and ``810bb0a``.

``signoff run signoff/pmu_eco.toml --record`` on the build wrote the ``pmu_eco`` rows of runs/signoff.csv, and
the ``pmu`` rows came from int-5's ``--record`` run on its byte-identical base. The release run was then
``make signoff SIGNOFF_FLAGS=--release RELEASE=1.3 RELEASE_RUN=release-1.3b`` in the same clone at ``810bb0a``,
from 18:16 to 18:45 UTC (29 min). Its views and port-path hold reports had been made in the same build folder just
before it, at ``9965eb0`` (``make views port-hold``; no file that they read differs from ``810bb0a``), so it did
not make them again.

.. code-block:: text

   SIGNOFF PASS pmu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   SIGNOFF PASS pmu_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   own checks: 7 passed, 0 failed
   7 passed, 0 failed

The record check passed on both configurations (20 and 21 figures), and the base's fault
``exact_count_nomination`` failed the bench as it must (faults 1 of 1). The lock check is not applicable in a
clone. The own checks gave floorplan 17 passed, final 4 on each database (SLVT 4.02% and 4.19%), scan shift 13 on
each netlist with the self-test's 6, reset-x 36, and the views of both revisions (15 files each). The port-path
hold at FF was +7.3 / +35.7 ps on the base and +4.9 / +36.2 ps on the 850 MHz revision (input to register /
register to output). After the run, ``scripts/test_own_checks.sh`` on the build's databases and views (from a
clone of ``e8503bc``) gave 24 of 24 cases as expected. The targets table of 1.3 is below, and the release
table in the 1.4 record compares 1.3 with the other releases (runs/release-1.3.json is the run's ``make
release-figures`` output).

The layout picture and the congestion map are runs/release-1.3-route.png and runs/release-1.3-congestion.png
(the commands of ``make pictures`` on the build's files), and the worst paths runs/release-1.3-paths.txt and
runs/release-1.3-eco-paths.txt. The first attempt, run release-1.3 at ``c4fc7d4``, failed its sign-off
(runs/runs.rst).


Targets and results of 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~

Base is the 820 MHz revision, eco the 850 MHz revision, both from the release run ``release-1.3b``. Figures come
from the sign-off command's whole run of each configuration unless the row names another source.

========================= ====================================================== ============================================================================================================== ===========================================================
Target                    Specification                                          Base (820 MHz)                                                                                                 Eco (850 MHz)
========================= ====================================================== ============================================================================================================== ===========================================================
Core clock                820 MHz (1219.5 ps), then 850 MHz (1176.5 ps)          setup +23.1 ps SS, +167.3 TT, +236.6 FF                                                                        setup +15.0 ps SS, +175.0 TT, +233.9 FF
Hold                      met at every corner, 8 ps uncertainty                  +16.4 ps SS, +11.1 TT, +4.9 FF                                                                                 +18.5 ps SS, +10.1 TT, +4.9 FF
ECO disturbance           at most 5% of the base's instances                                                                                                                                    130 of 55,088 (0.24%): 36 cells added, 94 Vt swaps, 0 moved
Frozen and equivalent     outline, pins, macros, clock tree; netlist equivalent  equivalence 6 of 6                                                                                             frozen 7 of 7, equivalence 6 of 6
L2 request rate           at least 1.0 per cycle                                 1.0                                                                                                            1.0
Snoop request rate        at least 1.0 per cycle                                 1.0                                                                                                            1.0
Drain time                at most 32 cycles                                      32                                                                                                             32
Lookup latency            at most 5 cycles                                       4 worst, 3 without conflict                                                                                    same bench
Snoop latency             at most 5 cycles                                       5 worst, 3 without conflict                                                                                    same bench
Placed cells              about 50,000 (plan corrected to about 54,000 of logic) 55,088: 48,693 logic and scan, 3,899 repair and 363 port buffers, 792 spares, 363 hold buffers, 978 tree cells 55,124
SLVT share                at most 35%                                            4.02% (``check_final.tcl``)                                                                                    4.19% (``check_final.tcl``)
Clock pin slew, port skew 60 ps; 5% of the period                                39.5 ps; 14.5 ps                                                                                               41.3 ps; 13.9 ps
Outline                   2:1 at 54% start                                       die 252.18 x 126.09 um as fixed at RTL freeze; 56.88% of the core                                              56.90%
Routing layers            M1 to M7                                               signal M2 to M7, 506.8 mm, 724,752 vias, DRC and LVS pass                                                      506.6 mm, 724,860 vias, DRC and LVS pass
Static IR drop            at most 3% per rail                                    0.48% (3.38 mV) at 46.29 mW                                                                                    0.49% (3.43 mV) at 47.11 mW
Mutants                   85% of 30, 70% of 20 in control                        30 of 30, 18 of 20 (100%, 90%)                                                                                 same RTL
Coverage                  90% lines and branches                                 99.48% lines, 98.17% branches                                                                                  same RTL
========================= ====================================================== ============================================================================================================== ===========================================================

The worst setup path of the base (runs/release-1.3-paths.txt, +23.1 ps at SS) runs from
``copies.commit_order.read_pointer[0]`` to ``commit_slot[9]``, and that of the 850 MHz revision
(runs/release-1.3-eco-paths.txt, +15.0 ps at SS) from ``bank[3].tables.buffer_valid[5]`` to ``snoop_rsp_data[18]``;
both take their clock through the root, two feed repeaters, the spine, a rib, a channel node, a tap, two
local-tree levels and a leaf buffer. The base's worst hold at FF (+4.9 ps) is an internal path
(``tracker.entry[12].frame[5]`` to ``frame[20]``), which timing at the slice's top does not change. The 850 MHz
revision's worst hold at FF (+4.9 ps) is the input path from ``copy_cpl_data[18]`` to ``completion_frame[18]``. The
port-path hold at FF (``make port-hold``) is +7.3 ps in and +35.7 ps out on the base and +4.9 / +36.2 ps on the
850 MHz revision.

The block is flat, so the sign-off's timing is the flat timing of the unit. The SRAM Liberty is typical only,
so every figure that depends on SRAM timing or power is an estimate.

Own checks of 1.3
~~~~~~~~~~~~~~~~~

``make test-checks`` gave 24 of 24 cases as expected on the databases and views of the 1.3 release build.

=================================================================================================================================================================================== =========================== ==================================================================================== ================================
Check                                                                                                                                                                               Script                      1.3 base, run ``release-1.3b``                                                       1.3 eco, run ``release-1.3b``
=================================================================================================================================================================================== =========================== ==================================================================================== ================================
start utilization, outline, macro places, pin sides and order, layers, scan chains                                                                                                  scripts/check_floorplan.tcl 17 passed, 96 spare flops apart from the chains                                      shared placement
SLVT share, clock insertion and skew by group, macro clock arrival                                                                                                                  scripts/check_final.tcl     4 passed: SLVT 4.02%, macro clock pins -32.6 ps at worst from the flop mean at SS    4 passed: SLVT 4.19%, same clock
scan shift through all nine chains of the final netlist, each chain's flops in the reported order                                                                                   scripts/check_scan_shift.sh 13 passed, flop by flop; self-test 6 passed                                          13 passed, flop by flop
no unknown control output after reset, four-state Icarus                                                                                                                            scripts/check_reset_x.sh    36 passed                                                                            same RTL
hand-off views of both revisions: every file, ports against the RTL and both netlists, setup and hold arcs, early within late, corner order, SDC of both modes with the core period scripts/check_views.py      base: 15 files passed, libraries named by revision and corner, clock latency derated eco: 15 files passed
=================================================================================================================================================================================== =========================== ==================================================================================== ================================


Release 1.2
-----------

Revision 0x02 as a metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision 0x02 fixes a case in which the hottest pages are shut out of migration for good (interface
specification, Revisions). It is the 1.1 RTL under the define ``PMU_REVISION_2``, selected by
``design_0x02.json``, which ``scripts/design_revision.py`` generates from ``design.json``; the 1.1 revisions build
from the same sources with the same synthesis netlist as release-1.1. ``make meco`` wires 76 spare cells of the
850 MHz database (``eco/meco_patch.txt``) and routes the 162 changed nets on M2 to M4 with every other wire held
(runs/meco.rst). At that commit the bench checked all three changes in both revisions, and four faults put each change back to
1.1 and fail it.

Figures from the release run ``release-1.2`` at ``a8d0467``, against the 850 MHz revision of the same run, unless
the row names another source:

============================================================== ============================================================= ================================================================================================================
Figure                                                         850 MHz revision, run release-1.2                             Revision 0x02, run release-1.2
============================================================== ============================================================= ================================================================================================================
sign-off of the configuration                                  ``SIGNOFF PASS``, 29 passed                                   ``SIGNOFF PASS``, 30 passed (record and faults included)
setup SS / TT / FF                                             +12.6 / +169.8 / +236.6 ps                                    +12.9 / +169.6 / +236.4 ps
hold SS / TT / FF                                              +10.9 / +7.0 / +5.2 ps                                        +10.9 / +7.0 / +5.2 ps
worst setup at the patched registers, SS (``make meco-paths``) +342.6 ps (counter bank 3's nomination)                       +166.0 ps (counter bank 0's nomination)
equivalence                                                    with the 1.1 synthesis                                        with the synthesis of the fixed RTL, 6 of 6
frozen                                                         logic, ports, pins, pin order, outline, clock tree, placement base layers, placement, ports, pins, pin order, outline, clock tree (one listed sink), layers V4 to M9: 19 of 19
cells added, removed, resized, moved                           33, 0, 47, 0 against the base                                 0, 0, 0, 0
spare cells used                                                                                                             76 in eight groups, 7 register D pins rewired
nets rerouted, changed masks                                   32,206 (every net routed again)                               162; M1 to M4 and V1 to V3 (``reports/masks.rpt``)
longest new net                                                                                                              ``meco_qualifier_far_n``, 125.5 um on M2 to M4
routing markers on changed nets                                                                                              46 after routing, 0 after 46 corner extensions (one round)
power, drop                                                    47.14 mW, 0.57%                                               47.14 mW, 0.57%
clock pin slew, port skew                                      43.3 ps, 16.1 ps                                              43.3 ps, 16.2 ps
port-path hold at FF, in / out                                 +8.7 / +33.8 ps                                               +9.0 / +35.5 ps
mutants, coverage (function checks of the fixed bench)         30 of 30, 18 of 20; 99.5% lines, 98.1% branches               30 of 30, 18 of 20; 99.47% lines, 98.12% branches
============================================================== ============================================================= ================================================================================================================

The router skips the corner-spacing and end-of-line rules between a routed wire and the held wires, which the
routing session keeps as special shapes. So each round's result is checked as a whole die, and every corner
marker between a changed and a held wire is mended by extending the changed wire along its track, past the held
corner (``eco/meco_corners.py``); what no extension mends is routed again with keep-outs. Three earlier ways round
it left 21 to 60 markers (runs/meco.rst). The layout picture of the used spares and changed nets is
``runs/release-1.2-meco-spares.png``, the worst paths ``runs/release-1.2-meco-paths.txt``.

Release 1.1
-----------

Release 1.1 rebuilds the base with spare cells, the fishbone clock distribution, the scan order after gate
cloning and the platform's wire estimate, without the mirroring pass, and reruns the 850 MHz ECO rounds on the
new routed base. Its release run, release-1.1, was one ``make -j3 signoff SIGNOFF_FLAGS=--release RELEASE=1.1
RELEASE_RUN=release-1.1`` from an empty build folder in a fresh clone of ``be34e89``, the commit that the README
names as 1.1. It took 4 h 12 min, with repeat-1.1 and v10-build-check on the machine beside it.

.. code-block:: text

   SIGNOFF PASS pmu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pmu_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   own checks: 7 passed, 0 failed
   7 passed, 0 failed

The record check passed on both configurations against the rows of runs/signoff.csv, which came from trials
int-2 (``pmu``) and eco-8 (``pmu_eco``); the release run wrote the same databases as those trials
(runs/repeat.rst). The lock check is not applicable in a clone, as for 1.0. The own checks gave floorplan 17
passed, final 4 on each database (SLVT 3.75% and 3.83%), scan shift 12 on each netlist with the self-test's 3,
reset-x 36, and the views of both revisions (15 files each). The port-path hold at FF was +9.0 / +34.7 ps on the
base and +8.7 / +33.8 ps on the 850 MHz revision (input to register / register to output).

The release table in the 1.3 record compares 1.0 to 1.3; in the 1.2 columns the base and 850 MHz revision are
1.1's databases and the third column is revision 0x02 (runs/meco.rst). runs/release-1.1.json to
runs/release-1.3.json are the release runs' ``make release-figures`` output, and runs/release-1.0.json was written
by hand from the 1.0 records (its ``source`` entry names them), because no build folder of 1.0 holds both
revisions; where 1.0 recorded no figure the cell is empty. The trials that led to 1.1 are int-1 to int-4 and
eco-2 to eco-8 (runs/runs.rst, runs/eco.rst).

The layout picture and the congestion map of the 1.1 base are runs/release-1.1-route.png and
runs/release-1.1-congestion.png (``make pictures`` in the release run's build folder), and its worst paths are
runs/release-1.1-paths.txt and runs/release-1.1-eco-paths.txt (``scripts/worst_paths.py`` on its sign-off
reports).

Targets and results of 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

Base is the 820 MHz revision, eco the 850 MHz revision, both from the release run ``release-1.1`` at ``be34e89``.
Figures come from the sign-off command's whole run of each configuration unless the row names another source.

========================= ====================================================== ================================================================================================================================ ==========================================================
Target                    Specification                                          Base (820 MHz)                                                                                                                   Eco (850 MHz)
========================= ====================================================== ================================================================================================================================ ==========================================================
Core clock                820 MHz (1219.5 ps), then 850 MHz (1176.5 ps)          setup +31.0 ps SS, +187.6 TT, +252.5 FF                                                                                          setup +12.6 ps SS, +169.8 TT, +236.6 FF
Hold                      met at every corner, 8 ps uncertainty                  +11.9 ps SS, +6.9 TT, +4.1 FF                                                                                                    +10.9 ps SS, +7.0 TT, +5.2 FF
ECO disturbance           at most 5% of the base's instances                                                                                                                                                      80 of 55,153 (0.15%): 33 cells added, 47 Vt swaps, 0 moved
Frozen and equivalent     outline, pins, macros, clock tree; netlist equivalent                                                                                                                                   frozen and equivalence passed
L2 request rate           at least 1.0 per cycle                                 1.0                                                                                                                              1.0
Snoop request rate        at least 1.0 per cycle                                 1.0                                                                                                                              1.0
Drain time                at most 32 cycles                                      32                                                                                                                               32
Lookup latency            at most 5 cycles                                       4 worst, 3 without conflict                                                                                                      same bench
Snoop latency             at most 5 cycles                                       5 worst, 3 without conflict                                                                                                      same bench
Placed cells              about 50,000 (plan corrected to about 54,000 of logic) 55,153: 48,578 logic and scan, 3,997 repair and 365 port buffers, 792 spares, 446 hold buffers, 975 tree buffers and gate clones 55,186
SLVT share                at most 35%                                            3.75% (``check_final.tcl``)                                                                                                      3.83% (``check_final.tcl``)
Clock pin slew, port skew 60 ps; 5% of the period                                43.4 ps; 15.6 ps                                                                                                                 43.3 ps; 16.1 ps
Outline                   2:1 at 54% start                                       die 252.18 x 126.09 um as fixed at RTL freeze; 56.82% of the core                                                                56.83%
Routing layers            M1 to M7                                               signal M2 to M7, 506.7 mm, 723,596 vias, DRC and LVS pass                                                                        506.8 mm, 724,665 vias, DRC and LVS pass
Static IR drop            at most 3% per rail                                    0.55% (3.85 mV) at 46.32 mW                                                                                                      0.57% (4.01 mV) at 47.14 mW
Mutants                   85% of 30, 70% of 20 in control                        30 of 30, 18 of 20 (100%, 90%)                                                                                                   same RTL
Coverage                  90% lines and branches                                 99.5% lines, 98.1% branches                                                                                                      same RTL
========================= ====================================================== ================================================================================================================================ ==========================================================

Figures of 1.0 against 1.1 for both revisions (runs/release.rst, generated from runs/release-1.0.json and
runs/release-1.1.json):

================================================================================= =================================================== ========================== =============================================== =================================
Figure                                                                            1.0 base (clean-1)                                  1.0 eco (eco-1)            1.1 base (release-1.1)                          1.1 eco (release-1.1)
================================================================================= =================================================== ========================== =============================================== =================================
placed cells                                                                      60,293                                              60,302                     55,153                                          55,186
logic and scan, repair buffers, port buffers                                      48,572, 5,404, 365                                                             48,578, 3,997, 365                              48,578, 4,029, 365
spare cells                                                                       none                                                none                       792 (24 groups of 32 spares and a tie cell)     792
hold buffers                                                                      2,286                                                                          446                                             447
tree cells (buffers, clones)                                                      3,666 (3,027 buffers, 2,632 of them balance stages) same tree                  975 (336 buffers, 639 clones; no balance stage) same tree
cell area                                                                         9,115.5 um2                                                                    8,691.2 um2                                     8,695.4 um2
clock insertion, tree stage, SS / FF                                              489.4 / 327.0 ps                                    same tree                  339.4 / 209.9 ps                                same tree
flop skew, tree stage, SS / FF                                                    51.1 / 57.6 ps                                      same tree                  49.8 / 42.6 ps                                  same tree
clock latency, skew (sign-off, SS)                                                n/r                                                 n/r                        299.4 ps, 64.1 ps                               300.6 ps, 60.3 ps
setup SS / TT / FF                                                                +53.3 / +206.1 / +276.6 ps                          +35.9 / +186.7 / +257.2 ps +31.0 / +187.6 / +252.5 ps                      +12.6 / +169.8 / +236.6 ps
hold SS / TT / FF                                                                 +7.9 / +8.9 / +4.4 ps                               +7.2 / +8.9 / +5.1 ps      +11.9 / +6.9 / +4.1 ps                          +10.9 / +7.0 / +5.2 ps
port-path hold at FF, input to register / register to output (``make port-hold``) +4.5 / +40.9 ps (run rep-a, equal to clean-1)       n/r                        +9.0 / +34.7 ps                                 +8.7 / +33.8 ps
power, of it clock                                                                50.69 mW                                            51.66 mW                   46.32 mW, 3.37 mW                               47.14 mW, 3.50 mW
static drop                                                                       0.78%                                               0.81%                      0.55%                                           0.57%
wire                                                                              505.2 mm                                            505.2 mm                   506.7 mm                                        506.8 mm
ECO changes against the base                                                                                                          18 (9 added, 9 Vt swaps)                                                   80 (33 added, 47 Vt swaps), 0.15%
================================================================================= =================================================== ========================== =============================================== =================================

The worst setup path of the base (runs/release-1.1-paths.txt, +31.0 ps at SS) takes its clock from the pin
through the root, two feed repeaters, the spine, a rib, a band node, a tap, two local-tree levels and a leaf
buffer, every one an LVT BUFx*f, 314.6 ps at SS. The worst setup path of the 850 MHz revision
(runs/release-1.1-eco-paths.txt, +12.6 ps at SS) is the input path from ``l2_rsp_ready`` to
``drain_check_line[0]``, which passes 11 gates before its register (open items). The tree-stage figures are on
placement estimates, and the rest come from the sign-off runs. The base's worst hold at FF (+4.1 ps) is an
internal path, which timing at the slice's top does not change; the paths that the top can change are the port
paths, whose worst hold is in the table.

Release 1.0
-----------

The release run is ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of ``1757a97``, which is tagged
``v1.0``. Its build folder held the base stages of run clean-1 (a ``make signoff`` from an empty build folder at
``432cda0``) and the ECO stages of run eco-1 (``4b84c57``). No file that a base or ECO stage reads differs
between those commits and ``1757a97``, so make's content stamps kept both, and the run rebuilt neither. It
reran the pass-on ECO round 2, which only copies round 1 (its copy keeps round 1's date to the second, so make
sees it as older), then ran the sign-off with the release bars on both configurations and the own checks on
both databases.

.. code-block:: text

   SIGNOFF PASS pmu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pmu_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   own checks: 7 passed, 0 failed
   5 passed, 0 failed

The lock check is not applicable in that clone, because the locked limits are compared only where the lock is
present; in the working checkout ``signoff lock`` passes.

==================================== ================= ================= =================================
Figure                               base, release     eco, release      targets table (clean-1, eco-1)
==================================== ================= ================= =================================
period                               1219.5 ps         1176.5 ps         same
setup, SS                            +53.3 ps          +35.9 ps          same
hold, worst (FF)                     +4.4 ps           +5.1 ps           same
power                                50.69 mW          51.66 mW          same
wire                                 505.2 mm          505.2 mm          same
changed cells against the base                         0.030%            18 of 60,293
SLVT (``check_final.tcl``)           3.72%             3.73%             3.72%, eco 3.73%
==================================== ================= ================= =================================

The own checks gave floorplan 17 passed, final 4 on each database, scan shift 12 on each netlist with the
self-test's 3, reset-x 36, and the views of both revisions. Every figure equals the targets table's below,
which came from runs clean-1 and eco-1 on the same databases. The run took
about 45 minutes: 13 minutes for each sign-off run and the rest for the own checks.

After the release run, ``make test-checks`` on the same build folder (``3895c8b``) ran every own check on its
broken copies: the final, floorplan and views groups, the views of both revisions with five broken sets each.
Every case failed or passed as expected ("every case as expected").

Rebuild of 1.0 from a clean checkout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run clean-2 was ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of ``564c585`` with an empty build
folder, on another machine of the same kind (15 cores). It took 3 h 18 min and ended ``4 passed, 1 failed``:
the 850 MHz revision failed the record check. The figures above therefore belong to one build, clean-1 with
eco-1, and not to every build of the committed scripts.

=============================================== ======================== ===================================
Figure                                          clean-1 and eco-1        clean-2 (``564c585``, from empty)
=============================================== ======================== ===================================
base verdict                                    SIGNOFF PASS, 28 passed  SIGNOFF PASS, 28 passed
placed cells, setup before repair               60,130, +54.1 ps         60,130, +54.1 ps
repair round 0: hold SS / FF                    -9.0 / -9.4 ps           -14.4 / -8.8 ps
repair round 0: slew misses, clock pins > 60 ps 202, 151                 214, 162
base cells after repair                         60,293                   60,284
base setup SS, hold FF (sign-off)               +53.3 ps, +4.4 ps        +55.0 ps, +3.9 ps
ECO round 1                                     9 added, 9 Vt swaps (18) 17 added, 8 Vt swaps (25)
eco setup SS, hold FF (sign-off)                +35.9 ps, +5.1 ps        +30.9 ps, +5.1 ps
eco verdict                                     SIGNOFF PASS, 29 passed  SIGNOFF FAIL: record
own checks                                      7 of 7                   7 of 7
=============================================== ======================== ===================================

The record check failed on ``changed_share``, 0.0004147 against the 0.00029854 in runs/signoff.csv: 25 changed
cells against 18. The 850 MHz revision of 1.0 therefore does not pass the release bars when rebuilt. Where the
two builds part is in runs/repeat.rst.

Targets and results of 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~

Base is the 820 MHz revision (run ``clean-1``, commit ``432cda0``), eco the 850 MHz revision (run ``eco-1``, ECO
scripts at ``4b84c57`` on the base of clean-1). Figures come from the sign-off command's whole run of each
configuration unless the row names another source. Run clean-2 rebuilt the same scripts with setup +55.0 ps
and hold +3.9 ps (base) and +30.9 / +5.1 ps (eco), 60,284 base cells and 25 changed ECO cells.

========================= ====================================================== ============================================================================================================================== ===============================================================
Target                    Specification                                          Base (820 MHz)                                                                                                                 Eco (850 MHz)
========================= ====================================================== ============================================================================================================================== ===============================================================
Core clock                820 MHz (1219.5 ps), then 850 MHz (1176.5 ps)          setup +53.3 ps SS, +206.1 TT, +276.6 FF                                                                                        setup +35.9 ps SS, +186.7 TT, +257.2 FF
Hold                      met at every corner, 8 ps uncertainty                  +7.9 ps SS, +8.9 TT, +4.4 FF                                                                                                   +7.2 ps SS, +8.9 TT, +5.1 FF
ECO disturbance           at most 5% of the base's instances                                                                                                                                                    18 of 60,293 (0.03%): 9 hold buffers added, 9 Vt swaps, 0 moved
Frozen and equivalent     outline, pins, macros, clock tree; netlist equivalent                                                                                                                                 frozen 7 of 7, equivalence 6 of 6 passed
L2 request rate           at least 1.0 per cycle                                 1.0                                                                                                                            1.0
Snoop request rate        at least 1.0 per cycle                                 1.0                                                                                                                            1.0
Drain time                at most 32 cycles                                      32                                                                                                                             32
Lookup latency            at most 5 cycles                                       4 worst, 3 without conflict                                                                                                    same bench
Snoop latency             at most 5 cycles                                       5 worst, 3 without conflict                                                                                                    same bench
Placed cells              about 50,000 (plan corrected to about 54,000 of logic) 60,293: 54,341 logic and scan (with 5,404 repair and 365 port buffers), 2,286 hold buffers, 3,666 tree buffers and gate clones 60,302
SLVT share                at most 35%                                            3.72% (``check_final.tcl``)                                                                                                    3.73% (``check_final.tcl``)
Clock pin slew, port skew 60 ps; 5% of the period                                41.8 ps; 28.4 ps                                                                                                               41.8 ps; 28.4 ps
Outline                   2:1 at 54% start                                       die 252.18 x 126.09 um as fixed at RTL freeze; the revised RTL fills 55.13%                                                    unchanged
Routing layers            M1 to M7                                               signal M2 to M7, 505.2 mm, 850,711 vias, DRC and LVS pass                                                                      505.2 mm, 850,771 vias, DRC and LVS pass
Static IR drop            at most 3% per rail                                    0.78% (5.43 mV) at 50.69 mW                                                                                                    0.81% (5.64 mV) at 51.66 mW
Mutants                   85% of 30, 70% of 20 in control                        30 of 30, 18 of 20; survivors 93 and 106 proved unobservable (``make formal``)                                                 same RTL
Coverage                  90% lines and branches                                 99.5% lines, 98.1% branches                                                                                                    same RTL
========================= ====================================================== ============================================================================================================================== ===============================================================

The block is flat, so the sign-off's timing is the flat timing of the unit. The SRAM Liberty is typical only,
so every figure that depends on SRAM timing or power is an estimate. The base's worst hold at FF (+4.4 ps) is an
internal shift path (``bank[2].tables.buffer_word[305]`` to ``[299]``), which timing at the slice's top does not
change. The paths that the top can change are the port paths. At FF on the 1.0 base (``make port-hold``, on the
rebuilt database of run rep-a, which equals clean-1's) the worst input-to-register hold is +4.5 ps
(``copy_cpl_data[7]``) and the worst register-to-output hold +40.9 ps (``ring_out_frame``); every interface is in
doc/integration.rst.

Trial ECO of the freeze condition (run ``eco-trial`` on route-5, runs/eco.rst): the routed base met 1176.5 ps
unchanged with +9.0 ps at SS, and one round of 9 Vt swaps and 36 hold buffers gave +33.6 ps.

Own checks of releases 1.0 to 1.2
---------------------------------

The own checks' results as the README gave them for each release (1.0 eco is the release run of ``v1.0``).

=================================================================================================================================================================================== =========================== ================================================================== ================================ ==================================================================================== ================================ =====================================================================================================================================
Check                                                                                                                                                                               Script                      1.0 base, run ``clean-1``                                          1.0 eco, release run of ``v1.0`` 1.1 base, run ``release-1.1``                                                        1.1 eco, run ``release-1.1``     0x02, run ``release-1.2``
=================================================================================================================================================================================== =========================== ================================================================== ================================ ==================================================================================== ================================ =====================================================================================================================================
start utilization, outline, macro places, pin sides and order, layers, scan chains                                                                                                  scripts/check_floorplan.tcl 17 passed                                                          shared placement                 17 passed, 96 spare flops apart from the chains                                      shared placement                 shared placement
SLVT share, clock insertion and skew by group, macro clock arrival                                                                                                                  scripts/check_final.tcl     4 passed: SLVT 3.72%, all 14 macro clock pins inside -75 to +25 ps 4 passed: SLVT 3.73%, same clock 4 passed: SLVT 3.75%, macro clock pins -31.6 to -15.8 ps from the flop mean at SS    4 passed: SLVT 3.83%, same clock 4 passed: SLVT 3.83%, same clock
scan shift through all nine chains of the final netlist; since 1.2 each chain's flops in the reported order, first and last included                                                scripts/check_scan_shift.sh 12 passed, self-test 3 passed (lengths only)                       12 passed (lengths only)         12 passed, self-test 3 passed (lengths only)                                         12 passed (lengths only)         13 passed, flop by flop (the 1.2 base and 850 MHz netlists too); self-test 6 passed on the base, with a swapped pair and a used spare
no unknown control output after reset, four-state Icarus                                                                                                                            scripts/check_reset_x.sh    36 passed                                                          same RTL                         36 passed                                                                            same RTL                         36 passed on the fixed RTL (``make reset-x-0x02``)
hand-off views of both revisions: every file, ports against the RTL and both netlists, setup and hold arcs, early within late, corner order, SDC of both modes with the core period scripts/check_views.py      passed, 15 files                                                   passed, 15 files                 base: 15 files passed, libraries named by revision and corner, clock latency derated eco: 15 files passed             meco: 15 files passed, libraries named by revision and corner
=================================================================================================================================================================================== =========================== ================================================================== ================================ ==================================================================================== ================================ =====================================================================================================================================
