Release runs r16 to r19
=======================

Run r16
-------

Run r16 was `make signoff` from a clean checkout of commit 3f63697 (8 threads,
ROUTE_SLACK_LIMIT=-1.5). Trials of 3 and 4 threads ran beside its build, and r17's
build beside its sign-off, but no other sign-off. It is the first clean run whose
sign-off step finished. The build to GDS and views took 78 minutes (detailed
route 43, ECO 14) and the sign-off 54 minutes, 50 of them DRC. Every stage gave
the same figures as r14 and r15 to the last digit, so the layout is that of
r14's picture and the figures written to runs/signoff.csv by `--record` were
those already committed from r15.

The wrapper's summary::

   checkout       PASS      0 s  commit 3f63697
   build          PASS   4703 s  synthesis to GDS and views
   signoff        FAIL   3218 s  SIGNOFF OPEN firetail_rge (not signed off): 29 passed; open: electrical; not applicable: frozen, rebuilt, levels, record
   scan_shift     PASS     70 s  every chain shifts intact
   xcheck         FAIL     43 s
   floorplan      PASS      7 s  check_floorplan: all passed
   clock_report   FAIL     77 s

The sign-off's own verdict was SIGNOFF OPEN, with electrical the only open check
and every failing item of it under its pending row. The wrapper marked it FAIL,
since it compared the whole last line of the log with the bare words
"SIGNOFF OPEN". It now takes a line that begins with the verdict.

=====================================  ==========
figure                                 r16
=====================================  ==========
placed setup WNS, ns                   -0.343
setup WNS after the tree, ns           -0.346
core skew after the tree (slow), ns    0.350
global route setup, ns                 -0.280
detailed route setup, ns               -3.362
setup after ECO (flow), ns             +0.041
hold after ECO (flow), ns              +0.033
sign-off setup WNS, ns                 +0.041
sign-off hold WNS, ns                  +0.033
DRC (sign-off deck)                    clean, 3,013 s
=====================================  ==========

Electrical, as sign-off gave it at both modes:

====================  ==========================================================
corner                items over their limits
====================  ==========================================================
slow                  bank 3 B_DIN[9] 0.8035 ns (0.5952); bank 3
                      `det_rd_data[1]_reg/Q` 324.6 fF, hold41600/X 312.5 fF and
                      one more over 300 fF
typical               bank 0 B_BIST_BM[30] 0.5139 ns (0.476)
fast                  bank 0 B_BIST_BM[30] 0.4537 ns and A_BIST_BM[30]
                      0.3951 ns (0.38)
====================  ==========================================================

The clock report read 0.691 ns skew and 2.714 ns insertion delay at the slow
corner (0.404 and 1.277 ns fast), and the four-state check failed on the
netlist with mac_valid unknown from 5,096 ns, as in r15.

Skew on the final database
--------------------------

The late sinks of r15's final database (the same as r16's) sit on two leaves.
Bank 2's `noise_word` registers (2.714 ns) hang below a clock gate whose input net
also feeds six gates inside the bank 2 and 3 channel. Its driver stands in the
channel and reaches the gate south of bank 2 round the channel's east end, and
the ECO then gave that gate's slow clock pin a leaf buffer of its own, 0.15 ns
more. Bank 3's `g_hold[1]` registers (2.632 ns) lie in the channel, behind a
trunk net of 782 um from the rows south of bank 2. The earliest sink read
2.023 ns.

The clock tree stage now gives the sinks inside each channel between facing
memories a tree of their own, fed by one buffer at the channel's open end, and
starts each branch of the root with a repeater 150 um out. On r14's placement
the change read as follows at global route (global-route parasitics, before
repair), against r14's own tree:

==================================  ==========  ==========
figure                              r14 tree    new tree
==================================  ==========  ==========
core skew after the tree, ns        0.350       0.402
insertion after the tree, ns        2.401       2.600
core skew at global route, ns       1.197       0.564
latest sink at global route, ns     3.405       2.874
global route setup, ns              -0.280      -0.269
==================================  ==========  ==========

