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

Release 1.1 and its repeat
--------------------------

Run release-1.1 (``make -j3 signoff SIGNOFF_FLAGS=--release RELEASE=1.1 RELEASE_RUN=release-1.1``) and run
repeat-1.1 (``make eco``) started from empty build folders in two fresh clones of ``be34e89``, 30 seconds apart on
one machine, at the pinned thread counts. The table gives the first ten hex digits of each file's MD5, with
trial int-2's base (``c866c21``) and trial eco-8's ECO on a copy of it (``50a6fa0``) beside them. repeat-1.1
made no GDS, because ``make eco`` stops at the ECO's final database.

======================== ================================ ============ ============ ============
Stage                    File                             release-1.1  repeat-1.1   int-2, eco-8
======================== ================================ ============ ============ ============
synthesis netlist        pmu/1_synth.v                    712ba997c0   712ba997c0   712ba997c0
floorplan                pmu/2_floorplan.odb              44d11deefe   44d11deefe   44d11deefe
placement                pmu/3_place.odb                  99b7b1054b   99b7b1054b   99b7b1054b
tree stage               pmu/4_cts.odb                    804d5c6cfe   804d5c6cfe   804d5c6cfe
global route             pmu/5_1_grt.odb                  fa0dcac01d   fa0dcac01d   fa0dcac01d
route guides             pmu/route.guide                  894642d0f0   894642d0f0   894642d0f0
detailed route           pmu/5_2_route.odb                1eb88504ca   1eb88504ca   1eb88504ca
fill                     pmu/5_3_fill.odb                 d66f6f97b7   d66f6f97b7   d66f6f97b7
repair round 1           pmu/5_4_1_repair.odb             93235342f2   93235342f2   93235342f2
repair round 2           pmu/5_4_2_repair.odb             07f253afea   07f253afea   07f253afea
repair round 3           pmu/5_4_3_repair.odb             7bc8557be5   7bc8557be5   7bc8557be5
repaired base            pmu/5_4_repair.odb               7bc8557be5   7bc8557be5   7bc8557be5
final base               pmu/6_final.odb                  7bc8557be5   7bc8557be5   7bc8557be5
final netlist            pmu/6_final.v                    4799d15f3e   4799d15f3e   4799d15f3e
final DEF                pmu/6_final.def                  2352a26a5c   2352a26a5c   2352a26a5c
GDS                      pmu/6_final.gds                  aae23336d9   -            70fd7c8266
ECO round 1              pmu_eco/eco_1.odb                8b43cdade9   8b43cdade9   8b43cdade9
ECO round 2 (pass-on)    pmu_eco/eco_2.odb                8b43cdade9   8b43cdade9   8b43cdade9
ECO final                pmu_eco/6_final.odb              8b43cdade9   8b43cdade9   8b43cdade9
ECO netlist              pmu_eco/6_final.v                f4dca9b67d   f4dca9b67d   f4dca9b67d
ECO DEF                  pmu_eco/6_final.def              edf37ed269   edf37ed269   edf37ed269
ECO GDS                  pmu_eco/6_final.gds              214b8c7d6e   -            d405d47b10
======================== ================================ ============ ============ ============

Every database, netlist and DEF of both revisions is byte-identical in all three builds. The GDS files differ
between release-1.1 and the trials in their bytes; a GDS stream carries its write date in its header, and the
layouts were not compared shape by shape. The commits between ``c866c21`` and ``be34e89`` change no base stage's
behaviour, and those between ``50a6fa0`` and ``be34e89`` only move the signal-net query of the ECO round into
the shared routing steps. So two builds from empty at one commit give the same routed base and the same ECO
changes (80 cells: 33 added, 47 Vt swaps) on this machine. The table was written by a shell loop over
``md5sum`` on the three build folders; it was not rerun on another machine.

Rebuild of 1.0
--------------

Run v10-build-check was ``make signoff SIGNOFF_FLAGS=--release`` from an empty build folder in a fresh clone of
``1757a97`` (v1.0), at the lowest scheduling priority beside release-1.1 and repeat-1.1. It ended
``4 passed, 1 failed`` in 4 h 16 min: the base gave ``SIGNOFF PASS`` (28 passed; setup +52.0 ps at SS, hold
+1.9 ps at FF, 60,257 cells), and the 850 MHz revision ``SIGNOFF FAIL`` on the record check alone
(``changed_share`` 0.0007634 against 0.00029854; setup +33.6 ps, hold +5.0 ps). The own checks passed, 7 of 7.
This is the third build of the 1.0 scripts (clean-1, clean-2 and this one) and the third base, as the mirroring
tie above predicts.

Release 1.2 against release 1.1
-------------------------------

Run release-1.2 (``make -j3 signoff SIGNOFF_FLAGS=--release RELEASE=1.2 RELEASE_RUN=release-1.2`` from an empty
build folder in a fresh clone of ``a8d0467``) rebuilt both 1.1 revisions before revision 0x02. The table gives
the first ten hex digits of each file's MD5 against release-1.1 and, for revision 0x02, against trial meco-2
(``make meco`` in a clone with the scripts of ``a8d0467``). It was written by a shell loop over ``md5sum``.

