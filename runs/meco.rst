Revision 0x02: metal-only change on the spare cells
====================================================

Revision 0x02 is the 850 MHz revision of release 1.1 with three functional fixes (interface specification,
Revisions): a nomination when a count reaches 4095, ``STATUS[10]`` (clear lost) and ``IDENTITY[15:8]`` 0x02.
It is made by ``make meco`` from the 850 MHz revision's final database, with no cell added, removed, moved or
resized. The fixed RTL is the 1.1 RTL under the define ``PMU_REVISION_2`` (``design_0x02.json``), and its
synthesis (``make meco-synth``) is the netlist of record. The 1.1 synthesis from the same sources is
byte-identical to release-1.1's.

Trial meco-1 was built stage by stage in a clone of ``fbdfc58`` on release-1.1's 850 MHz database (the one that
runs release-1.1 and repeat-1.1 both wrote), with the patch and routing scripts of that commit. Trial meco-2 was
``make meco`` on the same database in a clone of ``4b67da2`` with the corner extensions and the patch rectangles of
held wires added (the commit after it), and its sign-off run. Run release-1.2 built the same databases from empty
at ``a8d0467`` (runs/repeat.rst) and signed them off. The patch is from meco-1, whose patch meco-2 kept unchanged;
routing and masks are from meco-2, which release-1.2 repeated byte for byte; the sign-off figures, the timing at
the patched registers and the pictures are from release-1.2.

Patch
-----

No tool computes a functional patch, so ``eco/net_match.py`` simulates the routed netlist and the fixed
synthesis on the same 16,384 random register states (scan held off, biased so that wide ANDs are reached) and
lists, for each net in the cones of the changed registers, the routed nets with the same function or its
inverse. ``eco/meco_targets.py`` adds the signals that the patch needs (the fresh count of each bank, the drops
and count-clear writes of the queue, the address decodes, reset copies). The changed registers are the four
``nominate_valid`` registers, ``access_read_data[10:8]`` and the new ``clear_lost``. The patch,
``eco/meco_patch.txt``, builds the missing logic from spares and rewires seven D pins. With the patch applied,
``eco/net_match.py --patch`` finds every register's next state equal to the fixed synthesis on all patterns,
and the sign-off's ``equiv`` proves it (6 of 6, the reused flop matched to ``clear_lost``).

Every existing net that the patch taps is routed on M4 or below in the 850 MHz database, so that routing it
again leaves M5 and above as they are. That ruled out the buffered threshold and migrate copies on M5 to M7 and
the tie net of group 5, which runs on M5. The threshold and migrate qualifier is therefore made once in group 3
and carried to the east banks through repeaters in groups 0 and 12, and reset joins each nomination at its last
gate from a local copy. A first version took reset through the qualifier and missed setup by 44.0 ps at SS,
because the reset tree reaches the west banks 870 ps after the clock edge.

===== ======================================================== =====================================
Group Cells used                                               Function
===== ======================================================== =====================================
0     BUFx2                                                    qualifier repeater
3     INVx2, NAND2x1, 2 BUFx2                                  threshold and migrate qualifier
6     4 NAND2x1, 2 OAI21x1, 4 NOR2x1, 2 AO22x1, OA21x2, AO21x1 counter bank 1 at 4095
9     2 NOR2x1, AO21x1, OA21x2, AO22x1                         read data bits 8, 9 and 10
12    as group 6, and BUFx2                                    counter bank 2 at 4095, repeater
14    as group 6                                               counter bank 3 at 4095
15    as group 6                                               counter bank 0 at 4095
20    3 NOR2x1, INVx2, AO22x1, AO21x1, AOI21x1, SDFHx1, BUFx2  clear lost and its flop
===== ======================================================== =====================================

76 spares in eight groups are used: 17 NAND2x1, 21 NOR2x1, 10 AO22x1, 8 OAI21x1, 6 AO21x1, 5 OA21x2, 5 BUFx2,
2 INVx2, 1 AOI21x1 and 1 SDFHx1 (``reports/meco_patch.rpt``). A two-input AND or OR is a three- or
four-input cell with its inputs doubled, so that no used cell keeps a pin on the group's tie net.

