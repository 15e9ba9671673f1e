Wire estimate against extraction
================================

The placement and clock tree stages of the first routed pass repaired timing against the platform's wire
estimate (``setRC.tcl``: 32.3 ohm and 0.173 fF a micron for signals, and M5's 19.3 ohm for clocks). The same
netlist read +8.3 ps after the tree (run cts-4) and -280.1 ps once routed and extracted (run route-3), so every
repair before routing aimed at delays far too short.

Measurement
-----------

``scripts/wire_calibration.py`` reads the routed DEF and the SPEF of route-3 (the flow's own OpenRCX extraction,
which gives the same worst slacks as the sign-off command's). For each signal net it takes the routed length on
each layer and the vias on each cut layer from the DEF, and the total capacitance (ground and coupling) and the
sum of resistances from the SPEF, and fits capacitance and resistance a micron by layer over all nets. The
bounding box of a net's routing stands in for its HPWL.

====== =========== ====== ============== ================
Layer  Routed (um) Share  fF per um      ohm per um (fit)
====== =========== ====== ============== ================
M2     105,469     20.8%  0.197          29.7
M3     201,335     39.7%  0.156          31.3
M4     95,070      18.8%  0.195          18.0
M5     42,647      8.4%   0.168          19.0
M6     54,803      10.8%  0.168          11.9
M7     7,251       1.4%   0.176          12.5
====== =========== ====== ============== ================

================================= ===================
Figure (route-3, 31,958 nets)     Value
================================= ===================
routed signal wire                506.6 mm
bounding boxes                    400.0 mm
routed / bounding box             1.27 (1.38 on the 3,214 nets over 50 um)
vias per routed um                1.16 (V2 alone 350,954)
via resistance, V1 to V3          17.6 to 17.7 ohm each
mean capacitance per routed um    0.173 fF
mean resistance per routed um     25.1 ohm in wire, 45.3 ohm with the vias
clock nets, routed                44.8 mm, 1.35 times the bounding box, 25 mm of it on M2 and M3
clock nets, per routed um         0.168 fF, 44.8 ohm with the vias
================================= ===================

The layer values agree with the platform's, so the per-layer table stays. The estimate was short for three
reasons: a routed micron carries almost as much resistance in its vias as in its wire, routed nets run 1.27 times
their bounding box (the estimate's Steiner tree is close to the box), and clock wire is not on M5 but half on
M2 and M3, at more than twice M5's resistance.

Calibrated estimate
-------------------

Capacitance is taken at 1.25 routed microns for each estimated one (0.216 fF a micron). Resistance is taken at
the measured 45.3 ohm a routed micron without that factor, because a net's sum of resistances also counts
branches that lie on no one sink's path, and the scaled value (56.6 ohm) read 60 ps too pessimistic. Clocks get
0.0582 kohm and 0.218 fF (1.3 routed microns each). ``set_wire_estimates`` in ``flow/setup.tcl`` sets these for
every stage. The correlation on the routed database of route-3 itself, placement estimate against extraction,
read by ``estimate_parasitics -placement`` with each setting (``scripts/estimate_correlation.tcl``):

================================ ============== ============== ==============
Estimate on route-3's placement  Setup WNS, SS  Setup TNS, SS  Hold WNS, FF
================================ ============== ============== ==============
platform values                  -34.6 ps       -0.4 ns        +3.0 ps
resistance scaled by 1.25 too    -340.7 ps      -336.5 ns      -109.0 ps
calibrated (chosen)              -262.0 ps      -212.9 ns      -111.5 ps
extracted                        -280.1 ps      -109.7 ns      -118.0 ps
================================ ============== ============== ==============

The calibrated estimate lands 18.1 ps from the extracted worst setup slack and 6.5 ps from the worst hold slack.
It counts about twice the extracted total negative slack, because it gives short nets the long nets' detour, so
repair against it is somewhat pessimistic on the many small misses. Other pairs were tried on the same database
to see which term matters: the worst slack follows the clock wire resistance (30 ps for 13 ohm a micron), and the
total follows the signal resistance.

Correlation on later runs
-------------------------

The same measurement on the routed databases of route-4 and route-5, both on the revised floorplan and grid
(placement estimate read on the final database by ``scripts/estimate_correlation.tcl``, global-route estimate
from the global-route stage's report after its repair, extraction by the flow's OpenRCX run, which the sign-off
command matches). Times in ps at SS for setup and at FF for hold:

=============================== ============ ============ ============ ============ ============ ============
Estimate                        route-3 set. route-3 hold route-4 set. route-4 hold route-5 set. route-5 hold
=============================== ============ ============ ============ ============ ============ ============
placement, platform values      -34.6        +3.0         +28.0        -1.3         +49.7        -0.8
placement, calibrated           -262.0       -111.5       -35.7        -3.2         +3.0         -1.7
global route, after its repair  n/r          n/r          +7.2         -3.2         +13.9        +0.8
extracted                       -280.1       -118.0       +24.1        -11.6        +51.7        -9.1
=============================== ============ ============ ============ ============ ============ ============

The per-micron figures hardly move between runs: route-4 measured 0.169 fF and 48.5 ohm a routed micron with its
vias, 1.21 routed microns per bounding-box micron (1.31 on nets over 50 um), and clock wire 46.8 ohm and 0.162
fF a micron, against 0.173 fF, 45.3 ohm and 1.27 on route-3. What moved is where the worst paths run. On route-3
they crossed the congested south band and came through gated sub-trees whose leaf wires detoured; on the revised
floorplan they do not, and the uniform calibrated resistance now counts the long nets that global routing moved
to M6 and M7 at M2 and M3 rates. The calibrated estimate therefore lands within 18.1 ps of extraction on route-3
but 48.7 to 59.8 ps on the pessimistic side on route-4 and route-5, and the global-route estimate 16.9 and 37.8
ps on the pessimistic side. Repair against it does somewhat more than needed, which costs area and no slack.
The platform values land within 2.0 and 3.9 ps on the two uncongested runs. The next revision of the estimate
takes its resistance from route-5's extraction by layer share rather than as one figure; until then the
pessimism is listed as open in the README.

Correlation on the 1.1 base
---------------------------

From 1.1 on, the placement and tree stages use the platform values (``set_wire_estimates`` in
``flow/setup.tcl``). The same measurement on the final database of trial int-2 (``c866c21``), read by
``scripts/estimate_correlation.tcl`` with the old calibrated values as the candidate, times in ps:

================================ ========= ========= =========
Estimate on int-2's final base   Setup SS  TNS SS    Hold FF
================================ ========= ========= =========
placement, platform values       +30.0     0.0       +1.7
placement, calibrated            -105.9    -22,197   -45.9
global route, after its repair   +20.2     0.0       +5.1
extracted                        +31.0     0.0       +4.1
================================ ========= ========= =========

The platform values land 1.0 ps from extraction on setup and 2.4 ps on hold, and the calibrated values would
now read 137 ps pessimistic. What the estimate changes is the repair before routing. On the same placement
(run int-1 against the 1.0 stages of run rep-a, which equal clean-1's) the tree stage left 4,035 repair cells
instead of 5,399, 706 hold buffers instead of 1,924 and 8,928.6 um2 of cells instead of 9,084.0. The whole 1.1
base (int-2, which also has the new tree, the scan order and the spares) has 3,997 repair cells against 5,404,
8,691.2 um2 against 9,115.5 and 46.32 mW against 50.69.
