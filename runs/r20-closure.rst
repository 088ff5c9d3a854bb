Runs r20 to r23 and the trials before them
==========================================

Run r20 was `make signoff` from a clean checkout of commit 97771ff with the
Makefile's defaults (8 threads, ROUTE_SLACK_LIMIT -0.5). The changes behind it
were judged at placement and global route in the trials below, each from the
synthesized netlist of r17 (the RTL has not changed since) on the working tree
that became commits 10a2cd5, 5f87df1 and 97771ff, at 4 to 8 threads. Their
figures are the flow's own reports unless a line says otherwise.

Run r20
-------

Run r20 built to GDS and views in 74 minutes (detailed route 39, ECO 14) and its
sign-off took 54, with no other sign-off beside it. The wrapper's summary::

   signoff        FAIL   3370 s  SIGNOFF FAIL firetail_rge (not signed off): 28 passed; failed: slack; open: electrical; ...
   scan_shift     PASS     76 s  every chain shifts intact
   xcheck         PASS     96 s  no unknown output after reset, RTL and netlist
   floorplan      PASS      6 s  check_floorplan: all passed
   clock_report   PASS     60 s  skew and insertion delay within limits

The sign-off ended::

   PASS  drc          3 of 3 items passed, 3130 s
   SIGNOFF FAIL firetail_rge (not signed off): 28 passed; failed: slack; open: electrical; not applicable: frozen, rebuilt, levels, record

.. image:: r20-final.png

=====================================  ==========
figure                                 r20
=====================================  ==========
placed setup WNS (TNS), ns             -0.078 (-0.815)
setup after the tree, ns               -0.126
tree, insertion / skew, slow, ns       2.366 / 0.246
tree, insertion / skew, fast, ns       1.045 / 0.136
worst clock pin slew, slow, ps         68
global route setup / hold, ns          -0.133 / +0.052
detailed route setup / hold, ns        -0.004 / +0.024 (extracted)
setup after ECO (flow), ns             -0.564
worst memory input slew, final, ns     0.420 slow, 0.165 fast
final skew / insertion, slow, ns       0.327 / 2.374
final skew / insertion, fast, ns       0.196 / 1.075
sign-off setup / hold WNS, ns          -0.564 / +0.037
power, mW                              104.5
DRC (sign-off deck)                    clean, 3,130 s
=====================================  ==========

Every memory input was within its slew limit at all three corners, and the only
electrical item was one ECO buffer's load (fanout41377/X, 361.7 fF against
300 fF at the slow corner). Detailed route read -0.004 ns with no slew or load
violation, and the ECO made the setup miss. Its repair_design, asked to hold 10%
in hand, split a detector enable net of nine gate parts behind a new buf_1
(fanout41363). The ECO times new nets without parasitics until it ends, and once
routed that buffer took 1.06 ns on `u_detector.word_valid[0]_reg` to
`u_detector.g_code[1].u_chain_gate.u_cell_part21/GATE`, which read +0.732 ns on the
routed database. The ECO of commit 49c9425 repairs slew and load only where a
limit is broken.

Run r21
-------

Run r21 was `make signoff` from a clean checkout of commit 49c9425, whose ECO
repairs slew and load only where a limit is broken, again with the Makefile's
defaults. It repeated r20 to the last digit up to detailed route (-0.004 ns). The
ECO then left slew and load alone, found no move for the two endpoints at
-0.004 ns, added three hold buffers, and ended at -0.026 ns after its rerouting.

The build took 72 minutes and the sign-off 54, with no other sign-off beside it.
The wrapper's summary::

   signoff        FAIL   3266 s  SIGNOFF FAIL firetail_rge (not signed off): 28 passed; failed: slack, electrical; ...
   scan_shift     PASS     65 s  every chain shifts intact
   xcheck         PASS    106 s  no unknown output after reset, RTL and netlist
   floorplan      PASS      7 s  check_floorplan: all passed
   clock_report   PASS     82 s  skew and insertion delay within limits

=====================================  ==========
figure                                 r21
=====================================  ==========
global route setup / hold, ns          -0.133 / +0.052
detailed route setup / hold, ns        -0.004 / +0.024 (extracted)
setup / hold after ECO (flow), ns      -0.026 / +0.036
worst memory input slew, final, ns     0.418 slow, 0.164 fast
sign-off setup / hold WNS, ns          -0.026 / +0.036
final skew / insertion, slow, ns       0.326 / 2.372
final skew / insertion, fast, ns       0.196 / 1.075
power, mW                              104.5
IR drop VDD / VSS                      0.10% / 0.11%
DRC (sign-off deck)                    clean, 3,109 s
=====================================  ==========

