Interface specification
=======================

Samarskite-PMU is the page-migration coherence shadow unit of one GPU L2 slice. It sits beside the L2 tag
pipeline, counts GPU accesses to host-resident 4 KB pages, nominates hot pages, drains their lines from the
slice, has the copy engine move them to device memory and then commits a remap. Later lookups and host snoops
see the page at its device frame. This document gives what is seen at the ports and registers, fully enough
to verify the unit from. Where two requests can meet on one address or resource it gives the outcome, or says
that the order is free.

Revisions
---------

The unit exists in four functional revisions, told apart by ``IDENTITY[15:8]``. This document states the
rules of revision 0x04. The table gives what each revision changed and why.

======== ============================================================= ==============================================
Revision What changed                                                  Why
======== ============================================================= ==============================================
0x01     first release
0x02     a count that reaches 4095 nominates its page                  a page whose count clear was lost at a full
                                                                       count-clear buffer keeps its entry while it
                                                                       stays hot, so under 0x01 it is never
                                                                       nominated again
0x02     ``STATUS[10]`` reads 1 once a queue drop has lost its count   software can see that a page may be stranded
         clear since the last core reset (Hot-page queue)
0x02     ``IDENTITY[15:8]`` reads 0x02                                 software tells the revisions apart
0x03     a page at or above ``THRESHOLD`` is nominated by its next     under 0x01 a page whose count passed
         counted lookup wherever its count came from (Counting)        ``THRESHOLD`` while ``CONTROL.migrate`` was 0,
                                                                       or stood above a ``THRESHOLD`` that was then
                                                                       lowered, or whose count clear was lost, is
                                                                       never nominated again. 0x02 nominates such a
                                                                       page only when its count reaches 4095, so a
                                                                       page already at 4095 stays stranded
0x03     ``IDENTITY[15:8]`` reads 0x03                                 software tells the revisions apart
0x04     a dropped nomination's count clear is applied by its own      under 0x03 a drop whose clear found the
         counter bank and is never lost, and a marked entry never      count-clear buffer full left its entry marked,
         nominates (Counting, Hot-page queue)                          so the page waited for every queued nomination
                                                                       of its bank, and a word with two such marks
                                                                       took no new page until a core reset
0x04     ``STATUS[10]`` reads 0                                        no count clear is lost
0x04     ``IDENTITY[15:8]`` reads 0x04                                 software tells the revisions apart
======== ============================================================= ==============================================

Revision 0x04 is laid out anew at 820 MHz and, by timing ECO, at 850 MHz, with the ports, pin places and timing
budgets of the earlier revisions. Release 1.4 contains revision 0x04 alone. Revision 0x03 was handed over in
release 1.3, and revisions 0x01 and 0x02 in release 1.2.

Conventions
-----------

Every interface is valid/ready. A transfer happens at a rising edge of the interface's clock at which valid and
ready are both high. Once the unit raises an output valid it holds valid and data stable until the transfer.
The unit expects the same of its neighbours. Ready outputs come from flops, every input is registered at the
port, and no path runs combinationally from an input to an output, so a neighbour may make its valid depend on
the unit's ready and the reverse.

All interfaces but the register ring are on ``core_clk``. The ring is on ``ring_clk``, which is asynchronous to
``core_clk``. Fields marked reserved are driven as zero and ignored on input. Cycle counts are ``core_clk``
cycles unless stated.

Addresses
~~~~~~~~~

Host physical addresses have 42 bits. A page is 4 KB and a line 128 bytes, so a page holds 32 lines.

============ ================== ===========================================
Name         Bits               Use
============ ================== ===========================================
page         address[41:12]     30-bit host page number
line         address[11:7]      line within the page
tag          page[29:10]        20-bit tag held in every table
index        page[9:2]          word index, the same in every table
bank         fold of page[9:0]  page[1:0] ^ page[3:2] ^ page[5:4] ^ page[7:6] ^ page[9:8]
============ ================== ===========================================

