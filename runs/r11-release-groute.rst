First release run, stopped at global route
==========================================

`make signoff` from a clean checkout of commit 6118a89, the first at RTL freeze,
with the prefix adders of the lanes and engines, the frozen outline and
ROUTE_SLACK_LIMIT=-1.5 so that a dirty first pass would still reach GDS (8 threads).
The build stopped in global route after 50 minutes, so neither the sign-off
command nor the project's scripts ran.

.. image:: r11-place.png

==============================  ===========  ===========
figure                          r08          r11
==============================  ===========  ===========
utilization at floorplan        52.90%       53.14%
placed setup WNS, ns            -0.150       -0.061
placed setup TNS, ns            -1.535       -0.136
setup WNS after the tree, ns    -0.191       -0.058
setup TNS after the tree, ns    -1.9         -0.1
hold WNS after the tree, ns     +0.043       +0.050
core skew (slow), ns            0.355        0.358
insertion delay (slow), ns      2.449        2.407
utilization after placement     54.84%       54.89%
==============================  ===========  ===========

The prefix adders took the engines and the lanes' operands off the failing list.
The worst endpoints after the tree were the capture buffer's first clock gate
(-0.06 ns), two lane accumulators and the second CORDIC.

Global route read -0.863 ns before repair and -0.430 ns after it. Its first pass
already left one track of overflow at five cells on the mouth of the bank 2 and 3
channel (x = 677 to 684 um, y = 1880 to 1973 um). Antenna repair then found far
more than in run r10, and its rerouting stopped on that overflow::

   [INFO GRT-0012] Found 251 antenna violations.
   [INFO GRT-0302] Inserted 267 jumpers for 207 nets.
   [INFO GRT-0012] Found 51 antenna violations.
   [INFO GRT-0015] Inserted 141 diodes.
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Commit a29199b gives global routing every Metal3 track and lets antenna repair
leave the small overflow at that mouth to the detailed router.
