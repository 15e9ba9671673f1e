Scan order by gate clone
========================

The chains are stitched at global placement with the flops grouped by clock gate. The tree stage then splits
the 173 logic gates into clones of at most 12 flops (639 clones added), and each clone hangs on the root tree by
itself, so a group of the stitcher now spans several clone sub-trees. On the placed database of ``66b3cb8``,
2,002 of the chains' SI hops crossed between clone groups, and the stage's hold repair put 763 of its 1,266
hold buffers in front of scan inputs.

The tree stage now calls ``restitch_scan_chains`` (flow/scan.tcl) right after the split. It traces each chain
from ``scan_in`` to ``scan_out`` through buffers, orders the same flops again with the stitcher's
nearest-neighbour and 2-opt pass, with the clone gates and the bare clock as groups, keeps the rule that no chain
ends on a first synchronizer stage, and connects the new order between the same port buffers. Buffers that fed
only scan inputs are removed. The chains in their final order go to ``build/pmu/reports/4_1_scan_chains.rpt``,
which the scan shift check now reads.

Both trials ran ``flow/clock_tree.tcl`` on four threads from the same copy of ``3_place.odb``, built by make at
``66b3cb8``. The stitched order is the stage at ``66b3cb8``, the ordered one the stage at ``e295fc7``. From the
two logs::

    Inserted 1266 hold buffers.
    scan: chains ordered by clone, 818 changes of group and 37178.5 um of SI wire (as stitched: 2002, 35243.2 um)
    Inserted 820 hold buffers.

Hops, wire and hold buffers on the tree databases are from ``scripts/scan_hops.tcl``. A group hop joins flops on
different gates or clones (or one on the bare clock), and a leaf hop joins flops whose clock pins have different
drivers, which also parts the bare clock's leaf buffers. A hold buffer is counted for a chain when it lies
between a scan input and the flop or port that feeds it.

Each cell gives the stitched order first and the order by clone second.

===== ====== ============== ============== ================== ==============
Chain Flops  Group hops     Leaf hops      Wire (um)          Hold buffers
===== ====== ============== ============== ================== ==============
0     1326   231, 78        363, 209       4302.0, 4783.1     67, 22
1     1326   0, 0           468, 455       2691.2, 2999.4     52, 51
2     1326   286, 98        349, 162       5368.1, 5627.8     103, 33
3     1327   276, 122       276, 122       4219.8, 4453.3     86, 38
4     1326   287, 131       287, 131       3835.5, 4087.0     120, 44
5     1326   292, 129       292, 129       5048.2, 5156.9     99, 34
6     1326   309, 118       310, 119       4751.7, 4946.8     98, 32
7     1327   300, 135       300, 135       4909.4, 4988.8     137, 61
8     80     21, 7          22, 8          118.3, 138.4       1, 1
all   10690  2002, 818      2667, 1470     35244.1, 37181.6   763, 316
===== ====== ============== ============== ================== ==============

The tree itself came out the same in both trials (393 builder's buffers, 2,121 balance buffers, 165 clock pins
over 60 ps at SS). Figures from ``4_cts_summary.rpt`` and ``4_cts_clock.rpt``:

================================ ============== ================
Figure (tree stage, estimates)   Stitched order Ordered by clone
================================ ============== ================
hold buffers                     1,266          820
cells                            57,368         56,928
cell area                        8,850.2 um2    8,818.8 um2
setup worst slack, SS            +11.6 ps       +32.0 ps
hold worst slack, FF             +3.7 ps        +4.2 ps
hold worst slack, SS             +7.8 ps        +12.8 ps
================================ ============== ================

The flow has no repair in shift mode. Shift paths get their hold buffers from the functional repair, in the
tree stage and in each repair round after routing, because the SI pin of the scan flop has a hold check without
a condition, equal to the larger of the two that ``scan_enable`` selects, and ``scan_enable`` at 0 leaves it
timed. With ``constraints/shift.sdc`` on the tree databases (``HOPS_SDC=shift``), all 10,690 scan inputs are
timed and none is below zero hold slack, worst +3.1 ps stitched and +4.2 ps by clone. That session leaves
``test_mode`` and ``scan_enable`` free, because OpenSTA passes no edge through a clock gate held enabled, and
with only ``test_mode`` free it timed 1,977 and 1,976 scan inputs.

The ungated flops still hop between leaf buffers of the bare clock (455 hops on chain 1, with 51 hold buffers),
because the builder forms those clusters after the chains are ordered.

Checks on the ordered tree database: ``scripts/check_floorplan.tcl`` with ``PLACED_DB`` on it passed 17 of 17
(scan_chains: lengths 1326 1326 1326 1327 1326 1326 1326 1327 80, no scan flop off a chain).
``scripts/check_scan_shift.sh`` on a netlist written from it (``write_verilog``, tap cells left out) with its
``4_1_scan_chains.rpt`` passed 12 of 12, and its self-test 3 of 3. With a copy of the report that lists chain 5
one flop longer, it failed on the flop count and on chain 5 and exited with 1. ``stitch_scan_chains`` run again
on ``3_1_global.odb`` wrote the stitched report unchanged, so the stitcher orders as before.

Not run: routing, the repair rounds, sign-off, the scan shift check on a final netlist and ``make test-checks``.
Every figure here rests on placement estimates.