The XOR fold spreads strided page streams over the four banks (pages 16 KB apart, for example, fall in four
different banks). The page is recovered from bank, index and tag. The bank and index together name one of
1024 remap slots, written slot = {bank, index}.

Ports
-----

=================== ========= ===== ===================================================
Port                Direction Width Notes
=================== ========= ===== ===================================================
core_clk            in        1     core clock, 820 MHz (850 MHz after the ECO)
core_rst_n          in        1     core reset, active low, asynchronous assertion
ring_clk            in        1     register ring clock, 100 MHz
ring_rst_n          in        1     ring reset, active low, asynchronous assertion
l2_req_valid        in        1     L2 request
l2_req_ready        out       1
l2_req_data         in        64
l2_rsp_valid        out       1     lookup response
l2_rsp_ready        in        1
l2_rsp_data         out       64
snoop_req_valid     in        1     host snoop
snoop_req_ready     out       1
snoop_req_data      in        64
snoop_rsp_valid     out       1     snoop response
snoop_rsp_ready     in        1
snoop_rsp_data      out       32
drain_cmd_valid     out       1     drain command
drain_cmd_ready     in        1
drain_cmd_data      out       64
drain_ack_valid     in        1     drain acknowledge
drain_ack_ready     out       1
drain_ack_data      in        16
copy_cmd_valid      out       1     copy-engine command
copy_cmd_ready      in        1
copy_cmd_data       out       64
copy_cpl_valid      in        1     copy-engine completion
copy_cpl_ready      out       1
copy_cpl_data       in        32
ring_in_valid       in        1     register ring in, on ring_clk
ring_in_ready       out       1
ring_in_frame       in        1
ring_in_data        in        16
ring_out_valid      out       1     register ring out, on ring_clk
ring_out_ready      in        1
ring_out_frame      out       1
ring_out_data       out       16
scan_enable         in        1     scan shift enable
test_mode           in        1     scan test mode
scan_in             in        9     chain inputs, bits 7:0 core chains, bit 8 ring chain
scan_out            out       9     chain outputs
=================== ========= ===== ===================================================

Field layouts
-------------

L2 request (``l2_req_data``)

======= ========== ==========================================
Bits    Field      Meaning
======= ========== ==========================================
41:0    address    host physical address; bits 6:0 are ignored
57:42   id         request identifier, returned in the response
63:58   reserved
======= ========== ==========================================

Lookup response (``l2_rsp_data``). Responses leave in the order of their requests.

======= ========== ==========================================
Bits    Field      Meaning
======= ========== ==========================================
15:0    id         the request's identifier
17:16   page_state 0 host resident, 1 migrating, 2 remapped
19:18   line_state line state of a remapped page, else 0
20      install    1 if the L2 may install the line
44:21   frame      device frame of a remapped page, else 0
63:45   reserved
======= ========== ==========================================

Host snoop (``snoop_req_data``)

======= ========== ==========================================
Bits    Field      Meaning
======= ========== ==========================================
41:0    address    host physical address; bits 6:0 are ignored
43:42   op         0 read (host takes a shared copy), 1 own (host takes the line exclusive), 2 release (host drops its copy), 3 reserved
59:44   id         snoop identifier, returned in the response
63:60   reserved
======= ========== ==========================================

A snoop with op 3 is answered with page state 0, line state 0 and retry 0, whatever the page, and changes nothing.

Snoop response (``snoop_rsp_data``). Responses leave in the order of their snoops.

======= ========== ==========================================
Bits    Field      Meaning
======= ========== ==========================================
15:0    id         the snoop's identifier
17:16   page_state 0 host resident, 1 migrating, 2 remapped
19:18   line_state the line's recorded state after the snoop
20      retry      1 if the snoop was refused and must be sent again
31:21   reserved
======= ========== ==========================================

Drain command (``drain_cmd_data``)

======= ========== ==========================================
Bits    Field      Meaning
======= ========== ==========================================
29:0    page       host page to drain
34:30   line       line within the page
39:35   entry      tracker entry
40      generation entry generation
63:41   reserved
======= ========== ==========================================

