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