========================== ================================ ============ ============ ============
Stage                      File                             release-1.2  release-1.1  meco-2
========================== ================================ ============ ============ ============
synthesis netlist          pmu/1_synth.v                    712ba997c0   712ba997c0
placement                  pmu/3_place.odb                  99b7b1054b   99b7b1054b
tree stage                 pmu/4_cts.odb                    804d5c6cfe   804d5c6cfe
detailed route             pmu/5_2_route.odb                1eb88504ca   1eb88504ca
repair round 2             pmu/5_4_2_repair.odb             07f253afea   07f253afea
final base                 pmu/6_final.odb                  7bc8557be5   7bc8557be5
final netlist              pmu/6_final.v                    4799d15f3e   4799d15f3e
final DEF                  pmu/6_final.def                  2352a26a5c   2352a26a5c
ECO final                  pmu_eco/6_final.odb              8b43cdade9   8b43cdade9
ECO netlist                pmu_eco/6_final.v                f4dca9b67d   f4dca9b67d
ECO DEF                    pmu_eco/6_final.def              edf37ed269   edf37ed269
0x02 patched DEF           pmu_meco/meco_1_patched.def      f613b1726b                f613b1726b
0x02 spliced DEF           pmu_meco/meco_3_spliced.def      e9eb2df1a4                e9eb2df1a4
0x02 final                 pmu_meco/6_final.odb             6299120396                6299120396
0x02 netlist               pmu_meco/6_final.v               612b498d19                612b498d19
0x02 DEF                   pmu_meco/6_final.def             d59ef0c723                d59ef0c723
========================== ================================ ============ ============ ============

Every other stage file of the table above (floorplan, global route and guides, fill, repair rounds 1 and 3, ECO
rounds) is byte-identical to release-1.1's as well; the GDS files differ only in bytes, as before, and were not
compared shape by shape. So the 1.1 revisions of release 1.2 are release-1.1's databases, and revision 0x02
repeats from empty.

Release 1.3 and int-5
---------------------

The 1.3 release build (run release-1.3b, from empty at ``67bae18``) and run int-5 (from empty at ``4949fb3``,
later stages at ``440fde8`` and ``67bae18``; no base stage's input differs between these commits from the
stage it started at) made the same base. First ten hex digits of each file's MD5:

========================== ================================ ============ ============
Stage                      File                             release-1.3b int-5
========================== ================================ ============ ============
synthesis                  pmu/1_synth.v                    d465da3c74   d465da3c74
floorplan                  pmu/2_floorplan.odb              123f88ebe8   123f88ebe8
placement                  pmu/3_place.odb                  1ed250ee98   1ed250ee98
tree                       pmu/4_cts.odb                    e97d534123   e97d534123
global route               pmu/5_1_grt.def                  028c086b1e   028c086b1e
guides                     pmu/route.guide                  bb8cadc224   bb8cadc224
detailed route             pmu/5_2_route.odb                c0aea581a2   c0aea581a2
fill                       pmu/5_3_fill.odb                 aef1a523cf   aef1a523cf
repair round 1             pmu/5_4_1_repair.odb             00dc4f1a22   00dc4f1a22
repair round 2             pmu/5_4_2_repair.odb             cc72ee2dae   cc72ee2dae
repair round 3, final      pmu/6_final.odb                  3fcb1d2104   3fcb1d2104
final netlist              pmu/6_final.v                    65aff73699   65aff73699
final DEF                  pmu/6_final.def                  60ba45cc1c   60ba45cc1c
========================== ================================ ============ ============

The final SPEF files differ only in their date line. The global-route databases (``5_1_grt.odb``) differ in
621 bytes while their DEF and guides are identical; what those bytes hold was not looked into. The GDS files
differ in bytes and were not compared shape by shape. int-5's ECO ran on the round of ``67bae18`` and stopped
(runs/runs.rst), so the 850 MHz revision of 1.3 has one build only.

Release 1.4 and int-6
---------------------

The 1.4 release build (run release-1.4: from empty in a clone of ``3f3ace1``, taken to ``f23af47`` before its
repair rounds, ECO rounds at ``0be1beb``) and run int-6 (from empty at ``f8f4973``, synthesis again at
``3f3ace1``, from the test enable stage on at ``f23af47``; its touch-up round at ``0be1beb`` on its round 1 of ``db142d7``, whose
round-1 path is the same) made the same databases. Both ran on the same fixed thread counts. First ten hex
digits of each file's MD5:

========================== ================================ ============ ============
Stage                      File                             release-1.4  int-6
========================== ================================ ============ ============
synthesis                  pmu/1_synth.v                    98db50c1dd   98db50c1dd
floorplan                  pmu/2_floorplan.odb              a20d60b5df   a20d60b5df
placement                  pmu/3_place.odb                  6a7a32afa3   6a7a32afa3
tree                       pmu/4_cts.odb                    6e3efae98c   6e3efae98c
global route               pmu/5_1_grt.def                  76821d2a80   76821d2a80
guides                     pmu/route.guide                  d6459117cf   d6459117cf
detailed route             pmu/5_2_route.odb                f3af279965   f3af279965
fill                       pmu/5_3_fill.odb                 3e882073cc   3e882073cc
repair round 1             pmu/5_4_1_repair.odb             ae59387ab4   ae59387ab4
repair round 2, kept       pmu/5_4_repair.odb               7aa3c8f95c   7aa3c8f95c
test enable, final         pmu/6_final.odb                  b9ca8ee170   b9ca8ee170
final netlist              pmu/6_final.v                    ac861a2429   ac861a2429
final DEF                  pmu/6_final.def                  e65a9aa5a5   e65a9aa5a5
ECO round 1                pmu_eco/eco_1.odb                9174976458   9174976458
ECO round 2, touch-up      pmu_eco/eco_2.odb                081402836d   081402836d
850 MHz final netlist      pmu_eco/6_final.v                8d7f91a9a3   8d7f91a9a3
850 MHz final DEF          pmu_eco/6_final.def              6ad13a3837   6ad13a3837
========================== ================================ ============ ============

The final stage writes the last database unchanged, so ``6_final.odb`` equals the test enable stage's and the
850 MHz ``6_final.odb`` equals round 2's. The final SPEF files of both revisions differ only in their date line,
and the GDS files were not compared shape by shape.
