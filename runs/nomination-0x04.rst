Revision 0x04: no lost count clear
==================================

Revision 0x03 could still strand a hot page. A queue drop whose count clear found the eight-entry count-clear
buffer full left the page's counter entry at the mark 4095. The bank nominated a marked entry again only while
none of its own nominations awaited a clear, so under any backlog of its bank the page waited (review row R56),
and a word whose two entries both kept such a mark took no new page until a core reset (R57). Both follow from
legal input: lookups at any rate while the L2 holds its drain acknowledgements.

Fix
---

RTL commits ``f8f4973`` and ``3f3ace1`` make every count clear arrive. The hot-page queue no longer sends a
drop's clear through its clear buffer. It returns a one-bit verdict to the nominating bank one cycle after the
drop, and the bank, which has carried the nominated word index and entry down a two-stage line since the
nomination, files them in a buffer of eight dropped entries. The bank sets each such count to zero by a
read-modify-write of its own, after any waiting count clear and before increments. The queue's clear buffer
now takes popped pages only, and a head is offered only while it has room. A marked entry never nominates, so
the count of outstanding nominations and rule 5 of Counting are gone. ``STATUS[10]`` reads 0 and
``IDENTITY[15:8]`` reads 0x04.

Because unmarking goes ahead of increments, an increment issues only with no dropped entry waiting, and the
five increments before it and the increment itself can bring back at most six drops. The bank's own wait for at
most two waiting entries (``drop_room``) therefore never binds. Removing it changed no bench result (below). It
stays in the laid-out RTL as a redundant guard.

Bench
-----

Bench commits ``a4b40de`` and ``df26409`` bring the model to 0x04: every drop clears its page's count, a marked
entry nominates nothing, and ``STATUS`` bits 31:10 read 0. Where a lookup of a page is counted after the page's
nomination ended (popped, dropped or refused), the specification leaves the order of that lookup and the clear
free, so the model takes that counter word as unknown. The queue test's drop bursts (16 spread drops and 32 in
runs of eight, half in entry 1) now check that no clear is lost: each dropped page's next lookup at
``THRESHOLD`` 1 is dropped again and raises ``QUEUE_DROPS`` by one.

Two directed cases follow the failure, each from a core reset, inside the ``queue`` run:

===== ==============================================================================================================
Case  Stimulus and expected result
===== ==============================================================================================================
1     ``THRESHOLD`` 1, drain acknowledgements held. 79 new pages fill the tracker and the queue, then 25 new pages
      of one bank J and 60 pages V of bank B, each V after a new page of one of the three banks other than B, all
      dropped (``QUEUE_DROPS`` +145). One more lookup of each V, 30 cycles apart, must be dropped again. The queue
      then empties, ``THRESHOLD`` goes to 2, and 120 new pages of bank B with two lookups each are migrated,
      kept 30 pages ahead of the drain port, with the V pages looked up among them. Every V must be nominated and
      migrated once.
2     As case 1, with the 60 pages V as 30 pairs on 30 counter words of bank B, and no V looked up again. With
      the queue empty and ``THRESHOLD`` 1, a third page W of each word gets 40 lookups, one every 4 cycles. Every
      W must be nominated and migrated once.
===== ==============================================================================================================

Case 1 deviates from the description of the failure in two points. From the 30th new page on, every other
lookup goes to the next V not yet seen migrating, so the phase lasts about 4,790 cycles (at least 3,917) until
the 120 new pages are done. On 0x04 a V needs two counted lookups, so the "at least 18 lookups" condition is
checked only for a V that was not nominated.

Results
-------