Drain acknowledge (``drain_ack_data``)

======= ========== ==========================================
Bits    Field      Meaning
======= ========== ==========================================
4:0     line       line of the drain command
9:5     entry      entry of the drain command
10      generation generation of the drain command
15:11   reserved
======= ========== ==========================================

Copy-engine command (``copy_cmd_data``)

======= ========== ==========================================
Bits    Field      Meaning
======= ========== ==========================================
29:0    page       host page to copy
34:30   entry      tracker entry
35      generation entry generation
63:36   reserved
======= ========== ==========================================

Copy-engine completion (``copy_cpl_data``)

======= ========== ==========================================
Bits    Field      Meaning
======= ========== ==========================================
23:0    frame      device frame that now holds the page
28:24   entry      entry of the copy command
29      generation generation of the copy command
30      error      1 if the copy failed
31      reserved
======= ========== ==========================================

Page and line states
--------------------

A page is host resident, migrating or remapped. It is migrating from the cycle a tracker entry is allocated for
it until its commit or its error completion. It is remapped from its commit until it is released.

Each line of a remapped page has a state of two bits:

===== =========== ========================================================
Code  Name        Meaning
===== =========== ========================================================
0     device      the host holds no copy; the GPU may install and write
1     shared      the host holds a read-only copy; a GPU write must first invalidate the host
2     owned       the host holds the line exclusive; the GPU must not install it
===== =========== ========================================================

Code 3 is never recorded.

While a page migrates, its tracker entry keeps three bitmaps of 32 lines: drain issued, drained and host copy.
Allocation clears the first two and sets every host-copy bit, because the host may hold copies taken while the
page was host resident and the unit never saw them. A host-copy bit is cleared only by a release snoop for the
line. The copy engine's reads of host memory are coherent with the host's caches, so a line the host held
modified is copied with its latest data and the host keeps at most a shared copy.

Lookup
------

Every accepted L2 request is answered with one lookup response. The outcome depends on the page state at the
moment of its match, which lies between acceptance and response.

============ ============================== ========== ======= ===========
Page state   Condition                      line_state install frame
============ ============================== ========== ======= ===========
host         none                           0          1       0
migrating    drain for the line not issued  0          1       0
migrating    drain for the line issued      0          0       0
remapped     line device or shared          recorded   1       remap frame
remapped     line owned                     2          0       remap frame
============ ============================== ========== ======= ===========

A lookup changes no table. A lookup of a host-resident page is counted toward nomination (see below) when
``CONTROL.count`` is 1. Lookups of migrating and remapped pages are not counted.

Host snoop
----------

Every accepted snoop is answered with one snoop response.

============ ======= ============================================ ========================= =====
Page state   op      Effect                                       line_state in response    retry
============ ======= ============================================ ========================= =====
host         any     none                                         0                         0
migrating    read    set the line's host-copy bit                 1                         0
migrating    own     none                                         1 if host copy, else 0    1
migrating    release clear the line's host-copy bit               0                         0
remapped     read    device becomes shared; shared, owned stay    new state                 0
remapped     own     line becomes owned                           2                         0
remapped     release line becomes device                          0                         0
============ ======= ============================================ ========================= =====

An own snoop to a migrating page is refused because the copy of that line may already have been made. The host
sends it again and it succeeds once the page is committed or has returned to host residence.

Migration
---------

Counting
~~~~~~~~

Each counter bank word holds two entries of {20-bit tag, 12-bit count} (entry 0 in bits 31:0, tag in 31:12
and count in 11:0, entry 1 likewise in bits 63:32). A count of zero marks a free entry. A word is a two-way
set: every page with the word's bank and index competes for its two entries, told apart by tag. Each counted
lookup updates the word of its page once:

1. If an entry's tag matches and its count is not zero, the lookup updates that entry.
2. Otherwise the page takes a free entry (entry 0 first), or else the entry with the lower count (entry 0 on a
   tie), with a count of one, which is a change of the page's count (its count before the lookup counts as
   zero). When both entries hold the mark (below), the lookup changes nothing and nominates nothing.

