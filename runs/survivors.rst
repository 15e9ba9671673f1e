Mutant survivors 93 and 106
===========================

The sign-off ``mutants`` check on the revised RTL leaves two survivors in control logic, both undecided by its
own proof within its time limit:

.. code-block:: text

    note: survivor 93 (control): rtl/l2_lookup_pipe.sv:140: l2_pipe.request_waited stuck at 0
    note: survivor 106 (control): rtl/counter_bank.sv:245: 'count0 != 12'd0' stuck at 1, in the logic of counter[1].counts.hit0

``make formal`` proves both unobservable with SBY, and shows each miter failing on an observable change in the
same module. The four runs take between 25 seconds and a little over a minute together.

=========================== ================================================== ============================== ===================== ========
Run                         Gate copy                                          Engine                         Result                Time
=========================== ================================================== ============================== ===================== ========
``arbitration survivor``    mutant 93, ``request_waited`` stuck at 0           ``abc pdr``                    PASS, proved          7-55 s
``arbitration observable``  ``request_waited`` stuck at 1                      ``abc pdr``                    FAIL at step 3        2 s
``counter survivor``        mutant 106, count test of ``hit0`` stuck at 1      ``smtbmc yices``, depth 6      PASS, k-induction     13 s
``counter observable``      count test of ``hit0`` stuck at 0                  ``smtbmc yices``, depth 6      FAIL at step 3        2 s
=========================== ================================================== ============================== ===================== ========

The make target passes only when both survivors prove and both observable changes give a counterexample. A
time-out or an undecided induction fails it, as does an edit script that no longer changes its RTL file.

Miters
------

Gold is the RTL as read by ``read_slang``. Gate is the same RTL with one line replaced by the edit script in
``tests/formal`` (``survivor_93.sed`` and so on), which ``make`` applies to a copy in ``build/formal``. The RTL's
own assertions are removed first, because the mutants check also reads the RTL without them. Both copies start
from all zeros, as the mutants check defines its start, and every input is free in every cycle, resets and test
pins included. ``miter -equiv`` asserts that every output of the unit is equal in every cycle. A unit whose
outputs are equal under every input sequence leaves the rest of ``pmu`` seeing the same signals, so the ports
of ``pmu`` are equal too.

Survivor 93
-----------

The unit is the lookup pipe with the snoop pipe, wired as in ``pmu`` (``tests/formal/arbitration_pair.sv``).
``l2_request_waited`` runs only between the two pipes, so it is internal to the unit, and every bank read, tracker
probe, response, ready and counter increment is an output.

A waited lookup changes an arbitration only when the snoop has waited too. The two never have waited at once: a
request that has waited wins its next conflict and clears its flag, and the loser sets its flag in the same
cycle. PDR finds this invariant itself. It took 7 s in most runs and 55 s in one, on the same netlist, so the
run's time limit is 240 s.

Survivor 106
------------

With the count test stuck at 1, ``hit0`` also fires on a free entry 0 that holds the request's tag. When entry 1
does not count that tag, the mutant increments the free entry from 0 to 1 and writes ``{tag, 1}``, exactly what
the original's allocation of entry 0 writes. In revision 0x03 both also take the same nomination decision, since
a count of 0 reaches ``THRESHOLD`` only when ``THRESHOLD`` is 1, and both then write ``{tag, 4095}`` and nominate.
The two differ only when entry 1 counts the same tag as the free entry 0, which is the pattern that the
assertions in ``counter_bank`` rule out. The proof must therefore hold
for every word of the SRAM.

``tests/formal/fakeram_256x64.sv`` replaces the macro with a model that keeps one watched word, at an address
chosen freely at the first edge. A read of any other address returns ``other_word``, a free input that obeys
the rule and is the same for both copies. The miter compares both watched words, and the unit asserts that the
watched word, the SRAM output register and the word register obey the rule. Each read returns what an earlier
write left, so by induction over time the proof for one free address covers all 256.

For k-induction ``tests/formal/counter_unit.sv`` puts every register and clock-gate latch of the bank on its
outputs, so that the miter compares whole states, the count of outstanding nominations of revision 0x03
included. The clock gates use the behavioural ICG model in ``tests/models``, and SBY runs with ``multiclock on``.
The bank's test pin and its lost-clear input from the hot-page queue are free. The counterexample of
``counter observable`` opens the clock gates through the test pin; with the pin tied low in a one-off copy of
the unit, the same gate copy failed at step 5 on a functional path.

Limits
------

Both proofs start from zeros, so every SRAM word starts in the legal pattern. In the chip the table clear zeroes
every counter word after each core reset, before the L2 pipe can accept a request, and a word keeps a legal
pattern through a reset. The proofs cover these two mutants only. They say nothing about the other mutants of
the draw, which the bench catches.
