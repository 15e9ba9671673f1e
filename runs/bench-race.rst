Bench stimulus against simulator scheduling
===========================================

With one seed, the bench ran a different number of cycles on the RTL and on the RTL as Yosys reads it, for
example 5,481 and 5,817 cycles in run ``returns``. Both runs passed.

Cause
-----

We built both views with the sign-off command's Verilator options and printed every core port at each rising
and falling edge of ``core_clk``. The outputs of ``pmu`` agreed in every cycle up to the first difference, which
was in the bench's own drive, at cycle 434 of ``returns``:

.. code-block:: text

    view    cycle  drain_ack_data  copy_cpl_data  ring_in_data
    RTL     434    1694            e8a12478       650d
    Yosys   434    b4aa            06fc650d       2478

The two views drew the same random words in a different order (``650d`` and ``2478`` change places). The core
edge block and the ring edge block drew from one shared random stream. At 1 ps resolution a rising edge of
``ring_clk`` falls in the same instant as one of ``core_clk`` now and then, and Verilator may run the two blocks
in either order, which it did differently for the hierarchical RTL and the flat netlist. From then on the
stimulus differed, and with it the cycle count. The sampling of the ports was not the cause.

Fix
---

The ring master now draws from a stream of its own (``ring_random_state``, seeded from the same seed), and the
ring output ready takes its draws from that stream as well. The order of the two edge blocks in one instant can
no longer change either stream. The stimulus of every run is new, so the cycle counts moved.

Cycles by run, seed 1
---------------------

================= =============== =============== =============== ===============
Run               RTL, before     Yosys, before   RTL, after      Yosys, after
================= =============== =============== =============== ===============
workload          7,005           7,005           7,063           7,063
conflicts         7,243           7,243           7,251           7,251
backpressure      11,161          10,579          9,472           9,472
returns           5,481           5,817           5,858           5,858
queue             15,923          15,899          15,907          15,907
commit            6,161           6,161           6,153           6,153
ring              11,882          11,866          11,350          11,350
reset_traffic     19,530          19,489          19,366          19,366
reset_minimum     14,481          15,186          14,784          14,784
reset_sweep       97,800          97,800          97,800          97,800
tracker           7,513           7,481           7,497           7,497
banks             32,358          32,333          32,333          32,333
================= =============== =============== =============== ===============

Every run passed in both views before and after. The lookup counts agree as well (``returns``: 803 and 649
before, 600 and 600 after).

Not covered
-----------

Two cross-domain reads remain. The ring block stores ``bench.cycle`` as a packet's header and response cycle,
and in a shared instant it can read the count before or after the core block's increment. This moves a busy
window of the reset checks by one cycle and draws nothing. The reset sweep waits whole core periods after a
falling ring edge and then draws from the core stream, which could meet a core edge in the same instant. Neither
changed a cycle count in the twelve runs above. Only seed 1 was compared.