The count of the entry then follows these rules:

1. A count rises by one with each counted lookup and saturates at 4094.
2. The value 4095 marks a nominated page. The entry holds it until the page's count clear (Hot-page queue)
   sets the count to zero, which frees the entry. A marked entry is never replaced.
3. With ``CONTROL.migrate`` 1 and ``THRESHOLD`` not zero, a counted lookup of an unmarked page nominates the
   page when the count it reaches (the count before plus one, or one for a new entry, taken before
   saturation) is at or above ``THRESHOLD``. The entry is then set to 4095 instead. This holds wherever the
   count came from, including counts made while ``CONTROL.migrate`` was 0 and counts above a ``THRESHOLD``
   that was lowered. With ``THRESHOLD`` at 4095 a page is nominated by its 4095th counted lookup.
4. A counted lookup of a marked page changes nothing and nominates nothing.

Every nomination ends in a count clear, whether the queue pops it or drops it (Hot-page queue), and no clear is
lost. An entry therefore holds the mark only from its nomination until that clear has been applied, so a page
is never nominated again while a nomination of it is queued, and once the clear is applied the page is counted
afresh.

For example, a page counted to 60 under a ``THRESHOLD`` of 100 is nominated by its first counted lookup after
``THRESHOLD`` is written to 50. A page taken from the queue head, allocated or refused, has its count cleared and
is nominated again only after it climbs back to ``THRESHOLD``. Counting is posted and never delays a lookup
response.

Hot-page queue
~~~~~~~~~~~~~~

Nominations enter a queue of 64 pages through an input buffer of eight, one nomination per cycle. The 64
include the pages in the input buffer and at the head. Counting is posted, so nominations of different counter
banks can enter in an order other than that of their lookups. Within one bank they keep acceptance order, and
nominations of several banks in one cycle enter in bank order.

A nomination that finds the queue or its input buffer full is dropped and counted in ``QUEUE_DROPS``, and its
page's count is cleared so that the page is nominated again once it climbs back to ``THRESHOLD``. The queue
tells the nominating counter bank of the drop, and the bank clears the count itself. A counter bank applies a
popped page's clear first, then a dropped page's, then counted lookups, so a counted lookup starts only with no
dropped page's clear waiting, and the bank's buffer of eight such clears holds every drop that the lookups
already started can bring. The count clear of a popped head waits in a buffer of eight on its way to the head's
counter bank, and a head is offered only while that buffer has room, so no count clear is lost. The tracker can
take a new head every third cycle.

Allocation
~~~~~~~~~~

A 1024-bit slot vector marks every remap slot that holds a remapped page or belongs to a migrating page. While
``CONTROL.migrate`` is 1 and a tracker entry is free, the tracker takes the queue head. If its slot bit is set
the page is refused and counted in ``SLOT_REFUSALS``. Otherwise it is allocated: the entry takes the page, its
generation bit toggles, the slot bit is set and the page becomes migrating. Either way the page's count is
cleared, so a refused page, a page that shares a busy slot and a page whose migration ends in error can all be
nominated again. Two pages on one slot therefore never both hold a remap, and a page nominated again while it
migrates or is remapped is refused. A core reset clears every generation bit, so an entry's first allocation
carries generation 1.

Drain
~~~~~

Allocated entries wait for the drain sequencer, which serves them one page at a time, oldest first. It issues
one drain command per cycle for lines 0 to 31 in order. With ``drain_cmd_ready`` high and no lookup response
held back (below), the 32 commands of a page leave in 32 consecutive cycles. At most four drain commands are
issued and not yet transferred.

A line's drain-issued bit is set when its command is issued, and from then on lookups of that line are answered
with install 0. A drain command for a line leaves only after every lookup response for that page and line
with install 1 has left. The L2 can therefore never install a line after its drain has passed.

