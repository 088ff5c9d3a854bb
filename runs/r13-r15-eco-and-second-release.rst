ECO reruns and the second release run
=====================================

Three runs followed r12. Run r13 repeated the ECO, finish, views and sign-off on
r12's routed database with the ECO of commit fbd8f6f, which upsizes the drivers of
nets still over a slew or load limit. Run r14 was `make signoff` from a clean
checkout of commit eec4205, whose synthesis keeps flops with a reset from merging
(6 threads, ROUTE_SLACK_LIMIT=-1.5). Run r15 took r14's routed database through
the ECO of commit fbd8f6f and ran the sign-off again at commit 0bd0d53, alone on
the machine.

Runs r12, r13 and r14 ran their sign-offs at the same time, and the kernel's
out-of-memory killer stopped all three during DRC. Their figures below are from
the checks that had finished.

.. image:: r14-final.png

=====================================  ==========  ==========  ==========
figure                                 r13         r14         r15
=====================================  ==========  ==========  ==========
placed setup WNS, ns                   (r12)       -0.343      (r14)
setup WNS after the tree, ns           (r12)       -0.346      (r14)
core skew after the tree (slow), ns    (r12)       0.350       (r14)
global route setup, ns                 (r12)       -0.280      (r14)
detailed route setup, ns               -0.198      -3.362      -3.362
setup after ECO (flow), ns             -0.164      -0.031      +0.041
hold after ECO (flow), ns              +0.027      +0.033      +0.033
slew and load pins over (flow)         1           9           6
sign-off setup WNS, ns                 -0.164      -0.031      see below
=====================================  ==========  ==========  ==========

The ECO of r13 cleared the six outputs over 300 fF of r12 but not the memory
input (bank 2 B_DIN[7], 0.623 ns), which lies at the end of a long route from the
bank's write register. Its clock report passed at 0.597 ns skew and 2.630 ns
insertion delay.

In r14 the placement read -0.343 ns, against -0.061 ns for the netlist of r12,
from one detector path (`u_detector.above_level[2]`). Global route read
-0.280 ns, and detailed route -3.362 ns on a net that the ECO's repair_design then
buffered; the ECO without upsizing ended at -0.031 ns. Sign-off before the kill
passed placement, structure, grid, antenna, equiv, crossings, macros, parasitics,
corners, gatesim (24 of 24) and the bench, coverage and mutants. Its setup miss
was 2 endpoints in bank 0's merge path (-0.031 ns), and its electrical misses one
memory input (bank 3 B_DIN[9], 0.79 ns) and six outputs over 300 fF. Its clock
report failed at 0.685 ns skew and 2.707 ns insertion delay, and scan_shift and
check_floorplan passed.

The latest sink in r14's clock report is bank 2's `noise_word[16]`, on the leaf
that reaches round the bank 2 and 3 channel's mouth. Its arrival is 2.707 ns
against a mean of 2.186 ns. The ECO's extra leaf buffer for that leaf's slowest
sinks adds to it. The fix belongs in the clock tree stage, which should build a
separate leaf for sinks inside a channel.

Run r15
-------

The ECO of r15 on r14's routed database::

   before: setup -3.362 ns, hold -0.023 ns, 16 slew and capacitance violations, 2 clock leaves with slow sinks
   2 clock leaf buffers added for slow sinks
   21 nets over the fanout limit only are held
   3 drivers upsized
   after: setup 0.041 ns, hold 0.033 ns, 6 slew and capacitance violations

The sign-off ran alone (54 minutes, 3,077 s of it DRC) and ended::

   PASS  slack        42 of 42 items passed, 167 s
   PASS  drc          3 of 3 items passed, 3077 s
   PASS  faults       11 of 11 items passed, 174 s
   SIGNOFF OPEN firetail_rge (not signed off): 29 passed; open: electrical; not applicable: frozen, rebuilt, levels, record

=================  ==================================================================
check              result
=================  ==================================================================
slack              setup +0.041 ns, hold +0.033 ns, every mode and corner
drc, lvs           passed (memories as black boxes, density not checked)
antenna, routing   passed
rtl, equiv         passed, with flops with a reset kept apart in synthesis
gatesim            24 of 24 runs passed
power, ir          98.3 mW; 2.15 mV (0.18%) worst on VDD, 1.38 mV (0.12%) on VSS
clocks             passed
faults             11 of 11 planted faults caught
electrical         one memory input over its slew limit (bank 3 B_DIN[9], 0.80 ns
                   against 0.595 ns) and three outputs over 300 fF (worst
                   u_power.g_bank[3].u_bank.det_rd_data[1], 325 fF), open
record             16 figures written to runs/signoff.csv
=================  ==================================================================

The project's scripts then gave: scan shift passed (7 core chains of 2,294 or
2,295 flops and one register chain of 69), floorplan check passed, four-state
check failed on the synthesized netlist as in r12, and the clock report failed at
0.691 ns skew and 2.714 ns insertion delay at the slow corner (0.404 ns and
1.277 ns fast). The latest sink is again bank 2's `noise_word[16]` at 2.714 ns,
against a mean of 2.186 ns and an earliest of 2.023 ns.

The memory input's slew comes from the wire. Its driver was upsized and the slew
did not move, so a buffer beside the memory pin is the next step. The skew needs
the clock tree stage to give the sinks inside the bank 2 and 3 channel a leaf of
their own, which means a new clock tree and route.
