Mutant survivors 6, 93 and 109
==============================

The sign-off ``mutants`` check on the RTL of revision 0x04 leaves two survivors in control logic, both
undecided by its own proof within its time limit. Mutant 6 is set aside by rule in that run; in earlier runs on
the same table bank it survived:

.. code-block:: text

    note: survivor 6 (all): rtl/table_bank.sv:171: bank[3].tables.buffer_valid[2] stuck at 1 in '|buffer_valid', in the logic of bank[3].tables.state_clock_enable (Yosys's $reduce_or, pin A, bit 2 of 6)
    note: survivor 93 (control): rtl/l2_lookup_pipe.sv:140: l2_pipe.request_waited stuck at 0
    note: survivor 109 (control): rtl/counter_bank.sv:264: 'count0 != 12'd0' stuck at 1, in the logic of counter[1].counts.hit0

Mutant 109 is the mutant that the runs on revision 0x03 numbered 106, at the same expression; the draw numbers
its mutants afresh when the RTL changes.

``make formal`` proves all three unobservable with SBY, and shows each miter failing on an observable change in
the same module. The eight runs take about two minutes together.

=========================== ================================================== ============================== ===================== ========
Run                         Gate copy                                          Engine                         Result                Time
=========================== ================================================== ============================== ===================== ========
``arbitration survivor``    mutant 93, ``request_waited`` stuck at 0           ``abc pdr``                    PASS, proved          7-55 s
``arbitration observable``  ``request_waited`` stuck at 1                      ``abc pdr``                    FAIL at step 3        2 s
``counter survivor``        mutant 109, count test of ``hit0`` stuck at 1      ``smtbmc yices``, depth 6      PASS, k-induction     14-21 s
``counter observable``      count test of ``hit0`` stuck at 0                  ``smtbmc yices``, depth 6      FAIL at step 3        2 s
``tables survivor``         mutant 6, line-state macro clock enable held on    ``smtbmc yices``, depth 8      PASS, k-induction     24-29 s
``tables observable``       line-state macro clock enable without the buffer   ``smtbmc yices``, depth 8      FAIL at step 7        24-27 s
``consumers unread``        pipes see a free line state after no bank read     ``abc pdr``                    PASS, proved          30-34 s
``consumers read``          pipes see a free line state after a bank read      ``abc pdr``                    FAIL at step 4        8-9 s
=========================== ================================================== ============================== ===================== ========

The make target passes only when every survivor proves and every observable change gives a counterexample. A
time-out or an undecided induction fails it, as does an edit script that no longer changes its file.

Miters
------

Gold is the RTL as read by ``read_slang``. Gate is the same RTL with one line replaced by the edit script in
``tests/formal`` (``survivor_93.sed`` and so on), which ``make`` applies to a copy in ``build/formal``. The RTL's
own assertions are removed first, because the mutants check also reads the RTL without them. Both copies start
from all zeros, as the mutants check defines its start, and every input is free in every cycle, resets and test
pins included (the table unit of survivor 6 ties its test pin low). ``miter -equiv`` asserts that every output of the unit is equal in every cycle. A unit whose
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

Survivor 109
------------

With the count test stuck at 1, ``hit0`` also fires on a free entry 0 that holds the request's tag. When entry 1
does not count that tag, the mutant increments the free entry from 0 to 1 and writes ``{tag, 1}``, exactly what
the original's allocation of entry 0 writes. Both also take the same nomination decision, since
a count of 0 reaches ``THRESHOLD`` only when ``THRESHOLD`` is 1, and both then write ``{tag, 4095}`` and nominate.
The two differ only when entry 1 counts the same tag as the free entry 0. A page takes entry 1 only while entry
0 counts another page, and a page in entry 1 is never taken into entry 0, so no word holds one tag in both
entries with entry 1 counting. The proof must therefore hold for every word of the SRAM.

``tests/formal/fakeram_256x64.sv`` replaces the macro with a model that keeps one watched word, at an address
chosen freely at the first edge. A read of any other address returns ``other_word``, a free input that obeys
that rule and is the same for both copies. The miter compares both watched words, and the unit asserts that the
watched word, the SRAM output register and the word register obey the rule. Each read returns what an earlier
write left, so by induction over time the proof for one free address covers all 256.

For k-induction ``tests/formal/counter_unit.sv`` puts every register and clock-gate latch of the bank on its
outputs, so that the miter compares whole states, the dropped-entry buffer and the verdict line included. The
bank's unmarking of a dropped entry can meet any word in the induction's free start, and it needs the rule in
this strong form: with only a free entry 0 excluded, the induction failed at step 6. The clock gates use the
behavioural ICG model in ``tests/models``, and SBY runs with ``multiclock on``. The bank's test pin and its
drop verdict from the hot-page queue are free. The counterexample of
``counter observable`` opens the clock gates through the test pin; with the pin tied low in a one-off copy of
the unit, the same gate copy failed at step 5 on a functional path.

Survivor 6
----------

The mutant holds the clock enable of bank 3's line-state macro high. The macro's chip enable is unchanged, so
every read and write still happens in the same cycle. What changes is the macro output after an edge with the
chip enable low: with the clock gated it keeps the last word read, and with the clock running the kit's model
drives X, which the bench's simulator turns into a random word. The sign-off sets such a mutant aside when its
analysis of the RAM's idle pins finishes. On the loaded machine it ran out of CPU time in two runs
(``spread6.log`` stopped in frame 2 at its 23 s CPU limit), so we prove it here in two parts.

The first part (``tables.sby``, unit ``tests/formal/table_unit.sv``) is the table bank alone. Its macro model
``tests/formal/fakeram_table.sv`` keeps one watched word at a free address, as in the counter proof, with its own
free words for reads of other addresses and for the output after an idle edge. Both copies share them, and a
defparam tells the line-state macro from the remap macro. The unit compares every register and clock-gate latch of
the bank in every cycle, with the outputs and watched words of both macros, apart from the line-state macro's
clock-gate latch and output. That output and the line-state result are compared only in a cycle after the bank was
read, because they differ in the others. With the line state compared in every cycle, the survivor fails at step 3
with the result 2 against 0, as expected. The unit assumes the reads that the pipes issue: one pipe at a time, and
only with that pipe's clock enable for the bank up. It also asserts that a snoop in the match stage follows a
read, the one fact that the induction needs beyond equal states. The observable change drops the buffer term from
the enable, so a write-back alone gets no clock and the watched line-state word keeps its old value (step 7).

The second part (``consumers.sby``, unit ``tests/formal/consumer_pipes.sv``) shows that the pipes use a bank's
line state only in a cycle after a read of that bank. Gold is both pipes wired as in ``pmu``. The gate copy sees
a free line state from every bank that neither pipe read at the last edge, and its outputs must stay equal in
every cycle. The same unit asserts the two read rules that the first part assumes, in both copies. The
observable change feeds the free value after a read instead, and a lookup response differs at step 4.

Together the two parts cover every path from the mutated enable to the ports. Bank results reach nothing in
``pmu`` but the two pipes, and the other outputs of the bank are equal in every cycle.

Scan enable is tied low in the table unit, since the sign-off holds it at 0 in function. With it high every
gated clock runs, the buffer entries load in a cycle after no read, and they take the changed macro output. A
first unit with the pipes and the bank together found that at step 13. With the test pin tied low, PDR did not
finish that unit within 600 s, which is why the proof is split in two.

Limits
------

The proofs start from zeros, so every SRAM word starts in the legal pattern. In the chip the table clear zeroes
every counter word after each core reset, before the L2 pipe can accept a request, and a word keeps a legal
pattern through a reset. The proofs cover these three mutants only. They say nothing about the other mutants of
the draw, which the bench catches. The inputs of each unit that come from the rest of ``pmu`` (commits,
releases, table clear, tracker probes) are free, which covers more than ``pmu`` can drive.