Acknowledgements may return in any order. One is accepted when its entry is migrating, its generation matches,
the line's drain was issued and the line is not yet drained. It then sets the line's drained bit. Any other
acknowledgement is dropped and counted in ``ACK_DROPS``. ``drain_ack_ready`` is high from the end of the table
clear after a core reset.

Copy
~~~~

When all 32 lines of an entry are drained, the entry's copy command is sent. Commands of several entries leave
in the order their entries finished draining. A completion is accepted when its entry has a copy command
outstanding and its generation matches. Any other is dropped and counted in ``COMPLETION_DROPS``.
``copy_cpl_ready`` is high from the end of the table clear after a core reset.

Commit
~~~~~~

A completion without error commits the page. In one cycle the commit writes the remap word (valid, tag,
frame) and the line-state word of the page's slot, frees the tracker entry and makes the page remapped. Each
line's state is shared if its host-copy bit is set and device otherwise, and a host-copy change made by a snoop
in the commit cycle itself is part of it. The commit is counted in ``COMMITS``.

A completion with error ends the migration without a commit. The entry is freed, the slot bit is cleared and
the page is host resident again. It is counted in ``COPY_ERRORS``.

Release
~~~~~~~

Writing a page number to ``RELEASE`` returns a remapped page to host residence, once software has copied its
data back. In one cycle the release clears the page's remap word and line-state word, drops any pending
line-state update of the page and clears its slot bit. It is counted in ``RELEASES``. A release of a page that
is not remapped changes nothing and is counted in ``RELEASE_MISSES``. Software must have written back the
page's lines from the L2 first.

Ordering
--------

These are the cases in which requests meet on one address or resource.

=================================================================== =============================================================
Case                                                                Outcome
=================================================================== =============================================================
lookup against drain of its line                                    a response with install 1 leaves before the line's drain command; lookups matched after the drain is issued get install 0
lookup or snoop against commit                                      the request sees the page wholly migrating or wholly remapped, never a mix of fields; which one is free
snoop against commit, same cycle                                    a host-copy change made in the commit cycle is in the committed line state
two commits                                                         each is atomic; two commits to one bank are written in turn, in completion order
lookup or snoop against release                                     wholly remapped or wholly host resident; which one is free
snoop then lookup or snoop, same line                               a request accepted after the snoop's response has left sees the snoop's change; snoops are applied in their acceptance order
lookup and snoop in one cycle, same line                            free
counter updates to one word                                         each counted lookup updates the word once, in acceptance order, none lost
counted lookup of a page at or above ``THRESHOLD``                  with ``CONTROL.migrate`` 1 and ``THRESHOLD`` not zero, it nominates the page if the entry is unmarked, and marks it. A marked entry nominates nothing
nomination with queue full                                          dropped, counted and its count cleared by its counter bank; no count clear is lost
nominations in one cycle                                            enter the queue in bank order
count clear against a counted lookup of the same page               either order; which one is free
``THRESHOLD`` or ``CONTROL`` write against counting                 a counted lookup accepted after the write takes effect uses the new value; for one accepted before, which value applies is free, because counting is posted
queue head against a slot clear (copy error or release) of its slot refused or allocated, which one is free
commit visibility                                                   with no other completion or release in flight, a lookup or snoop accepted 32 cycles or more after the completion's transfer sees the page remapped, or host resident after a completion with error
ring access during core reset                                       answered with error, no register changes
ring reset during a register access                                 the access is either done wholly or not at all; the core keeps running
=================================================================== =============================================================

Neighbour rules
---------------

The unit's guarantees hold only if its neighbours keep these rules. They come from the protocol model
(``model/messages.m``), where breaking each one leads to a stale or doubly owned line.

* With install 0 for a migrating page the L2 neither caches the line nor writes it to host memory. It may read
  the line from host memory without keeping it, and holds or replays a write until a later lookup of the line
  answers remapped or host resident.
* The L2 applies lookup responses and drain commands in the order they transfer. It applies a host recall or
  downgrade of a line after every lookup response of that line that it is still waiting for.
