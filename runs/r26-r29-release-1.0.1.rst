Release 1.0.1: runs r26 to r29
==============================

Release 1.0 was signed off by run r25 on one machine. A clean `make signoff` of
commit 8f1eaa9, whose build equals r25's, on another machine of the same kind (15
cores, the Makefile's defaults, nothing else running) gave SIGNOFF FAIL: 27 checks
passed, and slack, electrical and record failed. That run is called the failing
build below; its figures are from its excerpts, and this record's own runs follow.

The failing build
-----------------

The same commit and thread count gave another layout on that host from placement
on, so the flow has to close whatever layout the host gives it.

==================  ==================  ==================
stage               r23 and r25         failing build
==================  ==================  ==================
placement           -0.078 (TNS -0.815) -0.144 (TNS -0.535)
clock tree          -0.126              -0.107
global route        -0.133              -0.074
detailed route      -0.004              +0.148
ECO, own figure     +0.064              -0.416
sign-off setup      +0.064              -0.337
sign-off hold       +0.036              +0.032
==================  ==================  ==================

Setup in ns at the slow corner, hold at the fast one.

The ECO stage (flow/eco.tcl of 8f1eaa9) measured setup +0.148 ns and one slew or
capacitance violation. It then ran `repair_design` with no estimated parasitics
(`EST-0027 ... Using wire load models`), which found 13 fanout and 1 capacitance
violations and inserted 14 buffers. Routed, they were `sg13g2_buf_1` cells driving
138 to 391 fF: `fanout41360/X` took 0.70 ns on the worst path and `fanout41370/X`
1.89 ns at a 2.45 ns slew. Setup repair did not run, since the stage decided it
from the setup that it measured before its own repairs. After routing, the stage
read setup -0.416 ns and one violation, and passed the database on.

The stage held nets that were over the fanout limit only by their antenna diodes,
but read them from the timer's report. On r25's routed database that report
listed 64 driver pins over the limit and the stage held 48 nets (its log); the
other nets were open to the fanout repair. Why the parser missed them was not
traced, since the new stage counts from the database.

The worst path also held `sg13g2_buf_1` cells from placement's repair driving 8
loads and up to 100 fF (`place36437`, `place31649`, `place31648`, 0.40 to 0.51 ns
each). On r25's own final database 963 `place` buffers of size 1 drove more than
60 fF. Repair picks buffers by the slew and load limits alone, which a buf_1
meets at 100 fF, and setup repair reaches only the paths that miss at its stage.
r23's closing margin (+0.064 ns) was smaller than the two hosts' spread after
detailed route (0.15 ns).

What changed
------------

Commits 4f5c5bc to a67b2e7 change the flow only (the RTL, outline, constraints and
views are as in release 1.0); the specification's "Timing closure" section lists
each stage's aim.

- Placement and global route give each repair buffer the smallest size that
  drives at most 40 fF of slow-corner load per unit of its size (port buffers and
  the clock and scan-enable trees excepted). Placement upsized 4,894 buffers in
  r26, global route 1,372, 138 and 9 more; placed cell area rose by 0.66%.
- Global-route setup repair aims 0.1 ns above the limit.
- Rebuffer chains at global route are removed at once on placement parasitics,
  outside incremental routing. With the 0.1 ns aim there were 109 or more chained
  buffers, and removing them one at a time under the incremental router grew the
  stage to 11 GB and then 36 GB, where it was killed (the first r26 attempt).
  Removed at once, 137 went in a few seconds.
- The ECO stage runs in rounds (flow/eco.sh), each an OpenROAD session on the
  routed database and extracted parasitics of the round before:

  - Nets that the repair changes get global-route parasitics (the guides are in
    the database), and every other net keeps its extracted parasitics. Reading
    the extracted parasitics over the estimate put the estimator in an
    inconsistent state (EST-0104 at the first hold repair), so the estimator is
    told its source again and a hold repair that can find nothing sets the
    resizer up before any cell is resized by hand.
  - Fanout is counted from the database without antenna diodes, as sign-off
    counts it, and every net over the limit only by its diodes is held. The ECO
    adds no `sg13g2_buf_1`, and buffers that its `repair_design` adds take a size
    for their load.
  - Setup is measured again after the repair of limits and after hold repair,
    and repaired (aim +0.05 ns) whenever it is below the aim. A round runs
    whenever setup is below 0.05 ns or hold below 0.03 ns, or a limit is broken.
  - Each round routes, extracts and measures its result. The stage hands the
    first passing database on as 7_eco.odb, and after three failing rounds stops
    with an error and writes none.
  - The guides do not follow a cell resized by hand: after a forced first round
    the next round's guides missed three pins, and `repair_design` stopped with
    RSZ-0074 on one of their nets. Such nets are held from the resizer, and
    their drivers are upsized by hand.

- `make signoff` takes SIGNOFF_RELEASE=0 (sign-off without the release bars, for
  a second layout) and SIGNOFF_LOCK (one sign-off at a time across clones).

