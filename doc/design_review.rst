Design review
=============

The plan was reviewed against the requirements alone, by reading, before any design work: ordinary operation,
limits, errors and mode changes, and the area, timing, power and ECO budgets. A second reading of the plan added
cases R14 to R19. A third reading, of the changed floorplan (spare groups) and the fishbone clock plan against
the requirements alone, added R32 to R43. A fourth reading, of the specification of revision 0x02 and its
spare-cell patch plan (``eco/meco_patch.txt``) against the requirements alone, added R44 to R55. A fifth reading,
of the counting and nomination rule of revision 0x03 in the plan and the specification against the requirements
alone, added R56 to R63. Each row gives a failing case that was shown on the plan, its severity, the fix taken into the
specification or the design, and the test or run that covers it. Bench runs are named by their ``+test``
argument.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Pages X and Y share remap slot s. Both are nominated while s is free, X commits first and Y's commit later
       overwrites X's remap. A page counted again after its counter entry is evicted is queued and copied twice.
     - serious
     - 1024-bit slot vector in flops, set at allocation and cleared by an error completion or a release. The
       tracker refuses a queue head whose slot bit is set and counts it.
     - bench ``queue`` (two pages on one slot, a page on a remapped slot, three pages of one counter word);
       message model
   * - R2
     - A snoop sets host-copy bit 5 of page P in the cycle of P's commit, and the commit writes the old bitmap.
       The committed line state loses the host's copy.
     - serious
     - The commit merges a host-copy change made in its own cycle.
     - bench ``commit`` (snoop swept over the commit cycle); pipeline model
   * - R3
     - A snoop changes line L of a remapped page and posts its write at lowest priority. A later lookup or snoop
       reads the SRAM before the write lands and answers with the old state.
     - serious
     - Line-state write buffer of whole words in each table bank, merged on later snoops and compared in both
       match stages. ``snoop_req_ready`` falls before it can overflow.
     - bench ``conflicts`` (snoop then lookup or snoop at spacings 1 to 10), ``workload`` (32-line snoop bursts);
       pipeline model
   * - R4
     - L2 requests alternate between two words of one counter bank. Each needs a read and a write on the one
       port, the posted queue fills and the unit accepts 0.5 requests per cycle.
     - serious
     - The kit has no 256x64 two-port macro. The specification counts one update of a new word every two cycles
       per counter bank as the bank's rate, spreads banks by an XOR fold and coalesces same-word updates.
     - bench ``workload`` (spread traffic, ``l2_request_rate``) and ``conflicts`` (same-bank rate)
   * - R5
     - With ``l2_rsp_ready`` low, a request that read its bank has nowhere to go and the SRAM output is lost. A
       second commit can push the first out of the one-deep commit register.
     - serious
     - A read is issued only with a credit for room in the response buffer, so the match stage always follows
       its read by one cycle. Commits are written one at a time.
     - bench ``backpressure``; pipeline model with response stalls
   * - R6
     - A duplicate acknowledgement of line 7 arrives after its entry was reused for page Q and sets Q's bit 7.
       A duplicate completion shifts later matches. Returns held over a core reset reach the new tracker.
     - serious
     - Drain and copy commands carry entry and generation. A return is accepted only when entry, generation,
       phase and outstanding line match, and others are dropped and counted. The neighbours share
       ``core_rst_n``.
     - bench ``returns``; message model
   * - R7
     - With ungated clocks each 256x64 macro draws about 2.2 mW from its clock pin at 820 MHz, twice the plan's
       figure over the north band.
     - serious
     - Each SRAM clock has its own clock gate, enabled by the chip enable. The grid is sized for Liberty power
       plus the specification's macro figures.
     - whole sign-off run of route-3: power 47.35 mW at the workload (37.5 mW in the macros), drop 0.54%
   * - R8
     - The base may use up to 35% SLVT and leave the ECO no swaps, while one swap gains about 4 ps at SS.
     - serious
     - The base aims at 25% SLVT or less and records its slack histogram at freeze.
     - SLVT share by ``scripts/check_final.tcl`` (4.35% on route-3); freeze record (not reached yet)
   * - R9
     - A hot page dropped at a full queue, or ended by an error, is past the threshold and is never nominated
       again.
     - minor
     - Every page popped from the queue and every dropped nomination has its count cleared. A drop that loses
       its clear is covered by R51.
     - bench ``queue``
   * - R10
     - A ready flop with a synchronous reset is still high in the first cycle of reset, so a port accepts a
       transfer in reset.
     - minor
     - Every ready and valid output is gated with its domain's synchronized reset.
     - bench ``reset_traffic``, ``reset_minimum``, ``reset_sweep`` (no handshake during reset, in every run)
   * - R11
     - Both pipes hit one bank on alternate cycles and a waiting commit never gets a cycle.
     - minor
     - A write that has waited 8 cycles closes both request inputs until it is granted.
     - bench ``conflicts``; pipeline model
   * - R12
     - The far table bank's output pins are about 250 um from a pipe, not 200.
     - minor
     - The match stage is budgeted for 250 um.
     - placement run: worst match-stage paths in runs/
   * - R13
     - About five hold buffers per SRAM input, some 5,000 cells, were counted neither in the size nor in the
       channels.
     - minor
     - Counted in the planned size, with room beside each pin edge.
     - cell count after hold repair (first full pass, not reached yet)
   * - R14
     - Page P is host resident and the host takes a shared copy of line 5. P is then migrated; the plan records
       host copies only for a migrating page, so the committed line state says device and a GPU write misses
       the invalidate.
     - serious
     - Allocation sets every host-copy bit; only a release snoop clears one.
     - bench ``commit`` (host copy before allocation); message model
   * - R15
     - The drain of line 7 is issued, and a lookup matched before its acknowledgement is told to install, so the
       L2 installs the line after its drain.
     - serious
     - A drain-issued bit per line, seen by the match stage: lookups after issue get install 0.
     - bench ``commit`` and ``workload`` (install and drain order checked on every response); message model
   * - R16
     - A snoop's update is on its way from the snoop pipe to the write buffer when the next access to the line
       matches, and neither the SRAM nor the buffer has it.
     - serious
     - The update is worked out in the table bank and written into the buffer at the snoop's match edge, and a
       read issued while a snoop to the same index is in its match stage is pointed at that snoop's entry.
     - bench ``conflicts`` (spacing 1); pipeline model
   * - R17
     - Remap slots are never released, so after 1024 migrations no page can migrate again.
     - serious
     - Register ``RELEASE`` returns a remapped page to host residence at the commit ordering point and clears its
       slot bit.
     - bench ``ring`` and ``commit`` (release and release miss)
   * - R18
     - The base can be frozen with more near-critical paths than the 5% ECO budget can repair at 850 MHz.
     - serious
     - Freeze waits for a trial ECO on the routed base that closes 1176.5 ps within the 5% limit.
     - trial ECO at freeze (not reached yet; the routed base of route-3 misses 820 MHz by 280.1 ps)
   * - R19
     - Page B reaches the threshold while its slot is busy, is not nominated and its count stays above the
       threshold forever.
     - serious
     - Nomination does not look at the slot. The tracker refuses the busy slot, and the refused page's count is
       cleared so that it climbs again.
     - bench ``queue`` (two pages on one slot)