ECO trials
----------

Two changes to the ECO were tried on r14's routed database (4 threads) and left
out.

The first gave each memory input over 0.45 ns a buffer or tie of its own beside
the pin, a buffer beside each driver still over a limit, and a second round after
routing. Six bank 2 and 3 data inputs got buffers and bank 0's BIST_BM[30] pins
ties of their own. The first round ended at -0.177 ns with 7 violations, and the
second at -0.487 ns with 10. On the second round's worst path (bank 0's
`merged[38]`) every load read 1.12 times its value after the first, which points
at the second extraction in one session compounding the capacitance scale.

The second kept only the memory inputs. It ended at -0.084 ns (the detector's
`above_level[3]`) with 6 violations. Bank 3 B_DIN[9], under 0.45 ns when the ECO
began, read 2.55 ns after the rerouting, and bank 3 `det_rd_data[1]_reg/Q` rose
to 0.39 pF. The bank 2 and 3 channel is crowded, and nets rerouted through its
open end come back longer. The remaining electrical items need the bank's write
and read registers placed inside the channel, not a later patch.

Run r17
-------

Run r17 was `make signoff` from a clean checkout of commit e8026c2 (8 threads,
ROUTE_SLACK_LIMIT=-1.5), with the new clock tree and the sequencer's reset. Its
build ran beside r16's sign-off, and no other sign-off ran beside its own. The
build took 93 minutes (detailed route 39, ECO 27) and the sign-off 48.

.. image:: r17-final.png

=====================================  ==========
figure                                 r17
=====================================  ==========
synthesized cells                      83,839
placed setup WNS, ns                   -0.074
setup WNS after the tree, ns           -0.111
core skew after the tree (slow), ns    0.439
insertion after the tree (slow), ns    2.589
global route setup, ns                 -0.977
detailed route setup, ns               -0.315
setup after ECO (flow), ns             +0.101
hold after ECO (flow), ns              +0.037
slew and load pins over (flow)         6
sign-off setup WNS, ns                 +0.101
sign-off hold WNS, ns                  +0.037
core skew, final (slow / fast), ns     0.540 / 0.260
insertion, final (slow / fast), ns     2.671 / 1.174
power, mW                              99.8
IR drop VDD / VSS                      0.165% / 0.124%
DRC (sign-off deck)                    clean, 2,639 s
=====================================  ==========

The wrapper's summary::

   checkout       PASS      0 s  commit e8026c2
   build          PASS   5589 s  synthesis to GDS and views
   signoff        FAIL   2857 s  SIGNOFF FAIL firetail_rge (not signed off): 25 passed; failed: routing, antenna, lvs, parasitics; open: electrical; not applicable: frozen, rebuilt, levels, record
   scan_shift     PASS     69 s  every chain shifts intact
   xcheck         PASS    100 s  no unknown output after reset, RTL and netlist
   floorplan      PASS      6 s  check_floorplan: all passed
   clock_report   PASS     70 s  skew and insertion delay within limits

The clock report and the four-state check passed for the first time. Global
route read -0.977 ns, on bank 1's `det_rd_data[30]` to the detector: the register
stands in the bank 0 and 1 channel, whose tree now comes in through the channel's
open end, and was clocked at 2.833 ns against 2.181 ns at the capture. Detailed
route and the ECO recovered it.

Four sign-off checks failed on two nets that the ECO left behind:

==========  ======================================================================
check       item
==========  ======================================================================
routing     eco_clock_leaf_net_0 open: `u_power.g_bank[2].u_bank.first_select[0]_reg/CLK`
            does not reach eco_clock_leaf_0/X
lvs         the same net in 5 pieces
parasitics  the same net without parasitics at all three corners
antenna     `u_detector.front_wl[254]` on Metal2 at `_064005_/B`, ratio 225.04 against 200
==========  ======================================================================