The ECO stage's stop
--------------------

ECO_TRIAL=forced_repair repeats the failing build's repair in the first round:
no estimated parasitics, `sg13g2_buf_1` allowed, no net held, `repair_design`
forced and no setup repair. On a copy of r25's routed database and its extracted
parasitics, with ECO_ROUNDS=1 and the ECO scripts as they stood before 5646aae
(the later commits change nothing that a forced round runs)::

   round 1, before: setup -0.004 ns, hold 0.024 ns, 0 slew and capacitance violations, ...
   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   [INFO RSZ-0035] Found 64 fanout violations.
   [INFO RSZ-0036] Found 1 capacitance violations.
   [INFO RSZ-0038] Inserted 110 buffers in 65 nets.
   188 nets to route again
   round 1, after: setup -0.583 ns, hold 0.034 ns, 11 slew and capacitance violations, 0 nets over the fanout limit: fail
   ECO: stopped, the last round's own measurement fails: round 1 setup -0.5829 hold 0.0339 electrical 11 fanout 0

The stage exited 1 and wrote no 7_eco.odb, so make stops before the finish.

The forced round's database was then given to the stage as its routed input, for
one ordinary round with the scripts of a67b2e7 (the second round of a run with
ECO_ROUNDS=2, by itself). Its guides missed three pins of the gate that the forced
round had resized, so their three nets were held from the resizer. The round
found 1 slew and 1 capacitance violation, inserted 1 buffer and resized 1 cell,
upsized 1 driver and 12 clock-gate enable drivers, and then measured setup
-0.374 ns, which setup repair took to +0.078 ns. 23 nets were routed again with
one antenna round::

   round 1, before: setup -0.583 ns, hold 0.034 ns, 11 slew and capacitance violations, ...
   round 1: 3 nets whose guides miss a pin
   after the repair of limits: setup -0.374 ns
   after the repair of limits, after setup repair: setup 0.078 ns
   round 1, after: setup 0.059 ns, hold 0.036 ns, 0 slew and capacitance violations, 0 nets over the fanout limit: pass

A first attempt at that round, before such nets were held, stopped with RSZ-0074
("found route to 4 pins, expected 6"), which led to the hold.

A first draft of the new stage (before the hold aim and the later fixes) on r25's
routed database without the trial reproduced r25's ECO: setup -0.004 to +0.064 ns
and hold +0.024 to +0.036 ns in one round, as the ECO of 8f1eaa9 had. The final
scripts were not run on that database.

Runs
----

- r26: the flow of a67b2e7 in the working checkout at 8 threads, whose build
  folder had been seeded with r25's synthesis and floorplan (the same content
  by checksum). `make record` then ran sign-off on it: SIGNOFF PASS, 30 checks
  passed, and its figures became runs/signoff.csv (commit 9e8eb34). Sign-off
  took 60 min, 53 of them in DRC.
- r27: a trial at 4 threads in a copy of the working tree, with the global route
  stage's chain removal still one buffer at a time under incremental routing
  (74 chained buffers, no growth of memory) and the ECO scripts of that hour. Its
  placement, global route and detailed route equal r29's figures.
- r28: the release run, `make signoff` on a fresh clone of 9e8eb34 with the
  Makefile's defaults (8 threads) and the release bars.
- r29: the second layout, `SIGNOFF_RELEASE=0 SIGNOFF_LOCK=... THREADS=4 make
  signoff` on a fresh clone of a67b2e7. From a67b2e7 to 9e8eb34 only
  runs/signoff.csv, the specification and the verification manual changed, and
  r29's sign-off does not read the record, so its build and sign-off have the
  same inputs as r28's. It was started at a67b2e7 so that it could end in this
  session.

Stage figures
-------------

Setup in ns at the slow corner and hold at the fast one, each with the parasitics
of its stage; "ECO" is the stage's own measurement with extracted parasitics
after its last round. Sign-off figures are with 5% OCV.

==================  ============  ==============  ============  ============  ============
stage               r23 and r25   failing build   r26           r28           r29
==================  ============  ==============  ============  ============  ============
placement           -0.078        -0.144          +0.004        -0.144        -0.144
clock tree          -0.126        -0.107          -0.179        -0.090        -0.090
global route        -0.133        -0.074          -0.057        -0.050        -0.050
detailed route      -0.004        +0.148          +0.156        +0.253        +0.253
  hold              +0.024        -0.015          +0.009        +0.008        +0.008
ECO                 +0.064        -0.416          +0.155        +0.253        +0.253
  hold              +0.036        +0.032          +0.033        +0.032        +0.032
sign-off setup      +0.064        -0.337          +0.155        +0.248        +0.248
sign-off hold       +0.036        +0.032          +0.033        +0.032        +0.032
power (mW)          104.5         106.2           106.65        104.85        104.85
cell area (mm2)     2.066         2.070           2.085         2.082         2.082
verdict             PASS          FAIL            PASS          PASS          see below
==================  ============  ==============  ============  ============  ============