Review of the revised floorplan and clock plan
----------------------------------------------

After run route-3 the floorplan, the power grid, the layer plan and the clock tree were changed. A reader who
got only the requirements and those sections of the plan worked cases through them. Rows R20 to R31 are the
faults that reading showed, with what was done.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R20
     - Gate clones are sized for 60 ps of slew at the typical corner, and the tree stage's estimate reads 359 clock
       pins over 60 ps at SS, worst 123.8 ps on the remap SRAM of table bank 2. The tree is frozen for the ECO.
     - serious
     - None in the plan yet. The sign-off command judges clock slew on the routed design, where route-4 read 46.8
       ps worst; the figure of route-5 decides whether clones and the SRAM gate placement change.
     - sign-off ``clocks`` on route-5
   * - R21
     - The base leaves little setup and hold margin for the ECO (cts-5: +3.5 ps setup, -0.2 ps hold at FF on
       estimates), and the far-bank SRAM paths cannot be sped up by ECO moves.
     - serious
     - The freeze condition stands: a trial ECO on the routed base must close 1176.5 ps within 5% before the base
       is frozen (R18). The slack histogram of the routed base goes into the freeze record.
     - trial ECO (not run yet)
   * - R22
     - The grid estimate scales the drop with the square of the M5 pitch but ignores the doubled M6 pitch, which the
       plan's own table shows raises the drop by 1.6 to 1.7 times; scaled so, 71 mW could reach 3.1%.
     - serious
     - Measured instead: the sign-off drop analysis of route-4, on the new grid, read 1.42% at 47.23 mW, which
       scales to 2.1% at 71 mW.
     - sign-off ``ir`` on route-4 and route-5
   * - R23
     - Flop counts differ between the floorplan (10,440 scan flops), the chains (10,356) and the tree (10,612).
     - minor
     - The counts came from two netlists. On the revised RTL the floorplan counts 10,690 scan flops and the nine
       chains hold 10,690; the tree counts 10,612 core and 82 ring flops, four of them synchronizer stages that
       the chains leave out.
     - ``make check-floorplan`` (scan_chains), scan shift check
   * - R24
     - Chains are grouped by the gate before cloning, so hops between clones of one gate see clone-to-clone skew.
     - minor
     - The tree stage orders each chain again right after the split, with the clones as groups, keeping every
       chain's flops and ports. From the placed database of ``66b3cb8`` the hops between clones fell from 2,002
       to 818 and the hold buffers feeding scan inputs from 763 to 316 (1,266 to 820 in all), for 5.5% more scan
       wire.
     - tree-stage trials on ``66b3cb8``, ``scripts/check_floorplan.tcl`` (scan_chains) and the scan shift check on the
       ordered tree database
   * - R25
     - SRAM timing at SS and FF rests on a typical Liberty view with a 10% derate, which may be optimistic at SS
       and for hold at FF.
     - minor
     - No per-corner SRAM view exists in the kit. The derate stays, and every SRAM figure is marked as an estimate
       in the plan and the README.
     - none (estimate)
   * - R26
     - Port budgets count from the block's mean clock arrival (489 ps at SS, 327 ps at FF), which the slice must
       match at each corner.
     - serious
     - The latency is an integration requirement. The hand-off views carry it and the integration notes must
       state it per corner.
     - ``make views``; integration notes (not written yet)
   * - R27
     - ECO moves and resizes of flops can change leaf clock nets and the frozen tree.
     - serious
     - The ECO touches combinational cells and data buffers only; flops keep their master and place.
     - frozen check of the sign-off on runs eco-1 and eco-6 (7 of 7 items, clock tree among them)
   * - R28
     - The trunk's wider rule is applied after balancing and hold repair, so its effect on skew is not in the
       balance.
     - minor
     - Detailed routing takes the rule off again, so the trunk is routed at the width it was balanced for.
     - run route-5
   * - R29
     - The layer plan says clocks route on M4 to M7, while clock leaf nets get the signal layers.
     - minor
     - The plan now says that only nets driving tree buffers get M4 to M7.
     - plan text
   * - R30
     - The clock buffer table gave 3,041 buffers with a breakdown adding to 3,271.
     - minor
     - The 2,632 balance stages are part of the 3,041; the 639 gate clones are counted apart.
     - plan text
   * - R31
     - A slot-group write staged one cycle could delay a tracker update past a lookup of the same cycle.
     - serious
     - The head-slot lookup applies the staged writes, so a lookup sees the update in the same cycle as before.
     - bench ``tracker``, ``queue``, ``commit``
   * - R32
     - The port budgets count from the block's mean clock arrival, now 336 ps at SS and 208 ps at FF on the tree
       stage, and the plan gives the integrator no latency per corner. Timed from the pin, an output at 850 MHz
       keeps about 158 ps for clock-to-output and wire.
     - serious
     - The slice times the block's ports from the same mean arrival, which the hand-off views carry per corner
       and revision. The integration notes state it and the derate that goes with it. The SDC sets minimum and
       maximum delays on every port.
     - ``make views``, ``make port-hold``; integration notes
   * - R33
     - Flops on different ribs share only the feed and spine, so 5% derates on the unshared stages cost about 20
       ps of setup and 12 ps of hold, and the trim balances the taps at SS only (18.1 ps tap spread at FF).
     - serious
     - The sign-off timing applies the 5% derates with common-path credit, so cross-rib paths are in its setup and
       hold slack at every corner. Trimming against both corners is left open.
     - sign-off timing of each trial and the release; trim at FF open
   * - R34
     - Ten stages of about 30 ps do not add up to the 350 ps budget, and the feed from the east-edge pin runs
       along the south edge through the congested band.
     - minor
     - The plan derives the budget from the measured 34 ps a stage. The clock pin is frozen with the outline, so
       the feed stays; its two repeaters are trunk cells under the trunk rule.
     - plan text
   * - R35
     - The clock-pin slew limit is at TT, the tree stage reports SS only (385 pins over 60 ps), and a slew buffer
       added under a leaf driver after routing adds a stage to its flops.
     - serious
     - The sign-off judges slew at TT on the routed design. The repair rounds buffer a leaf net only where its
       routed wire, not its driver, sets the slew, and report the count; port registers keep their 30 ps
       window in the sign-off.
     - trial int-2: 20 clock slew buffers in three repair rounds, sign-off ``clocks`` passed (43.4 ps worst
       clock-pin slew, port skew 15.6 ps)
   * - R36
     - "Clock tree stays frozen" is not defined for the 850 MHz ECO: flop sizing and moves change leaf loads.
     - serious
     - Flops, gates and latches are dont_use in the ECO, clock nets and tree drivers dont_touch, and base cells are
       locked during legalization, so no leaf load moves. The sign-off's frozen check compares the tree.
     - sign-off ``frozen`` of the ECO revision
   * - R37
     - The macro window (-75 to +25 ps) is set against the mean of all flops, not derived from the macros' own
       hold and setup, and nothing bounds the queue's ``wclk`` against ``rclk``.
     - minor
     - The window stays as the plan's rule from run route-3. The sign-off times every macro pin with the SRAM
       derate at every corner, and the tree stage reports ``wclk`` and ``rclk`` (0.2 ps apart on the merged tree).
     - tree-stage clock report; sign-off timing
   * - R38
     - The clock-power budget (4.0 mW at 0.7 V) and the measurement (5.09 mW at SS, 0.63 V, default activity) are
       on different bases.
     - minor
     - The plan states both at the sign-off power corner and workload once measured there. Until then the
       figure is marked as an SS estimate with default activity.
     - open
   * - R39
     - The trunk runs at default width with no electromigration check, and the M6 and M7 rule also takes the short
       local-tree nets, with a via stack at each end.
     - minor
     - The ASAP7 technology LEF carries no current limits, so no check can be made against the kit. The local-tree
       nets' layers are measured from the routed database.
     - open
   * - R40
     - One TIELOx1 holds all 73 inputs of a spare group on a dont_touch net.
     - minor
     - The tie cell's Liberty has no load limit, and the net carries no transition. The repair rounds leave the
       spare flops' tied clock pins out of the clock slew measure, which stopped trial int-1 (RSZ-3006).
     - trial int-2 (repair rounds and base sign-off passed with the spares); splitting the tie net is open
   * - R41
     - A used spare flop takes its clock from a nearby leaf net, which may be gated, and stays off the scan chains.
     - serious
     - A used spare flop takes the nearest ungated leaf buffer (``clock_leaf_*``). Revision 0x02's flop hangs on
       ``clock_leaf_74_net``, an ungated ``core_clk`` leaf routed on M4 and below, and stays off the chains
       (R47).
     - sign-off ``equiv`` (clocks) and ``frozen`` (clock tree, one listed exception) of ``signoff/pmu_meco.toml``
   * - R42
     - No metal-only change has been made with the spares.
     - serious
     - Revision 0x02 is the metal-only change, made on the 850 MHz revision with 76 spares in eight groups.
     - ``make meco`` and the sign-off of ``signoff/pmu_meco.toml`` (runs/meco.rst)
   * - R43
     - Every clock and spare figure of the plan comes from placement estimates.
     - serious
     - The routed figures come from trial int-2 and the release run, with the ECO revision.
     - trial int-2 base (sign-off clocks, slack and power); the ECO revision and release 1.1 are open
   * - R44
     - The 4095 nomination could carry the page of an earlier nomination if the nominated page's register loaded
       only on a threshold match.
     - serious
     - The nominated page's register loads on every counted update (its gate opens on the fresh-count flag), so the
       patch leaves it as it is and only the valid bit changes.
     - bench ``queue`` (page queued twice, re-nomination at 4095); sign-off ``equiv`` against the fixed synthesis
   * - R45
     - Five spare stages behind each bank's count bits, with routes out to a spare group and back, could miss
       1176.5 ps at SS.
     - serious
     - Each bank's gates stand in the spare group nearest its count logic, reset joins at the last gate from a
       local copy, and the qualifier from the west registers goes east through three repeaters.
     - sign-off ``slack`` of ``signoff/pmu_meco.toml`` at SS, TT and FF (runs/meco.rst)
   * - R46
     - The clear-lost flop could sit on a gated leaf, take a reset of the wrong polarity or share no clock with the
       read data register.
     - serious
     - ``clock_leaf_74_net`` is an ungated ``core_clk`` leaf. ``_26591_`` is the active-high core reset held off in
       test mode. The read data registers are on ``core_clk`` behind the answer gate.
     - sign-off ``equiv`` (clocks, resets, registers), ``crossings`` and ``frozen``
   * - R47
     - The clear-lost flop is off the scan chains, so its state is unknown in capture and reaches
       ``access_read_data[10]`` when STATUS is read.
     - minor
     - Kept off the chains. Stitching it would break a chain hop in metal and change a chain that the slice's test
       program knows. Its set and reset logic (seven gates) and the flop are not covered by scan, and pattern
       generation must take its output as unknown.
     - ``scripts/check_scan_shift.sh`` (spare flops apart from the chains); the coverage cost is written in
       doc/integration.rst
   * - R48
     - The specification said a second copy of a page always meets a migrating or remapped page, which is false
       after a release, a copy error or a refused first copy.
     - serious
     - Each queue head is judged by its slot bit when it reaches the head. A head that meets a slot clear of its
       slot (copy error or release) is refused or allocated, and the specification leaves which one free.
     - Interface specification, Ordering; bench ``queue`` covers the migrating case only, the release and
       copy-error cases are not run
   * - R49
     - The 850 MHz revision must stay equivalent to the frozen netlist, which a functional fix cannot be.
     - note
     - Revision 0x02 is a third configuration with its own netlist of record (the fixed synthesis) and ``[frozen]``
       table. The 820 MHz and 850 MHz revisions keep their RTL and databases.
     - ``signoff/pmu_meco.toml``; runs/repeat.rst
   * - R50
     - New nets that cross the die on M2 to M4 could need M5 or detours round the macros.
     - minor
     - The masks are measured, not assumed: every shape of every net is compared with the 850 MHz database.
     - ``make meco-masks`` (M1 to M4 and V1 to V3 change, M5 and above as they were)
   * - R51
     - A page past ``THRESHOLD`` is left unnominated in three cases: page P gets 4,200 counted lookups with
       ``CONTROL.migrate`` 0 and more after it is set, page Q is counted to 60 under a ``THRESHOLD`` of 100 that
       is then lowered to 50, and a nomination dropped at a full queue finds the count-clear buffer full and
       keeps its count. Revision 0x01 never nominates these pages again. Revision 0x02 waits for a count of 4095,
       which P, and a page whose 4095 nomination lost its clear, already hold and cannot reach again.
     - minor
     - Fixed in revision 0x03. Counts saturate at 4094 and 4095 marks a nominated page. A counted lookup of an
       unmarked page at or above ``THRESHOLD`` nominates it wherever its count came from, and a marked page is
       nominated again once none of its bank's nominations is outstanding (Interface specification, Counting).
     - bench directed cases of the three cases (run record runs/nomination-0x03.rst); the fault
       ``tests/faults/exact_count_nomination.patch`` must fail the bench
   * - R52
     - Which drop loses its count clear when several meet a nearly full buffer was not stated.
     - minor
     - The order is stated: the popped head's clear first, then drops in bank order, each while there is room.
     - doc/interface.rst (Hot-page queue); bench ``queue`` (runs of eight drops to one bank)
   * - R53
     - STATUS[10] had no bound in time and cannot be cleared but by a core reset.
     - minor
     - It is set no later than the drop is counted in QUEUE_DROPS, and is sticky until a core reset.
     - doc/interface.rst (Hot-page queue); bench ``queue``
   * - R54
     - The tapped nets of the patch are named only by number, with polarities that a reader must take on trust.
     - minor
     - Each tapped net's function and polarity comes from ``eco/net_match.py`` with ``eco/meco_targets.py`` and is
       written in the patch; equivalence proves them.
     - ``eco/net_match.py --patch`` (every register's next state agrees on 16,384 patterns); sign-off ``equiv``
   * - R55
     - After the patch, groups 6, 12, 14 and 15 have no NAND2, NOR2, AO22 or OAI21 left for a later fix near the
       counter banks.
     - note
     - Written in the integration notes. Groups 13, 19, 21 and 23 are untouched, and groups 0, 3 and 9 keep most of their cells.
     - doc/integration.rst
   * - R56
     - Pages of all four banks are counted past ``THRESHOLD`` with ``CONTROL.migrate`` 0, then looked up once with
       it set. The queue fills, drops fill the count-clear buffer and later drops lose their clears. A page L of
       bank 3 whose clear was lost stays marked, and while fresh pages of bank 3 keep the full queue refilled its
       bank always has a nomination outstanding, so L is not nominated however hot it stays.
     - serious
     - Revision 0x04: no count clear is lost. The queue tells the nominating counter bank of each drop, and the
       bank clears the entry itself from a buffer of eight, taking no increment while more than two wait. A
       marked entry never nominates, so L is counted afresh once its clear is applied (Interface specification,
       Counting and Hot-page queue).
     - bench queue test, directed cases (run record runs/nomination-0x04.rst)
   * - R57
     - With ``THRESHOLD`` 1, pages P, Q and R share a counter word. P and Q are nominated and marked; a lookup of
       R replaced the marked entry of P and nominated R, and the next lookup of P replaced R and nominated P
       again, so every lookup nominated while both were queued.
     - serious
     - A marked entry is never replaced, and a lookup of a third page to a word whose two entries are marked
       changes nothing (Interface specification, Counting). In 0x04 a mark lasts only until its page's clear,
       which is never lost, so such a word is closed only while both of its pages await their clears.
     - bench directed cases (run records runs/nomination-0x03.rst and runs/nomination-0x04.rst)
   * - R58
     - Whether a drop lost its clear depends on the count-clear buffer, which the ports do not show, so a dropped
       page's next nomination could not be predicted.
     - serious
     - Revision 0x04 loses no clear, so a dropped page's count is always cleared and the page is nominated when
       it climbs back to ``THRESHOLD``.
     - reference model
   * - R59
     - The rule that nominates a marked page again lacked the ``CONTROL.migrate`` and ``THRESHOLD`` conditions,
       against the ordering table.
     - minor
     - The conditions were put in the rule. Revision 0x04 removes the rule: a marked page never nominates.
     - Interface specification, Counting
   * - R60
     - The ordering row said "otherwise nothing changes", against the rule that a count rises to 4094.
     - minor
     - The row says the count follows the Counting rules.
     - Interface specification, Ordering
   * - R61
     - The plan counted outstanding nominations "from the marking update" and compared "the new count", so a
       renomination (which writes no new mark) could go uncounted and ``THRESHOLD`` 4095 could never be reached
       from a saturated count.
     - minor
     - The plan compares the count before the update with ``THRESHOLD`` minus one. Revision 0x04 keeps no count of
       outstanding nominations.
     - doc/plan.rst (Pipeline); bench directed cases
   * - R62
     - The order of a count clear and a counted lookup of the same page, and of a ``THRESHOLD`` or ``CONTROL``
       write against a posted update, was not stated.
     - minor
     - Both are in the ordering table: the first is free, and a lookup accepted after the write takes effect
       uses the new value.
     - Interface specification, Ordering
   * - R63
     - A page whose clear was lost and whose renomination is dropped again raises ``QUEUE_DROPS`` each time.
     - note
     - Revision 0x04 loses no clear. A dropped page that climbs back to ``THRESHOLD`` and is dropped again is
       counted again (Hot-page queue).
     - Interface specification, Hot-page queue
