Repeat builds
=============

Two builds from an empty folder at one commit must give the same routed base and the same ECO changes, since
the record check holds the release to the committed figures within 2% and the ECO's changed-cell share is a
count of a few dozen cells. Run clean-2 (runs/release.rst) rebuilt ``564c585`` on another machine and ended
with a different base and a different ECO, so we built the same commit twice from empty on one machine, side by
side at the pinned thread counts (runs rep-a and rep-b), and compared each stage's written database and DEF.

========================== ================================== =========================================
Stage                      rep-a against rep-b                Note
========================== ================================== =========================================
synthesis (1_synth.v)      identical
floorplan, global place    identical (odb)
detailed placement         identical (odb and DEF)
clock tree (4_cts)         2 of 62,000 instances differ       orientation only: ``clock_balance_2154``
                                                              FS against S, ``clock_balance_297`` N
                                                              against FN
global route               identical from one input           rep-b rerun on rep-a's 4_cts.odb: odb,
                                                              DEF and guides identical
detailed route and fill    identical from one input           rep-b rerun on the same 5_1_grt.odb:
                                                              5_2_route.odb and 5_3_fill.odb identical
repair rounds 1 to 3       identical from one input           rep-b rerun on rep-a's 5_3_fill.odb:
                                                              every round's odb identical
========================== ================================== =========================================

Both differences are x-flips, which only ``optimize_mirroring`` makes. It mirrored 25,367 instances in the tree
stage of each build and broke the tie of these two differently. Every later stage starts from a different pin
position on two clock nets, so global and detailed routing part from there, and the repair and ECO rounds see
other slacks.

rep-a reproduces clean-1 where both were recorded: repair round 0 read hold -9.0 ps at SS and -9.4 ps at FF,
202 slew misses and 151 clock pins over 60 ps, as clean-1 did, where clean-2 read -14.4 / -8.8 ps, 214 and 162.
So clean-1 and clean-2 differ by the same step and not by the machine.

The flow now has no mirroring pass (``9a339f8``), in the placement stage too, where it happened to agree. It cost
1.4% of placed wire length there and 1.5% in the tree stage, as the stage logs read.

Two more comparisons were made on the 1.1 flow. Trials int-1 and int-2 (commits ``0a18e24`` and ``c866c21``)
differ in no file that placement reads, and wrote byte-identical placed DEFs. Trial int-3, a second build from
empty at ``c866c21``, wrote the same databases as int-2 at every stage through detailed routing, fill and repair
round 1. The tree stage of int-2 at eight
threads and a tree-stage test of the same script on int-1's placement at four threads wrote byte-identical DEFs,
so the tree stage without the mirroring pass repeats across thread counts too.

The ECO rounds from one input twice and a second whole build from empty at the release commit were not done when
this record was written. The release run of 1.1 and a second build from
empty at the same commit are the test of the whole flow.