The failing build's detailed-route hold is the ECO's first measurement of it.
r26's sign-off is `make record`'s run; r28's is with the release bars, and its
record check held 18 of 18 figures within 2% of r26's.

In each of r26, r28 and r29 the ECO stage passed in its first round: detailed
route had left setup well above its aim and no limit broken, and the round
repaired hold from +0.008 or +0.009 to +0.032 or +0.033 ns (10 to 14 nets routed
again, one or two antenna rounds). Global route ended 0.05 to 0.06 ns short of 0:
setup repair reached +0.028 to +0.034 ns (short of its 0.1 ns aim, "unable to
repair all"), and the removal of 74 (r28, r29) or 137 (r26) chained rebuffers and
the repair after it took the rest. Detailed route then read 0.21 to 0.30 ns better
than global route, against 0.13 in r23 and 0.22 on the failing host.

r28 and r29 ran at 8 and 4 threads, and their placed, routed, ECO and final
databases are equal by checksum (4_place bb4af6c, 7_route 6f59573, 7_eco 64fbd63,
8_final 63afc70): the thread count does not change this flow's layout, so r29 is
not a second layout but a repeat of r28 at another thread count. The second
layout is r26's, which differs from placement on (next section), with the full
sign-off of `make record` and the project's own checks run on its final database
afterwards (views, scan shift, four-state check, floorplan check, clock report, the views' read-back and the reports all passed, at a67b2e7's scripts).

r28, the release run
--------------------

`make signoff` on a fresh clone of 9e8eb34, Makefile defaults, with r29's build
beside it for the first 80 minutes::

   sign-off of 9e8eb34 in 117 min
   checkout       PASS      0 s  commit 9e8eb34
   build          PASS   4796 s  synthesis to GDS and views
   signoff        PASS   1153 s  SIGNOFF PASS firetail_rge: 31 passed; not applicable: frozen, rebuilt, levels
   scan_shift     PASS     72 s  every chain shifts intact
   xcheck         PASS    113 s  no unknown output after reset, RTL and netlist
   floorplan      PASS      7 s  check_floorplan: all passed
   clock_report   PASS     69 s  skew and insertion delay within limits
   views_check    PASS    155 s  Read-back: PASS., layout stream matches the database
   reports        PASS    712 s  timing, clock, electrical and power by mode and corner
   overall PASS

Stage times: placement 263 s, clock tree 102 s, global route 569 s, detailed
route 2,458 s, ECO 893 s, finish 226 s. Sign-off figures: setup +0.248 ns
(`slot_strobe` to the capture pair's clock gate), hold +0.032 ns
(`u_detector.floor_word[5]_reg` to a bank's noise sum), power 104.85 mW (clock
51.8, registers 34.7, logic 14.4, memories 4.0), static drop 0.105% on VDD and
0.107% on VSS, worst memory input slew 0.4065 ns against 0.5952 ns at the slow
corner, worst fanout 7 of 8, clock slew 48.9 ps. The project's clock report: skew
0.337 ns and insertion delay 2.394 ns at the slow corner, 0.198 and 1.081 ns at
the fast one. The layout is runs/r28-final.png and r26's runs/r26-final.png.

r29, the same commit at 4 threads
---------------------------------

`SIGNOFF_RELEASE=0 SIGNOFF_LOCK=... THREADS=4 make signoff` on a fresh clone of
a67b2e7, its build beside r28's::

   checkout       PASS      0 s  commit a67b2e7
   build          PASS   7783 s  synthesis to GDS and views
   signoff        FAIL   3409 s  SIGNOFF FAIL firetail_rge (not signed off): 30 passed; failed: record; ...
           fail setup_slack_ns: 0.24825, recorded as 0.063724 (within 0.14)
   scan_shift     PASS     72 s  every chain shifts intact
   xcheck         PASS    107 s  no unknown output after reset, RTL and netlist
   floorplan      PASS      6 s  check_floorplan: all passed
   clock_report   PASS     73 s  skew and insertion delay within limits
   views_check    PASS    129 s  Read-back: PASS., layout stream matches the database

Its databases equal r28's by checksum, and so do its sign-off figures. The record
check failed because sign-off compares the record in every full run, not only
with the release bars, and a67b2e7's runs/signoff.csv still held r25's figures:
r29 was started before the record commit so that it could end in this session.
r28 passed the same figures against r26's record. Sign-off alone was then run
again on r29's build, with its clone checked out at 9e8eb34 (only the record and
documents differ) and without the release bars::

   PASS  drc          3 of 3 items passed, 3269 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS firetail_rge: 31 passed; not applicable: frozen, rebuilt, levels

r29's wrapper also ran the reports (PASS, 774 s) and ended "overall FAIL, 1
failed", the record.
