Revision 0x03: bench and model of the new nomination rule
=========================================================

Revision 0x03 (RTL commit ``264abf6``) changes how a counter bank nominates. Counts saturate at 4094, and 4095
is the nominated mark. A counted lookup of an unmarked page nominates it when the count it reaches is at or
above ``THRESHOLD`` (with ``CONTROL.migrate`` 1 and ``THRESHOLD`` not zero), and sets its entry to the mark. A
lookup of a marked page changes nothing, unless no nomination of its counter bank is outstanding. A mark can
then only have been left by a count clear that the queue lost, and the lookup nominates the page again. A
nomination is outstanding from its lookup until its clear is applied in the counter bank, or until the queue
drops it and loses the clear. ``STATUS[10]`` stays as in 0x02 and ``IDENTITY[15:8]`` reads 0x03. Revisions 0x01
and 0x02 nominate only when an update brings a count to exactly ``THRESHOLD``, and 0x02 also at 4095.

Cause
-----

At ``264abf6`` the bench still expected 0x01, or 0x02 under its own define. ``make bench`` failed all twelve
runs at start-up:

.. code-block:: text

   BENCH ERROR cycle 387: IDENTITY read 504d030f

With the expected identity changed to 0x03 in a scratch copy, ten runs passed and two failed, because the model
nominated only at exactly ``THRESHOLD`` and took a page above it as never nominated:

.. code-block:: text

   queue          BENCH ERROR cycle 5028: page 0a1671d3 migrating (seen by edge 5028) without having been nominated (count 4095)
   queue          BENCH ERROR cycle 5215: a saturated count nominated its page again
   queue          BENCH ERROR cycle 26732: STATUS[10] reads 1 after 9 drops kept their count
   reset_traffic  BENCH ERROR cycle 5882: page 28fdcc0e migrating (seen by edge 5874) without having been nominated (count 11)

The second one comes from the run's own traffic. A core reset puts ``THRESHOLD`` back to 16, pool pages climb
past 3, and the test then writes 3 again, so every such page is nominated by its next lookup.

Fix
---

The model counts as the RTL should: saturation at 4094, the mark, nomination at or above ``THRESHOLD``, no
change on a marked page while its own nomination is outstanding. A marked page without one is nominated again
only when the model is sure that its bank has nothing outstanding. The ports do not show when a clear lands in
its bank, so a bank counts as busy for 64 cycles after the model learns of a clear (at an allocation, a drop
or a settled refusal), and while any of its words is unknown. A lookup of a marked page in such a window makes
its word unknown rather than guessing, which also switches off the exact ``NOMINATIONS`` check of that run.
Which drops lose their clear is decided inside the unit, so a dropped page stays unknown until the bench has
seen it at the ports. The ``PMU_BENCH_REVISION_2`` branches are gone, and ``STATUS`` is checked with bit 10 in
every run.

The three cases of the change are directed checks inside existing runs:

===== ===================== ================================================================================
Case  Run                   Stimulus and expected result in 0x03
===== ===================== ================================================================================
1     ``queue``, first      ``THRESHOLD`` 16 from reset, ``CONTROL`` 0x1, 4,200 lookups of a page on its own
                            counter word, ``CONTROL`` 0x3, one lookup. The page must be nominated by that
                            lookup. After it is remapped, 2,999 more lookups; it migrates once and
                            ``NOMINATIONS`` reads 1.
2     ``ring``              ``THRESHOLD`` 20, 10 lookups, ``THRESHOLD`` 5, one lookup that must nominate, 29
                            more. The page migrates once.
3     ``queue``, last       48 drops at a full queue (16 spread over the banks, 32 in runs of eight to one
                            bank, every other one in entry 1 behind a page below ``THRESHOLD``). With every
                            bank's nominations still queued and ``THRESHOLD`` 1, one lookup of each dropped
                            page in turn: a page whose clear was applied is dropped again, a page whose clear
                            was lost is not. After the queue drains, ``THRESHOLD`` 5 and two back-to-back
                            lookups of each page, one page per bank at a time. Each page that lost its clear
                            must be nominated by the first lookup, once.
===== ===================== ================================================================================

