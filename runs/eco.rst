ECO rounds to 850 MHz
=====================

The 850 MHz revision is made by ``make eco``: rounds of ``eco/round.tcl`` on the routed base, then
``eco/finish.tcl``. Each round reads its input's extracted parasitics at SS and FF, times the design with
``constraints/func_eco.sdc`` and repairs setup to 30 ps and hold to 5 ps. Only Vt swaps and buffers are allowed.
Registers, clock gates and latches cannot be chosen, and the clock nets and tree buffers are dont_touch. Every
cell of the input is locked during legalization, so only new buffers move, and only their nets lose their wires
before the incremental global route and detailed routing. Detailed routing, antenna repair, fill and extraction
are the steps of ``flow/route_changes.tcl``, which the base's repair rounds read as well. A round whose input
meets the margins passes it on as a new file with the round's date, so that make does not run it again, and a
round that leaves setup, hold, slew or router markers worse stops the flow. Figures below are the round's own,
on its extraction.

Trial on route-5 (freeze condition)
-----------------------------------

The trial that the freeze condition asks for ran on the routed base of run route-5 (scripts at ``8423edf`` for
the base, ``eco/round.tcl`` as committed at ``4b84c57``, six threads). First the unchanged base was timed by the
sign-off command with the 850 MHz constraints (``signoff run signoff/pmu_eco.toml --only timing`` on
route-5's database):

.. code-block:: text

   PASS  slack        39 of 39 items passed, 128 s
   figures: period_ns=1.1765 setup_slack_ns=0.009042 hold_slack_ns=0.001677

The base met 1176.5 ps as built, with 9.0 ps at SS. The worst endpoints were the ring node's response registers
(``registers.statistic`` and ``ring.data_low`` paths), 16 of them under the 30 ps margin. Round 1 then gave:

======================== ========== ==========
Figure                   before     after
======================== ========== ==========
setup, SS                +9.0 ps    +33.6 ps
setup, FF                +273.0 ps  +260.3 ps
hold, SS                 +5.7 ps    +10.0 ps
hold, FF                 +2.0 ps    +4.9 ps
slew and load misses     0          0
cells added              0          36 (hold buffers)
Vt swaps                 0          9
nets routed again        0          71
router markers           0          0
minutes                             18.2
======================== ========== ==========

The whole sign-off of that result (``signoff/pmu_eco.toml`` on the trial database) passed frozen (7 items:
logic, ports, pins, pin order, outline, clock tree, placement), equivalence with the frozen synthesis, slack
(setup +33.6 ps, hold +4.9 ps), DRC, LVS, power and drop (51.66 mW with the workload at 1176.5 ps), with 45
changed cells, 0.07% of the base's 60,257. Only the record check failed, because ``runs/signoff.csv`` had no row
for ``pmu_eco`` yet. The freeze condition is met with no extra margin in the base (doc/plan.rst, Timing budgets).

Rounds on the clean base
------------------------

The release build runs the same rounds on the base of run clean-1 (``make signoff`` from a clean checkout at
``432cda0``). Round 1 added 9 hold buffers and swapped 9 cells from LVT to SLVT, and round 2 found its input
inside both margins and passed it on.

======================== ========== ========== ==========
Figure                   base       round 1    round 2
======================== ========== ========== ==========
setup, SS                +10.3 ps   +35.9 ps   passed on
setup, FF                +261.3 ps  +261.3 ps
hold, SS                 +9.2 ps    +9.2 ps
hold, FF                 +4.4 ps    +5.1 ps
cells added                         9          0
Vt swaps                            9          0
cells moved                         0          0
nets routed again                   18         0
router markers                      0          0
minutes                             15.0       1
======================== ========== ========== ==========

Against the base (``build/pmu_eco/reports/changes.rpt``), 18 of the 60,293 placed cells changed (0.03%): 9
added, 9 resized (all Vt swaps), none moved or removed. The sign-off figures of this revision are in the runs
table and the README.
