# Firetail-RGE

Firetail-RGE is the ranging and power-control estimator of a point-to-multipoint
microwave hub baseband. For every terminal that answers in a contention slot it
reports timing advance, power step and frequency offset. Eight code lanes
correlate each captured slot over 128 half-chip hypotheses, a power unit keeps
the powers in four two-port banks, a detector picks up to four peaks per code, and
an estimator refines each peak with a CORDIC phase step and a Goldschmidt
interpolation. The block is `firetail_rge`, hardened flat on IHP SG13G2 at
143 MHz with six SRAM macros in an L-shaped outline.

![release layout](runs/r25-final.png)

## Targets and measured results

Figures are from run r25, the release run: `make signoff` on a fresh clone of
260efae with the Makefile's defaults, sign-off with the release bars and nothing
beside it. Sign-off's figures are with extracted parasitics, 5% OCV and the clock
tree propagated. r25 rebuilt the final database of the closing run r23 to the last
digit, so its figures are r23's.

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock setup, slow corner | WNS >= 0 at 7.0 ns, 0.21 ns uncertainty | +0.064 ns (met); -0.004 ns after detailed route, -0.133 ns at global route | r25, 260efae |
| hold, fast and slow corners | >= 0, 50 ps uncertainty | +0.036 ns (met) | r25, 260efae |
| register clock | 20.0 ns, 0.6 ns uncertainty | met | r25, 260efae |
| scan shift mode | 40 ns, both corners | met | r25, 260efae |
| port budgets | samples 2.45 ns, strobe 3.15 ns, MAC 3.5 ns, register port 9 ns | met in both modes | r25, 260efae |
| core-domain skew | 0.6 ns | 0.326 ns slow, 0.196 ns fast on the final database (met; 0.246 ns after the tree) | r25, 260efae |
| insertion delay | 2.7 ns | 2.372 ns slow, 1.075 ns fast on the final database (met; 2.366 ns after the tree) | r25, 260efae |
| clock slew | 150 ps at registers | met (67 ps at the slow corner, project's clock report) | r25, 260efae |
| slew, capacitance, fanout | Liberty limits | met at all three corners; worst memory input 0.418 ns slow and 0.164 ns fast against 0.595 and 0.38 ns (flow report) | r25, 260efae |
| static IR drop | 3% per rail | 0.10% (1.23 mV) on VDD, 0.11% (1.31 mV) on VSS, ideal supplies on the TopMetal1 pins | r25, 260efae |
| power | reported | 104.5 mW at the typical corner with the workload's activity; 85.4 mW slow and 128.3 mW fast (make reports) | r25, 260efae; reports on r25's database, 708eb1a |
| DRC | clean, no waiver | clean (memories as black boxes, density not checked) | r25, 260efae |
| LVS, routing, parasitics | clean, every net routed | clean | r25, 260efae |
| antenna | clean | clean | r25, 260efae |
| routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as required | r25, 260efae |
| outline | L, 53% starting utilization, frozen; die area 5,963,000 to 5,963,200 um2 | 5,963,105 um2; 53.16% at floorplan, 55.06% placed | r25, 260efae |
| equivalence | final netlist equal to synthesis and to the RTL | equiv and rtl passed | r25, 260efae |
| slot_cycles x LANE_HYPS | 48,000 | 5,584 x 6 = 33,504 | r25, 260efae |
| synthesized cells | about 31,000 in the requirements; sign-off's planned size 62,000, at most 93,000 | 83,833 at LANE_HYPS 6, the lowest legal value; the eight lanes alone are 32,410 cells and the power unit 20,843 (flow/report_units.py, r23), so no legal value comes near 31,000 | r25, 260efae |
| tie cells | known area cost | 14,360 (0.10 mm2), one for each flop without a reset and one for up to eight constant memory pins | r25, 260efae |
| bench, gate simulation, coverage, mutants | all runs pass, 90% lines and branches | bench, gatesim 24 of 24, coverage and mutants pass | r25, 260efae |
| scan chains | 8, none mixing domains, shift through each | 7 core chains and 1 register chain of 69, each shifted intact on the final netlist | r25, 260efae |
| four-state check | no control output unknown after reset | RTL and synthesized netlist clean (met) | r25, 260efae |
| hand-off views | read back as the chip reads them | constraints within 1 ps of sign-off's in both modes; the timing model within 10 ps of flat timing without derate (40 ps on five long input nets); every via and both memories in the stream | r25, 260efae |
| register reset in a write (design review S3) | old or new value, never a mix | 38 of 38 phases passed with slow-corner delays on the register port's cells (make reset-phase) | r25's database, 708eb1a |

The block is flat, so flat timing across a hierarchy does not arise.
`signoff/pending` holds no row. The run records are in `runs/`. The sign-off runs
of r12, r13 and r14 were stopped by the out-of-memory killer, because three ran at
once. Runs r15 to r25 each ran their sign-off with no other beside it.

## Release 1.0

Release 1.0 is commit fc58e01. The block is signed off: run r25, `make signoff`
on a fresh clone of 260efae, gave SIGNOFF PASS with the release bars, which fail on
any open item and hold the main figures within 2% of the committed record. The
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
  `smp_q[11]`, 83 to 187 fF).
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
report, a review or a failing test. One change has followed, for a failing test.
The sequencer's pass base, read word and word offset take the core reset, since
the four-state check of the synthesized netlist held a bit of the pass base
unknown (Verification, "Own checks").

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
KLayout with its Python module, the IHP SG13G2 kit at `$PDK_ROOT/ihp-sg13g2`, and
Python 3 with pytest.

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
once ran out of 48 GB of memory in runs r12 to r14.
