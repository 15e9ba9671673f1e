ECO rounds to 850 MHz
=====================

The 850 MHz revision is made by ``make eco``: rounds of ``eco/round.tcl`` on the routed base, then
``eco/finish.tcl``. Each round reads its input's extracted parasitics at SS and FF, times the design with
``constraints/func_eco.sdc`` and repairs setup to 30 ps and hold to 5 ps. Only Vt swaps and buffers are allowed.
Registers, clock gates and latches cannot be chosen, and the clock nets and tree buffers are dont_touch. Every
cell of the input is locked during legalization, so only new buffers move. Detailed routing, antenna repair,
fill and extraction are the steps of ``flow/route_changes.tcl``, which the base's repair rounds read as well. A
round whose input meets the margins passes it on as a new file with the round's date, so that make does not run
it again, and a round that leaves setup, hold, slew or router markers worse stops the flow. Figures below are
the round's own, on its extraction.

That is the round of release 1.0. For 1.1 it changed in three ways (section "Rounds on the 1.1 base" below):

* Every signal wire is taken off and the routing stage's global route runs again on the placed cells before the
  repair, so that the resizer builds its buffer trees from complete global routes. Detailed routing then routes
  every net from its guides, as the base's repair rounds do.
* Slews within 10% of their limit are repaired first, with the test ports freed.
* A later round passes its input on when it has no setup, hold, slew or capacitance miss, rather than when it
  meets the margins.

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

Rounds on the 1.1 base
----------------------

Round 1 of the 1.0 script stopped on the 1.1 base of trial int-2 (``RSZ-0074``, runs/runs.rst). The trials below
ran round 1 on copies of int-2's routed base (``c866c21``), six threads each, and changed one thing at a time.
Figures are the round's own, on its extraction; setup before the round was -12.0 ps at SS with 7 endpoints, hold
+4.1 ps at FF.

======= ========================================== ============ ========== ========== ====== ==================
Run     Round script                               setup SS     hold FF    added, Vt  slew   Result
                                                                                      misses
======= ========================================== ============ ========== ========== ====== ==================
eco-2   wires off, fresh global route, every net   +14.4 ps     +4.0 ps    23, 43     2      stopped: slew
        routed again (``a84fec3``)
eco-3   as eco-2, wires kept, changed nets only    n/a          n/a        n/a        n/a    ``RSZ-0074``
eco-4   eco-2 with slews within 5% repaired        +18.0 ps     +4.2 ps    24, 43     2      stopped: slew
eco-5   eco-4 with the base's own guides restored  +15.8 ps     +4.7 ps    24, 43     81     stopped: slew
eco-6   eco-2 with slews within 10% repaired,      +14.2 ps     +5.0 ps    33, 43     0      passed
        test ports freed (``d1bdd88``)
eco-7   eco-6 again from the same input            +14.2 ps     +5.0 ps    33, 43     0      same database
eco-8   eco-6 with the input's parasitics read     +13.8 ps     +5.2 ps    33, 47     0      passed
        before the constraints (``50a6fa0``)
======= ========================================== ============ ========== ========== ====== ==================

What they showed:

* The resizer builds a buffer tree from the net's detailed wire while it has one (eco-3 stopped on the same net
  with a fresh global route in memory), and from the global router's route otherwise. With every signal wire
  taken off and the global route run again, the repair ran to the end in every trial.
* Routing every net again moves slews that sit at their limit, which the base's repair rounds left at 320 ps
  exactly. eco-2 had two data pins 2.6 and 1.3 ps over; eco-4, which repaired the one net within 5%, had two scan
  enable pins 0.2 ps over, on nets that the resizer leaves alone while the test ports are held constant.
* The base's own guides did not bring back the base's routes: eco-5 left 81 scan and test enable pins of clock
  gates up to 53.6 ps over.
* eco-6 repaired 12 nets with 10 buffers before the setup repair, and its routed result had no slew or
  capacitance miss, setup +14.2 ps at SS and hold +5.0 ps at FF, with 0 router markers in 39.2 minutes. Its
  setup repair reached +30.6 ps on placement estimates for the new nets; the routed figure is lower.
* eco-7 wrote a byte-identical ``eco_1.odb``, and its SPEF differed only in the date line.
* The sign-off run of eco-6 (``signoff/pmu_eco.toml``) passed with setup +6.3 ps at SS, 7.9 ps under the round's
  own figure, on the input path from ``l2_rsp_ready`` to ``drain_check_line[0]``. The port budgets of
  ``constraints/func.sdc`` count from a reference register that ``at_mean_arrival`` picks from the clock
  arrivals when the constraints are read, and the round read them before any parasitics. With the extracted
  parasitics loaded first, the same database timed +6.6 ps. eco-8 reads them first: its repair saw 142 setup
  endpoints instead of 130 and made 4 more Vt swaps, and its routed result timed +13.8 ps at SS.
* In eco-6 and eco-8, round 2 found no setup, hold, slew or capacitance miss and passed round 1 on.