Case 3 tells the lost clears from the applied ones in the same way in every revision, so its result in 0x01 and
0x02 is not an artefact of the sorting. The ``queue`` run also checks saturation at 4094 in both entries of a
word: two pages counted 4,200 times with ``CONTROL.migrate`` 0 must each be nominated by their next lookup
under ``THRESHOLD`` 4000 while a nomination of their bank is queued, which neither a mark nor a wrapped count
would do. The old 0x02 check of a page counted to 4095 while queued now expects one nomination instead of two.

Runs
----

The bench at ``ab9d939`` was run against the RTL of ``a8d0467`` in a scratch folder outside the checkout, with
``REVISION`` in ``tb/pmu_model.sv`` of the scratch copy set to 0x01 or 0x02 and nothing else changed. It was
built with the sign-off command's Verilator options (``build/signoff/bench/bench/build.log.cmd``), once without
a define and once with ``-DPMU_REVISION_2``, and every run used seed 1:

.. code-block:: text

   git show a8d0467:rtl/NAME.sv > scratch/rtl/NAME.sv          every file of design.json
   sed -i "s/REVISION = 8'h03/REVISION = 8'h01/" scratch/tb/pmu_model.sv
   verilator <sign-off options> [-DPMU_REVISION_2] scratch/rtl/*.sv scratch/tb/*.sv ...
   obj/bench +verilator+seed+1 +test=NAME +period_ns=1.2195     for each of the twelve runs

On ``264abf6`` the bench ran through the sign-off command, with four cores:

.. code-block:: text

   signoff run signoff/pmu.toml --only lock,design,bench --out build/signoff/bench -j 4
   signoff run signoff/pmu.toml --only lock,design,bench,coverage,mutants --out build/signoff/function -j 4
   signoff run signoff/pmu.toml --only faults --out build/signoff/faults -j 4
   make reset-x
   make formal

Results
-------

======= ================================== ================================== ======================
Case    0x01 (``a8d0467``, no define)      0x02 (``a8d0467``, PMU_REVISION_2) 0x03 (``264abf6``)
======= ================================== ================================== ======================
1       fails, cycle 5107                  fails, cycle 5107                  passes
2       fails, cycle 9509                  fails, cycle 9509                  passes
3       fails, cycle 51825                 fails, cycle 51825                 passes (9 lost clears)
======= ================================== ================================== ======================

The large form of case 2 (60 lookups under ``THRESHOLD`` 100, then 50) fails on 0x01 at cycle 10287, seed 1.

Both old revisions fail exactly the runs ``queue`` and ``ring`` and pass the other ten. On 0x03 all twelve
pass. The bench's lines for the three cases are the same in 0x01 and 0x02:

.. code-block:: text

   queue  BENCH ERROR cycle 5107: page counted 4200 times with CONTROL.migrate 0 not nominated by its first counted lookup after CONTROL.migrate was set
   queue  BENCH ERROR cycle 13404: NOMINATIONS after the page counted with migration paused read 0 (error 0, lost 0), expected 1
   ring   BENCH ERROR cycle 9509: page counted 10 times under THRESHOLD 20 not nominated by its first lookup after THRESHOLD was lowered to 5
   ring   BENCH ERROR cycle 9742: page counted across the lowered THRESHOLD not migrated exactly once
   queue  queue: 0 of 16 spread drops and 9 of 32 drops in runs lost their clear, 7 of them in entry 1
   queue  BENCH ERROR cycle 51825: page 1cdef0ba, whose count clear was lost at its drop, not nominated by its first lookup with no nomination of its bank outstanding
   queue  BENCH ERROR cycle 51912: NOMINATIONS rose by 0 over two lookups of each dropped page, 9 of them marked by a lost clear

Nine of the 32 drops in runs lose their clear in all three revisions, seven of them in entry 1, and case 3
names each of the nine in 0x01 and 0x02. The saturation
check fails in both old revisions as well (``NOMINATIONS ... read 16, expected 17`` at cycles 22994 and 23232).
0x01 also reads ``STATUS[10]`` as 0 after the lost clears, and 0x02 nominates the page counted 4095 times while
queued twice (``NOMINATIONS rose by 2 ... expected 1``).

On 0x03 the sign-off gave, first on ``264abf6`` and then on HEAD (RTL of ``c4fc7d4``, the bench of R57 and the
lower bound below), with four threads:

================================ ========================================== ==========================================
Check                            ``264abf6``                                HEAD
================================ ========================================== ==========================================
bench                            16 of 16 items, ``queue`` 50,522 cycles    16 of 16 items, ``queue`` 51,350 cycles
                                 and ``ring`` 12,669 cycles                 and ``ring`` 12,669 cycles
coverage                         99.5% of lines (954 of 959), 98.2% of      99.5% of lines (954 of 959), 98.2% of
                                 branches (427 of 435)                      branches (428 of 436)
mutants                          29 of 30 caught, 18 of 20 in control       29 of 30 caught, 18 of 20 in control
                                 logic; survivors 6, 93 and 106             logic; survivors 6, 93 and 106
faults                           1 of 1 caught: ``exact_count_nomination``  1 of 1 caught, at the same line
                                 fails ``queue`` at cycle 5107
``make reset-x``                 36 passed, 0 failed                        36 passed, 0 failed
``make formal``                  4 of 4 as expected                         8 of 8 as expected, survivor 6 included
================================ ========================================== ==========================================

Survivors 93 and 106 are the two that ``make formal`` proves unobservable (runs/survivors.rst). Its counter unit
had to follow the new ports and registers of ``counter_bank`` before it would elaborate again. Its edit scripts
still apply, because the line that they change is the same. Mutant 6 enables a clock gate of a table bank. In
an earlier run on the same RTL the sign-off set it aside as a change of a RAM's idle pins alone. On this run
that analysis ran out of CPU time on the shared machine, and the mutant stayed a survivor. Both runs are within
the bars. It stayed a survivor again at ``c4fc7d4`` (below), and ``make formal`` now proves it unobservable.

Hand edits
----------

The draw has no mutant in the new nomination logic, so we edited ``counter_bank`` by hand in scratch copies and
ran ``queue`` on each. All eleven fail:

===================================================================== =======================================
Edit                                                                  First failing check in ``queue``
===================================================================== =======================================
marked entry 0 or 1 nominated whatever is outstanding                 page counted 4095 times while queued, or
                                                                      page queued twice (``NOMINATIONS``)
marked entry 0 or 1 never nominated again                             case 3
entry 0 or 1 saturating at 4095                                       saturation at 4094
lost clears not taken off the outstanding count                       case 3
outstanding count not lowered by an applied clear                     case 3
same-cycle block (``!word_nominate``) removed, entry 0                page counted 4095 times while queued
same-cycle block removed, entry 1                                     case 3, second lookup (``NOMINATIONS``)
mark ignored in entry 0                                               page counted 4095 times while queued
===================================================================== =======================================

Marked entries never replaced (R57)
-----------------------------------

RTL commit ``c4fc7d4`` (review row R57) makes a marked entry permanent until its clear. A counted lookup of a
page that matches neither entry of its word, when both entries hold the mark, changes nothing and nominates
nothing. Before, the entry with the lower count (entry 0 on a tie) was replaced even if marked, so at
``THRESHOLD`` 1 three pages of one word were nominated on every lookup. The model still replaced the entry, and
the bench at ``a384532`` failed ``queue`` on the new RTL in its check of one page queued twice:

.. code-block:: text

   queue  BENCH ERROR cycle 29068: statistics register 08 read 120 (error 0), expected 121
   queue  BENCH ERROR cycle 29158: statistics register 0a read 3 (error 0), expected 4

That check counted a third page into the word, so that it evicted the queued page, and two more lookups then
nominated that page again from a new entry. In 0x03 a queued page keeps its mark until its own clear, so it
cannot be queued twice. The model now leaves a word with both entries marked alone, and case 4 replaces the old
check. Review row R1 names the cases that now cover it.

===== ===================== ================================================================================
Case  Run                   Stimulus and expected result
===== ===================== ================================================================================
4     ``queue``, middle     Every tracker entry held, ``THRESHOLD`` 1, pages P, Q and R of one counter word
                            (bank 3, one index, three tags). One lookup each of P and Q raises
                            ``NOMINATIONS`` by 2. Lookups of R, P, R and P must leave it unchanged while P and
                            Q are queued. Once the tracker is freed, P is allocated and Q refused, and with
                            both clears applied one lookup of R raises ``NOMINATIONS`` by 1 (R is then refused,
                            since P holds the slot). ``SLOT_REFUSALS`` rises by 2.
===== ===================== ================================================================================

We ran the bench of this change on the ``counter_bank`` of ``264abf6`` with every other RTL file from HEAD, in a
scratch folder with the sign-off command's Verilator options and seed 1, and through ``make bench`` on HEAD:

=============================== ======================== ============================
RTL                             ``queue``                other eleven runs
=============================== ======================== ============================
``264abf6`` (marked entry       fails, cycle 28412       pass
replaced)
``c4fc7d4`` (HEAD)              passes                   pass
=============================== ======================== ============================

.. code-block:: text

   queue  BENCH ERROR cycle 28412: NOMINATIONS after lookups alternating between a third page and a marked page of a word with both entries marked and queued read 124 (error 0, lost 0), expected 120
   queue  BENCH ERROR cycle 29879: statistics register 08 read 125 (error 0), expected 121
   queue  BENCH ERROR cycle 29969: statistics register 0a read 8 (error 0), expected 4

On ``264abf6`` each of the four lookups R, P, R, P replaced entry 0 and nominated its page, and all four were
refused at the queue head.

Nominations the unit never makes
--------------------------------

A run reads ``NOMINATIONS`` exactly only where the model knows every counter word. ``conflicts``,
``backpressure``, ``commit``, ``tracker`` and ``reset_traffic`` end with some word unknown, or do not ask for the
exact count. A page looked up while it is queued, for example, makes its word unknown at its allocation, because
the model cannot tell whether that lookup landed before or after the clear of the pop. In those runs a
nomination that the model predicted and the unit never made went unseen: with ``exact_count_nomination``
planted, ``reset_traffic`` made 4 commits instead of 24 and passed.

The model now also counts the nominations that it predicted from a known word, for a lookup accepted after the
last ``CONTROL`` or ``THRESHOLD`` write returned and with neither register in doubt after a ring or core reset.
Less the drops, that count is a lower bound of ``NOMINATIONS``, and every statistics read that cannot check the
register exactly checks the bound instead. On the RTL the bound holds in every run:

================================== ============== ============ =======================
Run (last statistics read)         NOMINATIONS    lower bound  model's prediction
================================== ============== ============ =======================
``reset_traffic``                  24             24           24
``tracker``                        43             43           46
``backpressure``                   45             44           45
``commit``                         9              8            8
``queue``                          264            210          258
================================== ============== ============ =======================

================================== ======================================= =======================================
Fault                              bench before                            bench now
================================== ======================================= =======================================
``exact_count_nomination``         fails ``queue`` and ``ring``            fails ``queue``, ``ring`` and
                                                                           ``reset_traffic``
================================== ======================================= =======================================

.. code-block:: text

   reset_traffic  BENCH ERROR cycle 19150: NOMINATIONS read 4 (error 0), below the 24 nominations predicted from known counts

Not checked
-----------

The interface specification (Counting, Hot-page queue, Allocation, Ordering and Registers) still describes
revisions 0x01 and 0x02. The bench follows the 0x03 rule above, and the specification has to be brought level
with it.

The sign-off of revision 0x02 (``signoff/pmu_meco.toml``, ``make function-0x02`` and its four faults) runs this
bench on RTL that no longer exists under its define, so it fails until it is retired. ``design_0x02.json`` still
passes ``PMU_BENCH_REVISION_2``, which the bench no longer reads.

The lower bound of ``NOMINATIONS`` in the random runs rests on the model's known words being right, as the
exact reads do, and a nomination predicted from an unknown word is still not checked. The 64-cycle window after
a clear is the bench's own bound, not a figure of the specification. Case 4 on ``264abf6`` was run in the
scratch folder with the sign-off command's options, not by the command itself.

The old revisions were run in Verilator by hand with the sign-off command's options, not by the command itself.
Only seed 1 was run. Gate-level simulation, and every check after RTL, was not run.