The reused flop ``spare_20_sdfhx1_0`` takes ``clock_leaf_74_net``, an ungated ``core_clk`` leaf routed on M4
and below, and its SE and SI stay on the tie net, so it is off the scan chains (doc/integration.rst, design
review R47). ``scripts/check_scan_shift.sh`` on the meco netlist passed 13 of 13 with the chains in the reported
order and 96 spare flops apart from them.

Routing
-------

The router cannot route some nets of a routed database and leave the rest alone: an ordinary detailed route on
the spliced database ripped up untouched nets, and stopped on a pin of one of them (DRT-1231), with their wire
type FIXED as well. So ``eco/meco_route.py`` routes in a scratch session from the patched DEF, where every net
that keeps its wire is turned special with each shape of its wire (its patch rectangles included), and only the
162 changed nets (the tapped nets, the new nets and the six tie nets that lose pins) are routed on M2 to M4.
``eco/splice_def.py`` puts their wiring back into the patched DEF, and ``eco/meco_finish.tcl`` builds the final
database from it.

The router does not apply the corner-spacing and end-of-line rules of M2 to M4 between a routed wire and a
special shape: its own check of the scratch database shows none of them, while the whole die, checked as one
regular database (``eco/meco_check.tcl``, the router's own check), has new markers where a changed wire ends
diagonally next to a held corner on the adjacent track. The corner rule there holds where two shapes overlap in
neither direction and lie closer than 20 nm (M2, M3) or 40 nm (M4) in both. ``eco/meco_corners.py`` mends each
such marker by extending the changed shape along its layer's direction, at its own width, until it runs beside
the held shape at the track spacing. It takes the first overlap past the held corner (10, 6, 3, 1, 14, 20, 30
or 40 nm) that keeps the spacing, corner and end-of-line keep-out rules against every other shape on the layer,
the extensions made before it in the same round included, and writes it as a patch rectangle of the changed
net. The die is then checked again. A marker that no extension mends goes to the next round, which routes its
changed nets again with a routing obstruction over each earlier marker's box.

================================================ ==================================================
Attempt                                          Result
================================================ ==================================================
keep-out boxes at each marker, grown by 40 nm    the keep-outs blocked pin access of the changed nets;
and 20 nm, in later rounds (meco-1 stages)       21 markers the router could not clear
routing the held neighbour of each marker        not converging: 59 markers after round 1, 60 after
again, with the changed nets (meco-1 stages)     round 2, with 15 to 45 neighbours, eight of them on
                                                 M5 or M6 and one a clock leaf
routing again only the changed nets in a         59, 40 and 41 markers after rounds 1 to 3 (trial
marker, on the last spliced DEF                  meco-1)
corner extensions after each round, keep-outs    46 markers after round 1's routing, 46 extensions
for the rest (trial meco-2)                      on 39 nets, no marker left; one round
================================================ ==================================================

In trial meco-2 the whole-die check after the extensions found 289 markers, none on a changed net. They are the
289 markers that the same check, run by hand on the 850 MHz database, lists between the same nets at the same
places. The extensions are listed in ``reports/meco_corners_1.rpt`` of the stages.

Two faults of the first version of the extensions were found on trial data before meco-2 and are fixed in the
committed script: an extension was judged against the database before that round's other extensions (two
extensions then met at a corner, and the round after did not converge), and against each rectangle alone
rather than against the merged shape of its net (a corner inside another net's wire counted as a corner).

Masks and nets
--------------

``eco/meco_masks.py`` compares every shape of every net and every instance with the 850 MHz database
(``reports/masks.rpt``):

========= ======= ====== ============= ============
Layer     Changed Nets   Shapes before Shapes after
========= ======= ====== ============= ============
M1        yes     162    189,556       189,639
M2        yes     162    871,344       873,969
M3        yes     162    820,339       824,653
M4        yes     151    203,063       204,727
V1        yes     162    2,366,182     2,366,265
V2        yes     162    442,669       444,360
V3        yes     151    107,741       108,846
V4 to M9  no      0      unchanged     unchanged
========= ======= ====== ============= ============

Seven masks change, M1 to M4 and V1 to V3. M1 changes only by the landing of the new V1 vias on cell pins, V1
because every new connection reaches an M1 pin, and M2 to M4 with V2 and V3 carry the wires. No cell moved or
changed, and no net outside the patch was routed again (``nets_rerouted`` 162 at sign-off). The longest new
net is the qualifier's last repeater net, ``meco_qualifier_far_n``, 125.5 um on M2 to M4. The shape counts
include the patch rectangles of every wire, which the meco-1 report left out (it read the wires through their
paths only); the meco-1 counts were 798,273 and 800,915 on M2, for instance.

Timing
------

The sign-off of ``signoff/pmu_meco.toml`` on meco-1 gave ``SIGNOFF FAIL`` with 27 passed (routing, drc and
record failed). On meco-2, with ``--record``, 27 passed, and routing, drc and record failed only on their rows
in signoff/pending, which had nothing left to hold and are removed. Release-1.2 gave ``SIGNOFF PASS`` with 30
passed, the record check included, and the same figures as meco-2. Against the 850 MHz revision of release-1.1:

========================= ============================== ============================== ==============================
Figure                    850 MHz revision (release-1.1) revision 0x02 (meco-1)         revision 0x02 (meco-2)
========================= ============================== ============================== ==============================
setup SS / TT / FF        +12.6 / +169.8 / +236.6 ps     +12.4 / +169.4 / +236.9 ps     +12.9 / +169.6 / +236.4 ps
hold SS / TT / FF         +10.9 / +7.0 / +5.2 ps         +10.9 / +7.0 / +5.2 ps         +10.9 / +7.0 / +5.2 ps
clock pin slew, port skew 43.3 ps, 16.1 ps               43.3 ps, 16.1 ps               43.3 ps, 16.2 ps
port-path hold at FF      +8.7 / +33.8 ps                +9.2 / +35.3 ps                +9.0 / +35.5 ps (release-1.2)
power, drop               47.14 mW, 0.57%                47.14 mW, 0.57%                47.14 mW, 0.57%
wire                      506.8 mm                       509.5 mm                       509.5 mm
placed cells              55,186                         55,186                         55,186
routing markers, changed  0                              41                             0
========================= ============================== ============================== ==============================

The worst setup path is still the 850 MHz revision's input path from ``l2_rsp_ready``
(runs/release-1.2-meco-paths.txt). At the patched registers (``make meco-paths`` in the release-1.2 clone,
extracted parasitics, SS and FF; the 850 MHz database before, revision 0x02 after):

============================ =============== =============== ============== ==============
Register                     setup SS before setup SS after  hold FF before hold FF after
============================ =============== =============== ============== ==============
counter bank 0 nomination    +501.9 ps       +166.0 ps       +62.7 ps       +71.4 ps
counter bank 1 nomination    +488.9 ps       +177.7 ps       +59.6 ps       +96.8 ps
counter bank 2 nomination    +349.7 ps       +296.6 ps       +61.8 ps       +83.3 ps
counter bank 3 nomination    +342.6 ps       +223.4 ps       +62.4 ps       +109.9 ps
``access_read_data[8]``      +364.5 ps       +315.7 ps       +67.1 ps       +83.2 ps
``access_read_data[9]``      +378.3 ps       +336.5 ps       +53.4 ps       +69.6 ps
``access_read_data[10]``     +392.3 ps       +287.8 ps       +46.9 ps       +76.5 ps
clear-lost flop              spare, unused   +316.5 ps                      +30.6 ps
============================ =============== =============== ============== ==============

The other checks of the meco-1 run passed: equivalence with the fixed synthesis, ``rtl``, gate simulation of the
fixed bench on both netlists, frozen (19 items, the clock tree with its one listed exception), structure,
crossings, electrical, clocks, LVS, power, drop and the four faults. ``check_final.tcl`` passed 4 of 4 (SLVT
3.83%), and the hand-off views (``build/pmu/views/meco``) passed ``check_views.py`` with 15 files.

Pictures
--------

``runs/release-1.2-meco-spares.png`` (run release-1.2) shows the die with the used spares in yellow and the
changed nets' wires on M1 (white), M2 (blue), M3 (green) and M4 (red), and ``runs/release-1.2-meco-bank3.png``
counter bank 3's group 14 and its count nets (``make meco-pictures``).

Not done
--------

* The record rows of ``pmu_meco`` are from meco-2's sign-off run, on the databases that release-1.2 repeated.
* The bench does not run the second copy of a page after a release or a copy error (design review R48).