* The L2 and the copy engine deliver every acknowledgement and completion, a repeated one included, before the
  entry that sent the command is allocated a second time after that allocation. One generation bit tells only
  one allocation from the next.
* The copy engine's reads of host memory are coherent with the host's caches and ordered after every snoop of the
  page that the unit has already answered.
* Before writing ``RELEASE``, software stops GPU access to the page, waits until no lookup of it is outstanding
  and writes back its lines from the L2.

Throughput and latency
----------------------

A table bank holds one remap and one line-state SRAM, both single ported. A counter bank holds one counter
SRAM, single ported. The unit accepts one L2 request and one host snoop every cycle, bank conflicts aside. The
bank conflicts are:

* an L2 request and a snoop to the same table bank in one cycle, or a table write (commit, release, line-state
  write-back, table clear) to a bank that a request needs;
* counted lookups of different words of one counter bank closer than two cycles apart, and count clears of
  popped or dropped pages, because each needs a read and a write on the one port. Counted lookups of one word
  coalesce and need no second read.

Traffic spreads over the banks when, in every cycle, the accepted L2 request and the accepted snoop address
different table banks, each counter bank receives a counted lookup of a new word or a count clear at most every
second cycle, and each table bank is left free by both pipes at least one cycle in three, for commits and
write-backs. On such traffic, with every output ready, the unit accepts an L2 request and a snoop every cycle,
and the measured rate over a window is at least 1.0 per cycle on each interface.

The latency of a response is the number of cycles from the edge that transfers its request to the edge that
transfers the response, less the cycles in which the response port held a valid response with ready low. It is
at most 5 for lookups and snoops, whatever the migration state. With no conflict it is 3. To keep that bound,
after a cycle in which an L2 request and a snoop competed for one table bank, ``l2_req_ready`` and
``snoop_req_ready`` are both low for one cycle, and an interface's request ready is low while four of its accepted
requests are unanswered. A commit or release is granted its table bank within 12 cycles of becoming pending.
The drain time of a page is the number of cycles from its first drain command to its last, inclusive, counted
while ``drain_cmd_ready`` and ``l2_rsp_ready`` stay high. It is 32.

Register ring
-------------

The ring carries 16-bit flits on ``ring_clk``. ``ring_in_frame`` and ``ring_out_frame`` are high on the first
flit of a packet. A packet's flits are contiguous on the ring, but valid may drop between them.

============= =========== ==========================================================
Flit          Bits        Field
============= =========== ==========================================================
header        15:14       type: 0 read request, 1 write request, 2 read response, 3 write response
header        13:7        request: hop count. response: bit 13 error, bits 12:7 zero
header        6:0         register address
data low      15:0        data[15:0]
data high     15:0        data[31:16]
============= =========== ==========================================================

A read request is one flit, a write request three and every response three (read data, or zero for a write).
A node consumes a request whose hop count is zero and sends its response in its place. It forwards a request
with a non-zero hop count after decrementing the count, and forwards every response unchanged. Packets leave in
the order they arrived. Error is set for an access while the core is in reset or clearing its tables, for an
address with no register, and for a write to a read-only register; such an access changes nothing and reads
zero. The core's state reaches the ring through a synchronizer, so an access may still be refused up to 40
core cycles after the core ready outputs rise.

A write takes effect before its response leaves the node. The response to a ``RELEASE`` write does not wait
for its own release, and ``STATUS[9]`` reads 0 once that release is done.

Registers
---------

All registers are 32 bits. Bits that no field names read zero and ignore writes. Statistics counters wrap and
are cleared by a core reset. A response header echoes the register address of its request in bits 6:0.

