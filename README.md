# Firetail-RGE

Firetail-RGE is the ranging and power-control estimator of a point-to-multipoint
microwave hub baseband. For every terminal that answers in a contention slot it
reports timing advance, power step and frequency offset. Eight code lanes
correlate each captured slot over 128 half-chip hypotheses, a power unit keeps
the powers in four two-port banks, a detector picks up to four peaks per code, and
an estimator refines each peak with a CORDIC phase step and a Goldschmidt
interpolation. The block is `firetail_rge`, hardened flat on IHP SG13G2 at
143 MHz with six SRAM macros in an L-shaped outline.

![release layout](runs/r34-final.png)

## Targets and measured results

Figures are from run r34, the release run of 1.0.2: `make signoff` on a fresh
clone of 9a5ec33 with build/ a link to an empty folder and the Makefile's
defaults, which gave overall PASS (SIGNOFF PASS with the release bars, 31 checks,
and every own check). Sign-off's figures are with extracted parasitics, 5% OCV and
the clock tree propagated. Rows that r34 did not measure name their own run.

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock setup, slow corner | WNS >= 0 at 7.0 ns, 0.21 ns uncertainty | +0.335 ns (met); +0.335 ns after detailed route and after the ECO, +0.024 ns at global route | r34, 9a5ec33 |
| hold, fast and slow corners | >= 0, 50 ps uncertainty | +0.037 ns fast, +0.198 ns slow (met) | r34, 9a5ec33 |
| register clock | 20.0 ns, 0.6 ns uncertainty | met | r34, 9a5ec33 |
| scan shift mode | 40 ns, both corners | met (+25.51 ns setup at the slow corner) | r34, 9a5ec33 |
| port budgets | samples 2.45 ns, strobe 3.15 ns, MAC 3.5 ns, register port 9 ns | met in both modes | r34, 9a5ec33 |
| core-domain skew | 0.6 ns | 0.340 ns slow, 0.158 ns fast on the final database (met) | r34, 9a5ec33 |
| insertion delay | 2.7 ns | 2.350 ns slow, 1.026 ns fast on the final database (met) | r34, 9a5ec33 |
| clock slew | 150 ps at registers | met (74 ps at the slow corner, project's clock report; 48.9 ps at typical, sign-off) | r34, 9a5ec33 |
| slew, capacitance, fanout | Liberty limits | met at all three corners; worst memory input slew 0.411 ns slow against 0.595 ns, worst load 17.7 fF against 64 fF, worst fanout 6 of 8; 44 pins over the fanout limit only by their antenna diodes (make reports), none without them | r34, 9a5ec33 |
| static IR drop | 3% per rail | 0.117% (1.40 mV) on VDD, 0.120% (1.44 mV) on VSS, ideal supplies on the TopMetal1 pins | r34, 9a5ec33 |
| power | reported | 104.85 mW at the typical corner with the workload's activity; 85.6 mW slow and 128.8 mW fast (make reports) | r34, 9a5ec33 |
| DRC | clean, no waiver | clean with 590 rules (memories as black boxes; the kit's extra rules and density not run) | r34, 9a5ec33 |
| LVS, routing, parasitics | clean, every net routed | clean; every loaded net fully extracted | r34, 9a5ec33 |
| antenna | clean | clean | r34, 9a5ec33 |
| routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as required | r34, 9a5ec33 |
| outline | L, 53% starting utilization, frozen; die area 5,963,000 to 5,963,200 um2 | 5,963,105 um2; 53.16% at floorplan (r25), 55.40% placed | r34, 9a5ec33 |
| equivalence | final netlist equal to synthesis and to the RTL | equiv and rtl passed | r34, 9a5ec33 |
| slot_cycles x LANE_HYPS | 48,000 | 5,584 x 6 = 33,504 | r34, 9a5ec33 |
| synthesized cells | about 31,000 in the requirements; sign-off's planned size 62,000, at most 93,000 | 83,970 at LANE_HYPS 6, the lowest legal value; the eight lanes alone are 32,410 cells and the power unit 20,835 (flow/report_units.py), so no legal value comes near 31,000 | r34, 9a5ec33 |
| tie cells | known area cost | 14,361 in the final netlist (about 0.10 mm2), one for each flop without a reset and one for up to eight constant memory pins, and one that the ECO stage added | r34, 9a5ec33 |
| bench, gate simulation, coverage, mutants | all runs pass, 90% lines and branches | bench, gatesim 24 of 24, coverage (100% lines, 99.4% branches), mutants (90% and 95%, four survivors) and faults (13 of 13) pass | r34, 9a5ec33 |
| scan chains | 8, none mixing domains, shift through each | 7 core chains and 1 register chain of 69, each shifted intact on the final netlist | r34, 9a5ec33 |
| four-state check | no control output unknown after reset | RTL and synthesized netlist clean (met) | r34, 9a5ec33 |
| hand-off views | read back as the chip reads them | read-back passed: constraints against sign-off's in both modes, the timing models within 1.3 ps of flat timing without derate, every via and both memories in the stream; every input pin 21 fF or less | r34, 9a5ec33 |
| register reset in a write (design review S3) | old or new value, never a mix | 38 of 38 phases passed with slow-corner delays on the register port's cells (make reset-phase) | r34, 9a5ec33 |

The block is flat, so flat timing across a hierarchy does not arise.
`signoff/pending` holds no row. The run records are in `runs/`.

## Release 1.0.2

Release 1.0.2 is commit 9a5ec33. It mends two RTL defects of 1.0.1 (design
freeze, below), and three flow changes came with its layout: every input gets
its port buffer at the pin (3fd848d), a memory input's macros are ordered by name
(5b13d62), and the ECO stage mends a net that extracts in parts (1c7b43e). The
outline, constraints and limits are as in 1.0.1, and runs/signoff.csv holds the
figures of r33's build (committed in 9a5ec33). Its release run is r34, `make signoff` on a
fresh clone of 9a5ec33 with build/ a link to an empty folder and the Makefile's
defaults: SIGNOFF PASS with the release bars (31 checks, the record 16 of 16,
no pending row) and every own check passing, overall PASS, in 100 min. While its
sign-off ran, `make views-check`, `make reports` and `make reset-phase` were run
by hand in the same clone, so the wrapper's views_check and reports steps judged
files that those runs had written (run record "Release 1.0.2: runs r30 to r34").
Commits after 9a5ec33 change documents and run records only.

Closed in 1.0.2:

- A strobe in the cycle after a strobe that cut a slot short keeps its slot and
  its buffer, and STATUS bit 5 is set while any record is in the record FIFO
  (the bench's runs test=short and test=datapath, which failed before the mend;
  the faults abandon_twice and record_wait_head put each cause back).
- Every used input drives one buffer beside its pin, so the chip's driver sees a
  short net on each port (at most 21 fF, against 182 fF on `slot_strobe` before),
  and the timing models agree with flat timing within 1.3 ps without derate.
  Earlier layouts left five inputs on long nets (83 to 187 fF); before the
  change they drove a buffer 460 to 850 um inside (r33's placement), and a layout
  of 1a1d169 (r30) failed the views' read-back on `slot_strobe` by 0.6 ps.
- The placement no longer depends on the build folder's path or on where the
  program's memory lies: the rows of a memory input's driver came from the first
  of its macros in the order of their object handles, which are memory
  addresses. This was the divergence between checkouts and hosts that releases
  1.0 and 1.0.1 left open. Two placements in folders of other paths, and the
  placement of .ci/run on a fresh clone of 5b13d62 at 4 threads, gave r34's
  placement database byte for byte.
- The ECO stage reads the parasitic annotation, routes a net whose extraction
  leaves a pin apart from its driver again, gives a pin of such a tie net a tie
  cell of its own, and passes no round that leaves one. Sign-off's parasitics
  check had failed on one tie net of r33's build (3fd848d), whose layout LVS
  found connected.

Open:

- The timing models carry no on-chip variation: with the 5% derate at the chip
  they read port slack up to 0.19 ns better than flat timing at the slow corner
  and 0.09 ns at the fast corner, so chip sign-off should time the block flat.
- Hold keeps +0.037 ns at sign-off, the tightest margin.
- Global route reads setup 0.31 ns below detailed route (+0.024 against +0.335
  ns); detailed routing still starts only at -0.5 ns or better.
- DRC ran the kit's 590 main rules; its extra rules and density were not run
  (sign-off's notes), and the memories are black boxes.
- The reset phase check annotates only the register port's cells, and Icarus has
  no timing checks.
- The ECO stage's tie split was seen on one net of one layout; a net in parts
  that is not a tie is only routed again, and a round that leaves it fails.
- Other hosts: the name order removes the one address-dependent order found in
  the placement script; no layout of 1.0.2 has been run on another machine.
- 14,361 tie cells (about 0.10 mm2), `reg_clk` no faster than `core_clk`, the four
  mutant survivors listed in the verification manual, and no chip-level
  placement run for the keep-out.


## Release 1.0.1

Release 1.0.1 is commit 9e8eb34 (tag v1.0.1). It fixes the ECO stage and adds
margin ahead of it; the RTL, outline, constraints and views are as in 1.0. Its
release run is r28, `make signoff` on a fresh clone of 9e8eb34 with the Makefile's
defaults: SIGNOFF PASS with the release bars (31 checks, the record 18 of 18) and
every own check passing, overall PASS in 117 min. Before it, `make record` ran
sign-off on run r26's build (SIGNOFF PASS) and rewrote runs/signoff.csv.

Two layouts were shown, since another host was not at hand:

- r28's, from the fresh clone.
- r26's, from the same scripts in the working checkout, which differs from r28's
  from the second iteration of initial placement on (cause not traced; see the
  run record). Its sign-off is `make record`'s run, without the release bars:
  SIGNOFF PASS, setup +0.155 ns, hold +0.033 ns, 106.65 mW. The project's own
  checks ran on its final database afterwards: views, scan shift, four-state check, floorplan check, clock report (skew 0.313 ns, insertion 2.326 ns at the slow corner), the views' read-back and the reports (87.1 mW slow, 131.0 mW fast) all passed.
- r29, `make signoff` at THREADS=4 with sign-off without the release bars, on a
  fresh clone of a67b2e7 (only the record and documents change from a67b2e7 to
  9e8eb34), was meant as the second layout. It rebuilt r28's databases to the
  same checksums, so the thread count does not change this flow's layout. Its
  result: **SIGNOFF FAIL** on the record alone (30 checks passed; setup +0.248 ns against the +0.064 ns that a67b2e7's record still held from r25, outside the 0.14 ns band), with every own check passing. Sign-off compares the record in any full run, not only with the release bars, so starting r29 before the record commit cost it that check. Sign-off alone, run again on r29's build with its clone checked out at 9e8eb34 (no release bars), gave SIGNOFF PASS: 31 passed, the record 18 of 18.

Run record "Release 1.0.1: runs r26 to r29" gives the stage figures of r23, the
failing build, r26, r28 and r29 side by side.

Closed in 1.0.1:

- The ECO stage repairs with extracted parasitics for the nets it leaves and
  global-route parasitics for those it changes (no wire load models), measures
  setup again after each repair and repairs it, adds no `sg13g2_buf_1`, and
  hands a database on only when its own measurement with extracted parasitics
  has setup and hold of 0 or better and no slew, load or fanout violation. After
  three failing rounds it stops with an error. It was seen to stop on the failing
  build's repair, forced on r25's routed database (setup -0.583 ns, 11
  violations), and one ordinary round from that state passed (+0.059 ns, no
  violation).
- Margin ahead of the ECO: repair buffers drive at most 40 fF per unit of size,
  and global-route setup repair aims 0.1 ns above the limit (specification,
  "Timing closure"). Detailed route read setup +0.253 ns in r28 and +0.156 ns in
  r26, against -0.004 ns in r23 and +0.148 ns on the failing host; the final
  setup is +0.248 and +0.155 ns.
- `make record` has run for this release.

Open:

- Placement is not repeatable: r26 and r28 had equal inputs and differ from the
  second iteration of initial placement on. (Closed in 1.0.2: the order of a
  memory input's macros came from object handles.)
- THREADS=4 gave the same layout as 8 threads. A clean `make signoff` of c446a57
  (9e8eb34 plus run records) on another machine of the same kind, with build/ a
  link to an empty folder and the Makefile's defaults, later gave SIGNOFF PASS
  (30 passed, lock N/A there), every own check passing, and r26's databases and
  figures, not r28's. So r26's layout is reproduced by a fresh clone elsewhere,
  and r28's is the one that differs.
- Global route still ends 0.05 ns short of 0, short of its 0.1 ns aim: setup
  repair stops near +0.03 ns and the removal of chained rebuffers (74 in r28,
  137 in r26) takes the rest.
- Hold keeps +0.032 ns at sign-off, the tightest margin.
- The ECO's guides do not follow a cell resized by hand in an earlier round; such
  nets are held from the resizer (seen only in the forced trial).
- (Closed in 1.0.2: the notes quote r34's figures.) The integration notes quote r23's figures; 1.0.1's power, clock and slack
  figures are in the table above and the run record.
- Power rose from 104.5 to 104.85 mW (r28) and 106.65 mW (r26) with the larger
  buffers.
- The items open in release 1.0 below stay open, except that `make record` has
  now run, and that no pin in r28 comes within 47 fF of its load limit at the
  slow corner (the closest is a memory output at 16.4 of 64 fF), against 293.8
  of 300 fF in r25.

## Release 1.0

Release 1.0 is commit fc58e01. Its sign-off held for the build of run r25 only:
`make signoff` on a fresh clone of 260efae gave SIGNOFF PASS with the release bars,
which fail on any open item and hold the main figures within 2% of the committed
record. A clean `make signoff` of 8f1eaa9 (the same build) on another machine of
the same kind, with the Makefile's defaults and nothing beside it, gave **SIGNOFF
FAIL**: 27 checks passed, and slack, electrical and record failed. Setup was
-0.337 ns at the slow corner (31 of 33,270 endpoints, -5.63 ns in all), an
`sg13g2_buf_1` that the ECO stage had added drove 391 fF against 300 fF, and power
read 106.2 mW against the recorded 104.5. The project's own checks passed there.
That host gave another layout from placement on, and the ECO stage, repairing on
wire load models and deciding on setup repair from its first measurement, turned
+0.148 ns after detailed route into -0.416 ns and handed it on. Release 1.0.1
below fixes the stage. The
commits from 260efae to fc58e01 add `make reports`, the reset phase check, the
integration notes and the wrapper's reports step. They change no rule or script
of the build up to the final database, and no file that sign-off reads. Their one
change to the views' script gives the copied stream a fresh date, so that make no
longer rebuilds the block views on every call. In r25's clone `make reports` and `make
reset-phase` ran at 708eb1a, and `make views`, `make views-check` and `make
pin-table` at fc58e01, all as given below and all passing (run record "Release 1.0:
runs r24 and r25").

Closed in 1.0:

- every sign-off check and goal, with no pending row (table above);
- the hand-off views, read back against flat timing in both modes and at both
  corners, and a wrong-corner model seen to fail the read-back;
- the reports of each mode and corner, with power from the workload's gate-level
  activity;
- design review case S3 with delays, and the integration notes.

Open, with no check failing on them:

- The timing models carry no on-chip variation. With a 5% derate at the chip,
  their input setup and hold slack read up to 0.23 ns better than flat timing at
  the slow corner, so chip sign-off should time the block flat.
- The reset phase check annotates only the register port's cells, since Icarus
  took more than 30 minutes on the whole SDF file, and Icarus has no timing checks.
- Five inputs carry long nets inside the block (`slot_strobe` and `smp_q[8]` to
  `smp_q[11]`, 83 to 187 fF). (Closed in 1.0.2.)
- Global route reads the worst setup 0.129 ns below detailed route and 0.197 ns
  below the final figure, from short nets estimated at 1.1 to 1.5 times their
  extracted capacitance. Setup repair at global route strings rebuffer chains,
  which the flow removes, and antenna repair puts 18 or 19 diodes on some nets.
  The causes of these two were not traced.
- The closest margins are the output load of bank 1 `word[23]_reg/Q` (293.8 fF
  against 300 fF) and hold (+0.036 ns).
- 14,360 tie cells (0.10 mm2), `reg_clk` no faster than `core_clk`, and the mutant
  survivors listed in the verification manual.
- The chip's keep-out in the integration notes follows the block's own margins; no
  chip-level placement was run. `make record` was not run for this release, whose
  record is r23's.

## Hand-off

The views, reports and integration notes are for the chip team.

| command | writes |
|---|---|
| `make views` | build/firetail_rge/views: GDS, LEF abstract, timing models at the slow and fast corners, the final netlist, SPEF and the constraints of both modes for each corner |
| `make views-check` | the views read back as the chip reads them, against flat timing (views/readback.rst), and the stream against the database |
| `make reports` | build/firetail_rge/reports/release: worst setup and hold paths, clock latency and skew, slew, capacitance and fanout, and power, for each mode and corner |
| `make reset-phase` | register resets at 38 phases of a write on the final netlist with slow-corner delays |
| `make pin-table` | doc/integration_pins.rst from the LEF abstract |

doc/integration.rst gives the outline, pins, supplies, IR share, power, clock
insertion and skew, port budgets, resets, scan, the keep-out and how to read each
view.

## Design freeze

RTL freeze is declared at commit 6118a89 (run r11), with the outline frozen as
given in the specification (Floorplan). Later RTL changes need a reason from a
report, a review or a failing test. Two changes have followed, each for failing
tests:

- The sequencer's pass base, read word and word offset take the core reset, since
  the four-state check of the synthesized netlist held a bit of the pass base
  unknown (Verification, "Own checks").
- Release 1.0.2 (commit 1a1d169): no correlation starts in a cycle that applies an
  abandon, and no second abandon is raised for a correlation already being
  abandoned, so a strobe in the cycle after a strobe that cut a slot short keeps
  its slot and its buffer; STATUS bit 5 is set while any entry of the record FIFO
  holds a record. The bench's runs test=short and test=datapath failed on the RTL
  before the change and pass after it (Verification, "Bench runs").

## Repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, listed in rtl/files.f |
| tb/ | the self-checking top-level testbench |
| model/ | the bit-exact reference model and the generator of tests/cases |
| tests/cases/ | test vectors written by model/gen_cases.py |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | Yosys synthesis and one OpenROAD script per stage, driven by make |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | specification, interface, unit interfaces, design review |
| runs/ | run table and records |

## Tools

The project needs the installed `signoff` command (its verdict is the sign-off),
Yosys with read_slang, OpenROAD and OpenSTA (`sta`), Verilator, Icarus Verilog,
KLayout with its Python module, the IHP SG13G2 kit at `$PDK_ROOT/ihp-sg13g2`,
Python 3 with pytest, and flock (util-linux) where SIGNOFF_LOCK is set.

## Use

`make test` runs the checks of every landing: the model's tests, the testbench
with its coverage and mutants under `signoff`, the flow through placement,
`signoff run --early` on the placed database, and the floorplan check. `make place`
builds through placement into `build/firetail_rge`. `make reset-phase` runs
register resets at 38 phases of a write on the final netlist with slow-corner SDF
delays in Icarus (Verification, "Register resets with delays").

`make signoff` rebuilds from a clean checkout to GDS and views, runs the whole
sign-off with `--release`, which holds the main figures to runs/signoff.csv, and
then the project's scripts: scan shift, four-state check, floorplan check, clock
report, the views' read-back and the reports. `make record` rewrites
runs/signoff.csv in a sign-off run of its own. Detailed routing starts only when
global route reads no worse than ROUTE_SLACK_LIMIT (-0.5 ns by default), and
release runs use the default. The sign-off wants a machine of its own: three at
once ran out of 48 GB of memory in runs r12 to r14. SIGNOFF_LOCK=FILE makes
clones on one machine take turns at sign-off (flock), and SIGNOFF_RELEASE=0 runs
it without the release bars, for a second layout of a released commit. The ECO
stage (flow/eco.sh) runs at most ECO_ROUNDS rounds (3) and stops the build when
none passes; ECO_TRIAL=forced_repair repeats, in its first round, the repair
that failed release 1.0 on another host.
