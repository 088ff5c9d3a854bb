Release 1.0.2: runs r30 to r34
==============================

Release 1.0.2 mends two RTL defects of 1.0.1 (commit 1a1d169):

- A strobe in the cycle after a strobe that cut a slot short lost its slot, and
  its buffer stayed in use until a core reset. The capture registered a second
  abandon for the correlation that the first abandon was already stopping; in the
  next cycle the sequencer let that abandon win over the new slot's start, while
  the capture cleared the slot's pending flag on the same start. The sequencer
  now holds `correlation_start` low in a cycle that applies an abandon, and the
  capture raises no abandon for a correlation that its abandon already stops.
- STATUS bit 5 followed entry 0 of the record FIFO alone, so STATUS read 0 while
  records were still stepping down the FIFO. It now follows every entry.

The layout was run again from the changed RTL; no ECO patch was applied to the
1.0.1 database. Three flow changes came out of the runs below: every input gets
its port buffer at the pin (3fd848d, after r30's views failed on `slot_strobe`),
a memory input's macros are ordered by name (5b13d62, the cause of the placement
divergence seen since r26), and the ECO stage mends a net extracted in parts
(1c7b43e, after r33's parasitics check failed). r34, `make signoff` of 9a5ec33,
gave overall PASS: SIGNOFF PASS with the release bars and every own check
passing.

Tests that failed before the mend
---------------------------------

The bench's run test=short now goes on with strobes in consecutive cycles after
a cut (a strobe without and with a sample, three in a row, a cut at 100 samples,
and the same in buffer 1 while a slot that the MAC refuses holds buffer 0), each
followed at once by a full slot, and test=datapath with three noise slots of 32
records whose STATUS is read back to back with `reg_clk` at 7.0 ns. On the RTL of
1.0.1 with the new bench, at LANE_HYPS 6::

   ERROR ... a strobe without a sample after a cut, then a full slot at once: 32 records missing after 32000 cycles; ...
   ERROR ... STATUS a strobe without a sample after a cut, then a full slot at once reads 00000001, expected 00000000
   ERROR at 45700.6 ns: 1 STATUS reads of 0 ended before the last record was taken at 43564.5 ns, the first at 43528.3 ns

(the STATUS failure in each of the three slots). With the mend every run passed
at LANE_HYPS 6, 8 and 12 (Verilator builds of the bench on copies of the RTL with
the parameter's default changed; only 6 is signed off). The faults
abandon_twice and record_wait_head put each cause back, and sign-off's faults
check caught all thirteen faults on 1a1d169
(`signoff run --only lock,design,bench,coverage,mutants,faults`, all six groups
passed; the same four mutant survivors as before).

r30: `make signoff` of 1a1d169
------------------------------

A fresh clone of 1a1d169 with build/ a link to an empty folder, the Makefile's
defaults (8 threads). Started 00:17, build done 02:52 UTC. For the first 40
minutes sign-off's functional groups ran beside it, and from 02:35 a second
sign-off of the same build (below)::

   checkout       PASS      0 s  commit 1a1d169
   build          PASS   9234 s  synthesis to GDS and views
   signoff        FAIL   1303 s  (killed by the kernel's out-of-memory killer; gatesim had passed, 24 of 24)
   scan_shift     PASS    226 s  every chain shifts intact
   xcheck         PASS    323 s  no unknown output after reset, RTL and netlist
   floorplan      PASS     24 s  check_floorplan: all passed
   clock_report   PASS    255 s  skew and insertion delay within limits
   views_check    FAIL    449 s  see build/firetail_rge/signoff_logs/views_check.log
   reports        PASS   2197 s  timing, clock, electrical and power by mode and corner
   overall FAIL, 2 failed

The sign-off step was killed (`Out of memory: Killed process ... (python3)
anon-rss 7.7 GB`) because a second full sign-off of the same build, run r31, had
been started beside it; the wrapper's lock (SIGNOFF_LOCK) was not used for that
second run. Sign-off was then run again alone on r30's build in its clone, with
the release bars (below, "Sign-off of r30's build").

Stage figures (flow reports and logs), setup at the slow corner in ns:

==================  ===================================================
stage               r30
==================  ===================================================
placement           -1.027 on the scan-enable bound to clock-gate SCE
                    pins (path delay group); core_clk -0.12; 4,954 weak
                    buffers upsized, no chained rebuffer
clock tree          -0.107 (TNS -0.3); 3,031 buffers, 429 gate clones,
                    385 hold buffers
global route        +0.025, hold +0.038 (fast); 1,346, 128 and 13 weak
                    buffers upsized, 171 chained rebuffers removed
detailed route      +0.269, hold -0.017; 0 violations, 2 antenna rounds,
                    87 min
ECO                 one round: 8 hold buffers, 16 nets routed again,
                    setup +0.269, hold +0.031, no slew, load or fanout
                    violation: pass
==================  ===================================================

Global route ended above 0 for the first time since its 0.1 ns aim was set
(-0.050 in r28, -0.057 in r26). The scan-enable miss at placement is a placed
tree of `sg13g2_buf_1` fanout buffers driving up to 226 fF after legalisation
moved cells by up to 191 um; the clock tree stage's repair removed it, and it
does not recur at later stages.

The views' read-back failed on one port: at the slow corner without derate, the
timing model reads `slot_strobe` setup 0.4550 ns against 0.4956 flat and hold
1.1202 against 1.0800, 40.6 and 40.2 ps apart against the check's 40 ps for long
port nets. The port's net is 182 fF (r23: 187 fF, 24 ps apart). Liberty gives
the pin one lumped capacitance, where flat timing sees the net's resistance
shield part of it, and how much depends on where along the net the loads sit.
The tolerance was not changed. Every other port and both constraint sets agreed.

Own figures on r30's final database: clock report skew 0.297 ns slow and 0.173
ns fast, insertion delay 2.337 and 1.049 ns, clock pin slew at most 66 ps (slow);
`make reports` power 84.6 mW slow and 127.1 mW fast with the workload's
gate-level activity, setup +0.269 ns (slow), 39 pins over the fanout limit only
by their antenna diodes and none without them.

r31: a second sign-off of r30's build
-------------------------------------

`signoff run --record` in a clone of bce9591 (the sign-off inputs of 1a1d169
with documents changed) on r30's build, started at 02:35 to write a new record.
It passed every group that it finished (lock, design, size, structure, placement,
grid, antenna, bench, equiv, crossings, coverage, macros, rtl, clocks,
constrained, sdc, lvs, ir, gatesim, mutants) and was stopped at 04:23 in the
faults check, so that sign-off of r30's build could run alone in time. It wrote
no record, and runs/signoff.csv stays the one of r26.

Sign-off of r30's build
-----------------------

`signoff run signoff/firetail_rge.toml --release -j 8` in r30's clone (1a1d169)
on its build, alone on the machine, started at 04:23 UTC. Every group that it
finished passed: lock, design, size, structure, placement, grid, antenna, bench
("runs took 50 s in all"), equiv, crossings, coverage, macros, rtl, clocks,
constrained, sdc, drc, lvs, ir, gatesim, mutants, slack, power and electrical.
At 05:20 it was still in the faults and record checks when the machine was shut
down, and its build folder went with the machine. It gave no verdict, so r30 has
no sign-off result, and its figures below are the flow's and the project's own.

`make reset-phase` on r30's final database: 38 of 38 phases passed (854 s).

r32: a fresh clone of bce9591
-----------------------------

`make signoff` on a fresh clone of bce9591 (the sign-off inputs of 1a1d169),
started at 03:13 UTC beside r30's sign-off, under the wrapper's lock. Its
placement database had the same checksum as r30's. It was in detailed routing
when the machine was shut down, and nothing of it is left.

Placement trial: port buffers
-----------------------------

r30's views failed on a long port net, so the next layout first had to give
every input a short one. On the replacement machine `make place` at bce9591
(8 threads) gave a placement other than r30's (setup -0.075 ns, path delay
group, against r30's -1.027 ns), and its probe of every input found the same
five ports as in r30 driving a single buffer far inside: `slot_strobe` drove
`wire30993` (`sg13g2_buf_8`) 846 um from its pin, and `smp_q[8]` to `smp_q[11]`
buffers 457 to 665 um away. The 4_place log showed why: buffer_ports inserted
63 input buffers for 68 used inputs, passing over the five inputs that already
drove a buffer, which the repair inside timing-driven global placement had set
on their long nets and which the placer had left where their loads are.

Commit 3fd848d removes such a buffer (an input whose only load is a buffer more
than 20 um from its pin) before buffer_ports, and fails the stage if one is left
after it. Its placement, run from the same pdn database in a folder of its own,
removed five buffers 350 to 1,033 um from their pins (a placement other than
the first again, from global placement on, with the same inputs on the same
machine), and then every used input drove one buffer beside its pin
(`slot_strobe`: `sg13g2_buf_2` 10 um from the pin). Worst setup at placement was
-0.851 ns on the scan-enable bound to clock-gate SCE pins and -0.118 ns in the
core clock group, as in r30 before its clock tree stage; `slot_strobe`'s worst
setup path read +0.25 ns with placement parasitics.

Placement trial: the cause of the divergence
--------------------------------------------

The port-buffer trial had run with the build folder at an absolute path, and its
global placement differed from the working checkout's from the second iteration
of initial placement on (HPWL 4,508,606,110 against 4,505,183,557), as r26's and
r28's had. A second run in another folder of the same path length repeated the
trial's database exactly (md5 487f78f), so the placer was repeatable and one of
its inputs was not. The one order in flow/place.tcl that came from object
handles, which are memory addresses, was the choice of the first macro of a
memory input's loads (`lsort -unique` over the handles); where a net loads two
facing macros, that macro's rows decide where the driver is held during global
placement. With the macros ordered by name, placements at 4 threads in folders
/var/cache/firetail/pa and /var/cache/firetail/pathb_longer_name gave one
database, byte for byte r33's (md5 252e26d, 8 threads, relative build/ folder);
.ci/run on a fresh clone of 5b13d62 with THREADS=4 and an empty HOME (passed,
832 s) gave it too. Commit
5b13d62 makes that change, which leaves r33's layout as it is.

r33: `make signoff` of 3fd848d, stopped after the build
------------------------------------------------------

A fresh clone of 3fd848d with build/ a link to an empty folder, the Makefile's
defaults (8 threads), under the wrapper's lock, started 05:49 UTC::

   checkout       PASS      0 s  commit 3fd848d
   build          PASS   5239 s  synthesis to GDS and views

Its global placement equals the one of `make place` in the working checkout
(both found `slot_strobe` driving wire30993), and its placement database (md5
252e26d) equals those of the trials in "Placement trial: the cause of the
divergence". The
wrapper was stopped while its sign-off step waited for the lock, because the
record held r26's figures and this layout's setup lay outside its band (below);
its sign-off ran instead as a record run, as follows.

Stage figures (flow reports and logs), setup at the slow corner in ns:

==================  ===================================================
stage               r33
==================  ===================================================
placement           -0.075 on the scan-enable bound to clock-gate SCE
                    pins (TNS -0.090); five buffers away from input pins
                    removed (459 to 854 um), every input buffered at its
                    pin; 4,963 weak buffers upsized, no chained rebuffer
clock tree          -0.230 (TNS -0.5), hold +0.049 (fast); 3,046 buffers,
                    435 gate clones
global route        +0.024, hold +0.020 (fast); 1,377, 152 and 11 weak
                    buffers upsized, 86 chained rebuffers removed, 3 hold
                    buffers
detailed route      +0.335, hold -0.008; 0 violations, 3 antenna rounds,
                    53 min
ECO                 one round: 9 hold buffers, 18 nets routed again,
                    setup +0.335, hold +0.037, no slew, load or fanout
                    violation: pass
final               setup +0.335, hold +0.037 (flow report); placed
                    utilization 55.40%
==================  ===================================================

The clock tree stage's log was overwritten by a `make views-check` started in a
second clone on the same build folder, whose newer script dates had make run the
clock tree stage again; it was stopped before it wrote a database (the databases
kept their times), and the figures above come from the stage's reports. A clone
on a build folder made by another clone therefore runs sign-off commands only,
never make targets that depend on flow scripts.

Every input now loads the chip with at most 21 fF (scan_en 21.0 fF, the clocks
19.3 and 18.9 fF, the rest at most 10 fF at the slow corner, from the timing
models' pins), against 182 fF on `slot_strobe` in r30.

Sign-off of r33's build
~~~~~~~~~~~~~~~~~~~~~~~

`make record` in a clone at 3fd848d on r33's build, 07:16 to 07:57 UTC. Every
group that finished passed but one: lock, design, size, placement, structure,
antenna, bench, grid, equiv, crossings, coverage, electrical, slack, corners,
macros, gatesim, clocks, constrained, exceptions, sdc, power, mutants (the same
four survivors), routing, rtl, ir and lvs passed, and parasitics failed::

   FAIL  parasitics   0 of 3 items passed, 250 s
         fail slow_1p08V_125C: 1 of 115097 loaded nets have no or partial parasitics (unrouted or open?): net15225

net15225 is the tie cell in front of bank 3 that holds five memory pins low. Its
wires reach all five, and LVS passed, but the router reached B_BIST_DIN[23] by a
wire that began on the span of another, and extraction, the flow's as well as
sign-off's, gave that pin a part of its own with no resistance to the driver
(`report_parasitic_annotation`: one partially unannotated driver). The run was
stopped at 07:57 in DRC, before faults, levels, goals and record, since the
layout had to change for the parasitics check in any case.

The record was then renewed on r33's build: `signoff run --only bench,size,
placement,routing,slack,power,exceptions,constrained,clocks,goals --record` in
the same clone, ten groups passed, all 16 figures written (commit 9a5ec33):
setup +0.335 ns (r26's record: +0.155 ns, 0.18 ns away against the 0.14 ns
band), hold +0.037 ns, 104.85 mW, 83,970 synthesized cells, cell area 2.0795 mm2,
wire length 5.780 m. Bench runs took 23.3 s in that run (rtl_simulation_s).

ECO trials on r33's routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Copies of r33's 7_route database and parasitics, each in a folder of its own,
with flow/eco.sh at 8 threads:

- With the ECO round routing a net in parts again: round 1 found net15225,
  routed 19 nets again (18 for its 9 hold buffers and that net), and measured
  setup +0.335 and hold +0.037 ns with net15225 still in parts, so it failed;
  round 2 routed the net alone again, with the same result. The router gave the
  net the same wires.
- With the pin outside the driver's part given a tie cell of its own
  (eco_tie_1_0, set at the shared tie and legalized), round 1 routed 20 nets
  again and passed: setup +0.335 ns, hold +0.037 ns, no slew, load or fanout
  violation, no net in parts. This is commit 1c7b43e.

r34: `make signoff` of 9a5ec33, the release run
----------------------------------------------

A fresh clone of 9a5ec33 (1c7b43e and the record) with build/ a link to an empty
folder, the Makefile's defaults (8 threads), under the wrapper's lock, started
08:04 UTC, nothing else running beside it but the commands named below. (A
build-only start at 1c7b43e at 07:54 was stopped in synthesis, when the record
was renewed first.) The wrapper's summary::

   checkout       PASS      0 s  commit 9a5ec33
   build          PASS   4479 s  synthesis to GDS and views
   signoff        PASS   1203 s  SIGNOFF PASS firetail_rge: 31 passed; not applicable: frozen, rebuilt, levels
   scan_shift     PASS     91 s  every chain shifts intact
   xcheck         PASS    129 s  no unknown output after reset, RTL and netlist
   floorplan      PASS      9 s  check_floorplan: all passed
   clock_report   PASS    100 s  skew and insertion delay within limits
   views_check    PASS      0 s  Read-back: PASS., layout stream matches the database
   reports        PASS      0 s  timing, clock, electrical and power by mode and corner
   overall PASS

While the wrapper's sign-off step ran, `make -j 2 THREADS=4 views-check`, `make
reports` and `make reset-phase` were run by hand in the same clone on the same
build (the same make targets that the wrapper's steps call), and
scripts/clock_report.tcl once on the final database. So the wrapper's views_check
and reports steps found their targets up to date (0 s) and judged the files that
those runs had written: read-back PASS, layout stream PASS, reports made at both
corners in both modes.

Its databases through detailed route are r33's byte for byte (4_place 252e26d,
5_cts b3f2996, 6_groute 2f03ec4, 7_route 1c9719d), so r33's stage figures stand
for it up to there; detailed route took 43 min. The ECO stage's round 1 found
net15225 in parts, gave its pin a tie cell (eco_tie_1_0), added 9 hold buffers,
routed 20 nets again and passed: setup +0.335 ns, hold +0.037 ns, no violation,
no net in parts. Its 7_eco database equals the second ECO trial's (md5 4c465c3).
Placed utilization 55.40%.

Sign-off (report.json): setup +0.335 ns at the slow corner, hold +0.037 ns at the
fast corner (+0.198 ns slow), shift mode +25.51 ns setup; no slew, load or fanout
violation at any corner (worst memory input slew 0.411 ns against 0.595 ns,
worst load 17.7 fF on a memory output against 64 fF, worst fanout 6 of 8); static
drop 0.117% (1.40 mV) on VDD and 0.120% (1.44 mV) on VSS; 104.85 mW at the
typical corner (clock network 52.2 mW, registers 34.6 mW, logic 14.1 mW, memories
4.0 mW, leakage 0.03 mW); DRC clean with 590 rules (memories as black boxes, the
kit's extra rules and density not run), LVS clean (283,251 instances, 115,271
nets), no antenna violation; faults 13 of 13 caught, mutants 27 of 30 and 19 of
20 caught with the same four survivors, coverage 100% of lines and 99.4% of
branches, gatesim 24 of 24; record 16 figures within 2%; bench runs 20.9 s
(rtl_simulation_s).

Own figures on r34's final database: clock report skew 0.340 ns slow and 0.158 ns
fast, insertion delay 2.350 and 1.026 ns, clock pin slew at most 74 ps (slow),
`reg_clk` mean arrival 0.731 and 0.318 ns; `make reports` 85.6 mW slow and 128.8
mW fast with the workload's gate-level activity, setup +0.335 ns (slow), 44 pins
over the fanout limit only by their antenna diodes, none without them; views
read-back PASS, the timing models within 1.3 ps of flat timing without derate at
every port (5% derate: up to 0.19 ns slow and 0.09 ns fast, reset ports aside),
every input pin 21.0 fF or less; `make reset-phase` 38 of 38 phases passed
(316 s of simulation); the pin table written from r34's LEF equals
doc/integration_pins.rst.

Layout pictures of the final databases, from the finish stage's report:
runs/r30-final.png (r30) and runs/r34-final.png (r34, as r33 but for the tie cell
of the ECO). runs/views-readback.rst is r34's read-back.

.ci/run on a fresh clone of 85c95a5 (documents after 9a5ec33), with an empty HOME
and the default 8 threads, passed in 658 s; its placement database is r34's
(md5 252e26d).