The ECO gave one leaf's four slow sinks a single buffer at their centre, but the
sinks lay 960 um apart (three of bank 2's `partial` registers near x = 320 um and
`first_select[0]` at x = 1281 um), and the detailed router then reported no
violation and left the new net without any wire. The ECO's antenna loop stopped
after its three rounds with one net still over. Electrical stayed open on the
items below (both modes).

====================  ==========================================================
corner                items over their limits
====================  ==========================================================
slow                  bank 3 B_DIN[8] 0.9151 ns (0.5952); bank 0
                      `det_rd_data[29]_reg/Q` 304.4 fF (300)
typical               bank 3 B_DIN[8] 0.5331 ns, bank 0 B_BIST_DIN[30] 0.5221 ns
                      and one more (0.476)
fast                  bank 0 B_BIST_DIN[30] 0.4609 ns, A_DIN[30] 0.4534 ns and
                      two more (0.38)
====================  ==========================================================

The ECO of commit f20ab33 gives slow sinks that lie apart a leaf buffer each,
stops on any net with loads and no wire after routing, and repairs antennas for
up to five rounds. The net check was run on both final databases before it was
committed: it found eco_clock_leaf_net_0 in r17's and no net in r16's.

Run r18
-------

Run r18 took r17's routed database through the ECO of commit f20ab33 (8 threads).
The leaf's slow sinks now got two buffers, and four antenna rounds left no
violation, but the new check stopped the stage after 30 minutes::

   before: setup -0.315 ns, hold -0.045 ns, 24 slew and capacitance violations, 1 clock leaves with slow sinks
   2 clock leaf buffers added for slow sinks
   9 drivers upsized
   detailed route: 0 violations, 4 antenna rounds
   Error: eco.tcl, 250 detailed route: 1 nets without wires: eco_clock_leaf_net_0

So the leaf's length was not what left it without wires. The ECO made the leaf
nets before it began incremental global routing, while the repair's buffers, whose
nets were always routed, come after that start. Commit efaa918 begins incremental
routing before the leaves are made.

Run r19
-------

Run r19 took r17's routed database through the ECO of commit efaa918, then
finish, views and the sign-off of that commit (8 threads), with no other sign-off
beside it. The ECO took 35 minutes::

   before: setup -0.315 ns, hold -0.045 ns, 24 slew and capacitance violations, 1 clock leaves with slow sinks
   2 clock leaf buffers added for slow sinks
   9 drivers upsized
   detailed route: 0 violations, 4 antenna rounds
   after: setup 0.093 ns, hold 0.037 ns, 5 slew and capacitance violations

Every net had wires after the ECO, and routing, LVS, parasitics and antenna
passed. The sign-off ended::

   PASS  drc          3 of 3 items passed, 3395 s
   PASS  faults       11 of 11 items passed, 203 s
   SIGNOFF OPEN firetail_rge (not signed off): 29 passed; open: electrical; not applicable: frozen, rebuilt, levels, record

.. image:: r19-final.png

=====================================  ==========
figure                                 r19
=====================================  ==========
sign-off setup WNS, ns                 +0.093
sign-off hold WNS, ns                  +0.037
core skew, final (slow / fast), ns     0.540 / 0.260
insertion, final (slow / fast), ns     2.671 / 1.174
power, mW                              99.8
IR drop VDD / VSS                      0.165% / 0.124%
DRC (sign-off deck)                    clean, 3,395 s
=====================================  ==========

Electrical stayed open on memory inputs only (both modes). Bank 3 B_DIN[8], from
the bank's write register, read 0.9205 ns against 0.5952 ns at the slow corner
and 0.5362 ns against 0.476 ns at the typical. Bank 0 B_BIST_DIN[30] and
A_DIN[30], each tied low by a tie cell away from the pin, read up to 0.5221 ns at
the typical and 0.4609 ns at the fast corner (0.38 ns). No output was over
300 fF. The clock report and the floorplan check passed on the final database (run
beside the sign-off), and runs/signoff.csv holds r19's figures.
