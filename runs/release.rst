Release 1.0
===========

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
Figure                               base, release     eco, release      README (clean-1, eco-1)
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
self-test's 3, reset-x 36, and the views of both revisions. Every figure equals the README's, which came from runs clean-1 and eco-1 on the same databases. The run took
about 45 minutes: 13 minutes for each sign-off run and the rest for the own checks.

After the release run, ``make test-checks`` on the same build folder (``3895c8b``) ran every own check on its
broken copies: the final, floorplan and views groups, the views of both revisions with five broken sets each.
Every case failed or passed as expected ("every case as expected").

Rebuild of 1.0 from a clean checkout
------------------------------------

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

The table compares 1.0, 1.1 and 1.2, whose base and 850 MHz revision are 1.1's databases and whose third
column is revision 0x02 (runs/meco.rst). It is written by ``scripts/release_figures.py table`` from three figure
files: runs/release-1.1.json and runs/release-1.2.json are the release runs' ``make release-figures`` output, and
runs/release-1.0.json was written by hand from the 1.0 records (its ``source`` entry names them), because no
build folder of 1.0 holds both revisions; where 1.0 recorded no figure the cell is empty. The trials that led to
1.1 are int-1 to int-4 and eco-2 to eco-8 (runs/runs.rst, runs/eco.rst).

.. include:: release_table.rst

The layout picture and the congestion map of the 1.1 base are runs/release-1.1-route.png and
runs/release-1.1-congestion.png (``make pictures`` in the release run's build folder), and its worst paths are
runs/release-1.1-paths.txt and runs/release-1.1-eco-paths.txt (``scripts/worst_paths.py`` on its sign-off
reports).