Electrical passed at every corner, and sign-off asked for the pending row to be
removed, since nothing failed under it. The one miss was setup at a clock-gate
enable::

   fail setup/func/slow_1p08V_125C: -0.025726 ns (at least 0), u_power.writeback_stall_reg/Q to u_lane_1.g_slot[4].u_accumulator.u_accumulate_gate.u_cell_part251/GATE; 1 of 33237 endpoints miss, by 0.02573 ns in all

The gate's enable comes from the stall through a tree of small buffers and ends on
an a21oi_1 that drives five clones of the gate through 0.13 pF, 1.45 ns with a
1.71 ns edge. Splitting gate parts by span made more clones on such enables, and
repair_timing made no move on clock-gating endpoints at global route or in the
ECO, with or without a 0.05 ns margin and with or without the held nets (three
ECO trials on r20's routed database). The ECO of commit 61a675f therefore gives
the driver of each clock-gate enable within 0.05 ns of its limit the next size of
its cell. On r20's routed database it upsized two drivers and ended at +0.064 ns
setup, +0.036 ns hold and no slew or load violation.

Run r22
-------

Run r22 took that ECO database (61a675f's ECO on r20's routed database, which r21
repeated to the last digit) through the finish, views and sign-off steps of
commit 2ab3b1e, with no other sign-off beside it. It is not a clean
`make signoff`, which 61a675f has not yet had. It ended::

   PASS  drc          3 of 3 items passed, 3152 s
   SIGNOFF PASS firetail_rge: 30 passed; not applicable: frozen, rebuilt, levels, record

=====================================  ==========
figure                                 r22
=====================================  ==========
sign-off setup / hold WNS, ns          +0.064 / +0.036
final skew / insertion, slow, ns       0.326 / 2.372
final skew / insertion, fast, ns       0.196 / 1.075
power, mW                              104.5
DRC (sign-off deck)                    clean, 3,152 s
=====================================  ==========

Scan shift, the four-state check, the floorplan check and the clock report
passed on its final database. Its runs/signoff.csv was not taken, since the
closing figures must come from a clean run.

Run r23: the closing run
------------------------

Run r23 was `make signoff` from a clean clone of commit 521826b, with the
Makefile's defaults (8 threads, ROUTE_SLACK_LIMIT -0.5) and no variable on the
command line, and no other sign-off beside it. Its routed database equals r21's
and its ECO database and final database equal r22's (the same checksums), so the
flow repeated to the last digit at a fixed thread count. The build took 75
minutes and the sign-off 57. The wrapper's summary::

   sign-off of 521826b in 137 min
   checkout       PASS      0 s  commit 521826b
   build          PASS   4520 s  synthesis to GDS and views
   signoff        PASS   3423 s  SIGNOFF PASS firetail_rge: 30 passed; not applicable: frozen, rebuilt, levels, record
   scan_shift     PASS     84 s  every chain shifts intact
   xcheck         PASS    119 s  no unknown output after reset, RTL and netlist
   floorplan      PASS      8 s  check_floorplan: all passed
   clock_report   PASS     76 s  skew and insertion delay within limits
   overall PASS

Sign-off's lines for the checks that r20 and r21 missed, and the die-area goal::

   PASS  electrical   19 of 19 items passed, 168 s
   PASS  slack        42 of 42 items passed, 180 s
   PASS  drc          3 of 3 items passed, 3202 s
   PASS  goals        3 of 3 items passed, 0 s

   setup/func/slow_1p08V_125C: 0.063724 ns (at least 0), u_power.writeback_stall_reg/Q to u_lane_1.g_slot[1].u_accumulator.u_accumulate_gate.u_cell/GATE
   hold/func/fast_1p32V_m40C: 0.036405 ns (at least 0), u_capture.write_address[3]_reg/Q to u_capture.g_buffer[0].u_sram.u_macro/A_ADDR[3]
   die_area_um2/min: 5.9631e+06 (at least 5.963e+06)
   die_area_um2/max: 5.9631e+06 (at most 5.9632e+06)

.. image:: r23-final.png

=====================================  ==========
figure                                 r23
=====================================  ==========
global route setup / hold, ns          -0.133 / +0.052
detailed route setup / hold, ns        -0.004 / +0.024 (extracted)
setup / hold after ECO (flow), ns      +0.064 / +0.036
sign-off setup / hold WNS, ns          +0.064 / +0.036
worst memory input slew, final, ns     0.418 slow, 0.164 fast
tree skew / insertion, slow, ns        0.246 / 2.366
final skew / insertion, slow, ns       0.326 / 2.372
final skew / insertion, fast, ns       0.196 / 1.075
worst clock pin slew, slow, ps         67
utilization, floorplan / placed        53.16% / 55.06%
tie cells, final database              14,360 (0.10 mm2)
power, mW                              104.5
IR drop VDD / VSS                      0.10% / 0.11%
DRC (sign-off deck)                    clean, 3,202 s
=====================================  ==========

Global route read the worst setup slack 0.129 ns below detailed route and
0.197 ns below the final figure, of which the ECO's two upsized clock-gate
enable drivers account for 0.068 ns. The per-endpoint gap described under
"Global route against the final figures" was not corrected and stays open.

The flow's final report lists fanout over 8 on some nets because it counts the
antenna diodes on them: wire19076/X drives 18 sg13g2_antennanp and 5 logic inputs,
wire30993/X 19 and 4 (read from r23's final database). Sign-off counts diodes as
load and not as fanout, and read 5 and 4. That antenna repair puts 18 or more
diodes on one net is listed as a weakness; its cause was not traced. The worst output
load at the slow corner is 293.8 fF against 300 fF (bank 1 `word[23]_reg/Q`), the
closest electrical margin in the run.

Memory input slew
-----------------

Run r19 ended with three memory inputs over their slew limits. Bank 3 B_DIN[8]
(0.921 ns against 0.595 ns slow) was driven by a wire buffer 300 um from the pin,
south-west of bank 2, whose route entered the channel through its open end.
Bank 0 B_BIST_DIN[30] and A_DIN[30] were tied by tie cells that stood north of
bank 1 (y = 450 um against the pins at y = 148 um), so their nets ran round the
memory. Recomputed with the layer values of commit 5f87df1, r17's global route
read a worst memory input slew of 0.580 ns slow and 0.431 ns fast, and r19's final
database 0.920 ns and 0.461 ns (extracted).

Placement now holds every memory input's driver that serves one channel in the
channel rows in front of its pin before global placement, found by query on the
memories' input pins: the capture buffers' write registers, the bank address
multiplexers and the tie cells. Neighbouring constant pins of one memory share a
tie (up to eight within 20 um), which took the memory ties from 1,460 to 548. The
write data register also feeds its noise copy, so it stays by its adder and
drives the pin through a delay gate held in front of it. Each net between a
channel and the rows beyond gets a buffer held at the channel's open end, which
draws the outside logic there rather than across a memory (802 repeaters).

The first trial kept the 40 um halos. Its rows then held the read registers, the
drivers and the channel's clock tree at 104% and 107% of the bank channels' row
length, and the legalizer moved ties round bank 1, so that tied pins read
0.596 ns slow and 0.481 ns fast at global route. The halos are now 20 um, which
gives each channel 80 um of rows, and the bank channels held 42% to 47% of
their row length after the tree in trial D.
Anchoring the write registers in the channel put their adders 0.27 ns short at
global route (bank 1 `word[30]`), and a plain buffer in front of the pin left
B_DIN the tightest hold, whose repair at global route ran for more than 25
minutes. The delay gate in front of the pin costs about 0.5 ns of the write
path's 5.8 ns of setup slack.

=====================================  ==========  ==========  ==========  ==========
figure                                 r17         trial A     trial B     trial F
=====================================  ==========  ==========  ==========  ==========
halo, um                               40          40          20          20
bank channel rows filled               n/a         104%, 107%  n/a         n/a
worst memory input slew, slow, ns      0.580       0.596       0.473       0.475
worst memory input slew, fast, ns      0.431       0.481       0.182       0.183
largest memory output load, fF         20.6        19.7        16.8        n/a
=====================================  ==========  ==========  ==========  ==========

The slews are at global route. Trial A anchored the write registers, trial B
added the 20 um halos, and trial F is the flow of commit 97771ff (its slews come
from the global-route database after the last repair). Trial D is trial F's
placement with a plain buffer in front of the write data pins.

Global route against the final figures
--------------------------------------

Run r17 read -0.977 ns at global route and +0.101 ns on its final database. On
the 400 worst core-clock endpoints of its global route, the extracted route read
a median 0.29 ns better (10% of them 0.04 ns, 90% of them 0.53 ns), and the ECO
changed the same endpoints by a median of 0.000 ns. The gap was the estimate, and
the -0.977 ns itself a read register (bank 1 `det_rd_data[30]`) whose Q carried
0.348 pF after antenna repair had added diodes and jumpers on its net.

The layer values were the kit's correlation, 2.5, 1.5, 0.63 and 0.68 ohm/um on
Metal2 to Metal5, against the extraction rules' 0.44 ohm/um on each, and 2 ohm a
via against the rules' 20. Net capacitance estimated at global route was within
5% to 20% above the extracted (0.81 to 0.95 by size of net), so the capacitance
values stay. Resistance now follows the extraction rules. With that alone, r17's
clock tree database read -0.065 ns at global route.

In r20, global route read -0.133 ns and the extracted route -0.004 ns, so the worst
slack moved by 0.13 ns. Endpoint by endpoint the extracted route still read a median
0.24 ns better (10% of them 0.05 ns, 90% of them 0.49 ns, 387 core-clock endpoints).
On one lane path of 0.38 ns, every small gate's output net was estimated at about
twice its extracted load (7 fF against 3 to 4 fF), 0.02 to 0.05 ns a stage. Global
routing gives a short net a route of whole GCells, and no correction of that was
made, so this gap stays open.

Setup repair at global route now covers every violating endpoint (r17 repaired
the worst one only), and slew, load, setup and hold are repaired again after the
antenna diodes. Setup repair strings buffers into chains of up to 22 on some lane
accumulator paths, which read 0.47 ns short once rerouted. remove_buffers crashed
in the global router when given a whole chain, and one at a time it did not, but
the incremental router then kept stale routes for the merged nets (-30 ns), so
after the chains are removed the design is routed again. In trial F that took
global route from -0.469 to -0.074 ns with hold at +0.050 ns.

Clock margins
-------------

Run r19's final database read 2.671 ns of insertion delay and 0.540 ns of skew
at the slow corner. Four changes to the tree were judged at the tree stage on
r17's placement: each root feeds the channel mouths as branches of its own, the
balance pads the branches a second time, the memories' clock pins join their
channel's tree (three clock nets crossed a memory), and the last pad of a chain
whose loads lie apart is a buf_16. The tree stage then read 2.326 ns and 0.233 ns
on that placement. On the new placements the latest sink moved behind a clock
gate part of up to eight registers spread over 1.4 mm, reached through three
repeaters after the gate, so gate parts are now split by span down to single
registers.

=====================================  ==========  ==========  ==========
tree stage, slow corner                insertion   skew        clock slew
=====================================  ==========  ==========  ==========
r17                                    2.589 ns    0.439 ns    267 ps
r17 placement, four tree changes       2.326 ns    0.233 ns    202 ps
trial E placement, four tree changes   2.660 ns    0.248 ns    169 ps
trial E placement, parts split         2.341 ns    0.248 ns    68 ps
=====================================  ==========  ==========  ==========

Trials
------

=====  ===============================================  =======  ===============  ==========================
trial  change                                           placed   tree, ins./skew  global route, setup / hold
=====  ===============================================  =======  ===============  ==========================
A      drivers anchored, write registers in channel     -0.086   2.832 / 0.464    -0.184 / +0.017
B      A with 20 um halos                               -0.178   2.746 / 0.394    -0.253 / +0.050
C      B with the four tree changes                     -0.178   2.325 / 0.245    repair ended -0.273
D      write registers by their adders, buffer at pin   -0.048   2.508 / 0.234    stopped in hold repair
E      D with a delay gate at the pin                   -0.144   2.660 / 0.248    -0.560 (chain)
F      E with gate parts split and chains removed       -0.144   2.341 / 0.248    -0.074 / +0.050
=====  ===============================================  =======  ===============  ==========================

Placed setup is with ideal clocks. Trial F's global route is the trial of the
chain removal on trial E's placement and trial F's tree, whose own global route
read -0.474 ns before it. Two other trials were dropped: setup repair without
buffering ended at -0.569 ns (trial D) and -1.401 ns (trial C).