The bench of ``df26409`` on the 0x03 RTL (scratch clone at ``657b963`` with the new bench files, the expected
revision set to 0x03 and ``STATUS[10]`` left unchecked, built with the sign-off's Verilator command) and on
0x04, ``+test=queue``:

===== ===================================================== =====================================================
Case  0x03 (``657b963``)                                    0x04
===== ===================================================== =====================================================
1     fails: 1 of 60 V not nominated (default seed), 10 of  passes: every V nominated and migrated, 2 refusals
      60 (``+seed=2``)
2     fails: 7 of 30 W not nominated (default seed), 4 of   passes: every W nominated and migrated, 29 refusals
      30 (``+seed=2``)
===== ===================================================== =====================================================

.. code-block:: text

   0x03  BENCH ERROR cycle 3404: QUEUE_DROPS rose by 59 over one more lookup of each of 60 dropped pages of counter bank 1, expected 60
   0x03  BENCH ERROR cycle 12425: dropped page 06cd8978 of counter bank 1 not nominated by 298 lookups at THRESHOLD 2 while pages of its bank were queued
   0x03  BENCH ERROR cycle 25003: page 3094b6b6, third on a counter word of bank 0 whose two pages were dropped, not nominated by 40 lookups at THRESHOLD 1
   0x03  BENCH ERROR cycle 25003: 7 of 30 third pages on counter words of dropped pairs not nominated and migrated once
   0x04  queue: counter bank 1, 120 new pages, dropped pages looked up 2 to 71 times, 2 refusals
   0x04  queue: counter bank 3, 30 third pages, 29 refusals
   0x04  run queue: 75235 core cycles, 30901 lookups, 0 snoops, 0 commits, 107088 checks, 0 errors

How many clears 0x03 loses depends on timing: at the default seed case 1 strands one page, against ten at seed
2. The ``queue`` run also passes on 0x04 at seeds 1 to 20.

On the RTL of ``3f3ace1`` (the RTL of run int-6) with the bench of ``df26409``, four threads:

============================= ================================================================================
Check                         Result
============================= ================================================================================
``make function``             design 14 of 14, bench 16 of 16, coverage 99.49% of lines (967 of 972) and 98.23%
                              of branches (443 of 451), mutants 30 of 30 caught (1 equivalent, 1 set aside) and
                              18 of 20 in control logic (2 equivalent); survivors 93 and 109
faults                        2 of 2 caught: ``exact_count_nomination`` and ``drop_clear_ignored``
``make formal``               8 of 8 as expected (survivor 109 is 0x03's survivor 106, runs/survivors.rst)
``make reset-x``              36 passed, 0 failed
bench figures                 L2 and snoop request rates 1.0, drain 32 cycles, lookup latency 3 to 4, snoop
                              latency 3 to 5, as for 0x03
============================= ================================================================================

The draw has two mutants in the new logic (99, the verdict line's second stage enabled always, proved
equivalent; 104, its first stage stuck at 0, caught by ``queue``). We edited the new logic by hand in a scratch
copy and ran the sign-off's bench check on each, first as is and then with the bank's assertion on unmarking
(a dropped entry still holds its mark) taken out, so that only the bench's own checks judged:

========================================================== ================================= =============================================
Edit                                                       With the assertion                Bench checks alone
========================================================== ================================= =============================================
unmarking clears the other entry                           assertion fails (``queue``)       case 1, cycle 3412 (``QUEUE_DROPS`` +0)
verdict taken one stage early                              assertion fails (``queue``)       case 1, cycle 3396 (``QUEUE_DROPS`` +59)
a new page's entry always recorded as entry 0              assertion fails (``queue``)       case 2, cycle 16994 (``QUEUE_DROPS`` +39)
marked entry 0 nominates like an unmarked one              assertion fails (``queue``)       case 1, cycle 11729 (23 of 120 not migrated)
unmarking skipped                                          bench check, ``queue`` cycle 1453 not run (``QUEUE_DROPS`` 290, expected 145)
increments no longer wait for ``drop_room``                passes, 16 of 16                  not run
========================================================== ================================= =============================================

Not checked
-----------

* ``NOMINATIONS`` in both cases is checked as an equation (expected plus the rise of ``SLOT_REFUSALS``), not a
  fixed number. A lookup answered just before its page was allocated may be counted after the pop's clear, an
  order that the specification leaves free, and may nominate the page once more, which its own busy slot then
  refuses (1 to 2 times in case 1, 29 to 30 of 30 in case 2). A unit that nominated a marked, queued page again
  and had it refused would pass these two checks; the check that a page counted 4095 times while queued is
  nominated exactly once still covers that rule.
* Case 1's traffic follows the model: the 30-page lead counts allocation as the drain start the model sees, and a
  V's nominating lookup is predicted from the model's count.
* The redundant ``drop_room`` wait is not covered by any check and cannot be, since it never binds.