======= ================ ==== ============ =====================================================
Address Name             Type Reset        Fields
======= ================ ==== ============ =====================================================
0x00    IDENTITY         RO   see fields   [31:16] 0x504D, [15:8] revision 0x04, [7:0] tracker entries
0x01    CONTROL          RW   0x3          [0] count, [1] migrate
0x02    THRESHOLD        RW   16           [11:0] nomination threshold
0x03    STATUS           RO   0            [4:0] entries in use, [8] drain active, [9] release pending
0x04    RELEASE          RW   0            [29:0] page; a write starts a release, a read returns the last page written
0x08    NOMINATIONS      RO   0            pages entered into the queue
0x09    QUEUE_DROPS      RO   0            nominations dropped at a full queue
0x0A    SLOT_REFUSALS    RO   0            queue heads refused for a busy slot
0x0B    COMMITS          RO   0            pages committed
0x0C    COPY_ERRORS      RO   0            completions with error accepted
0x0D    ACK_DROPS        RO   0            drain acknowledgements dropped
0x0E    COMPLETION_DROPS RO   0            completions dropped
0x0F    SNOOP_RETRIES    RO   0            snoops answered with retry
0x10    RELEASES         RO   0            releases done
0x11    RELEASE_MISSES   RO   0            releases of pages that were not remapped
======= ================ ==== ============ =====================================================

``STATUS`` fields:

====== ================ ======================================================================================
Bits   Field            Meaning
====== ================ ======================================================================================
4:0    entries in use   tracker entries allocated
8      drain active     1 while an allocated entry has a drain command that has not yet transferred
9      release pending  1 from a ``RELEASE`` write until its release is done
====== ================ ======================================================================================

A write to ``RELEASE`` while a release is pending waits in the ring node until the first is done.

Resets
------

Each domain has its own reset, asynchronous at the pin and released in its own clock through a reset
synchronizer. The minimum length of each reset is 40 ns (four ``ring_clk`` cycles), long enough for both
synchronizers and for the handshake between the domains to see it.

While ``core_rst_n`` is low, every core-domain ready and valid output is low from the moment it falls. After it
rises the unit writes zero to every word of the twelve table and counter SRAMs (256 cycles), and only then
raises its core ready outputs, within 300 cycles of the rise. A core reset empties the tracker, the queue, the
slot vector and every pipeline, and returns the registers to their reset values. The neighbours on
``core_clk`` are reset with ``core_rst_n``, so no acknowledgement or completion outlives a core reset. A core
reset alone leaves the ring running: register accesses are answered with error until the tables are clear.

While ``ring_rst_n`` is low, ``ring_in_ready`` and ``ring_out_valid`` are low. The core domain drops any
register access that has not yet reached it and keeps its registers and traffic. ``ring_in_ready`` rises within
four ``ring_clk`` cycles after ``ring_rst_n`` rises.

In both cases the first cycle in which a ready is high accepts a transfer.

Scan
----

With ``test_mode`` high the synchronized resets are held inactive so that the chains shift. With
``scan_enable`` high the flops shift from ``scan_in`` to ``scan_out``. Chains 0 to 7 are clocked by
``core_clk`` and chain 8 by ``ring_clk``. In functional use ``test_mode`` and ``scan_enable`` are low and
``scan_out`` is undefined.

Pin order
---------

The south edge abuts the L2 tag pipeline and carries every wide interface, west to east in the neighbour's
port sequence: L2 request with lookup response, drain command with drain acknowledge, copy-engine command with
completion, host snoop with snoop response. Each pair is bit-interleaved as the neighbour's pins are: data bit
i of the first interface, then data bit i of the second, for i from 0 up; where one bus is narrower the wider
bus's remaining bits follow in order. The pair's handshake pins come last: first valid, first ready, second
valid, second ready.

=== ============================= ============================= =======
#   First interface               Second interface              Pins
=== ============================= ============================= =======
1   l2_req (64)                   l2_rsp (64)                   132
2   drain_cmd (64)                drain_ack (16)                84
3   copy_cmd (64)                 copy_cpl (32)                 100
4   snoop_req (64)                snoop_rsp (32)                100
=== ============================= ============================= =======

The ring ports, ``ring_clk`` and ``ring_rst_n`` are on the west edge. ``core_clk``, ``core_rst_n``,
``scan_enable``, ``test_mode``, ``scan_in`` and ``scan_out`` are on the east edge.
