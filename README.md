# Firetail-RGE

Firetail-RGE is the ranging and power-control estimator of a point-to-multipoint
microwave hub baseband. For every terminal that answers in a contention slot it
reports timing advance, power step and frequency offset. Eight code lanes
correlate each captured slot over 128 half-chip hypotheses, a power unit keeps
the powers in four two-port banks, a detector picks up to four peaks per code, and
an estimator refines each peak with a CORDIC phase step and a Goldschmidt
interpolation. The block is `firetail_rge`, hardened flat on IHP SG13G2 at
143 MHz with six SRAM macros in an L-shaped outline.

The design is signed off. Run r23, `make signoff` from a clean checkout of
521826b with the Makefile's defaults and no variable on the command line, gave
SIGNOFF PASS with 30 checks passed: setup +0.064 ns and hold +0.036 ns with
extracted parasitics and 5% OCV, the die area 5,963,105 um2 within the frozen
outline's goal, DRC, LVS and antenna clean. Scan shift, the four-state check, the
floorplan check with its utilization limits and the clock report passed in the
same run. Global route read -0.133 ns and detailed route -0.004 ns; the ECO upsized
the drivers of two clock-gate enables and ended at +0.064 ns. The table below gives
r23's figures.

RTL freeze is declared at commit 6118a89 (run r11), with the outline frozen as
given in the specification (Floorplan). Later RTL changes need a reason from a
report, a review or a failing test. One change has followed, for a failing test.
The sequencer's pass base, read word and word offset take the core reset, since
the four-state check of the synthesized netlist held a bit of the pass base
unknown (Verification, "Own checks").

![final layout](runs/r23-final.png)

## Targets and measured results

Figures are from run r23 (`make signoff` from a clean checkout of 521826b) unless
another run is named. Sign-off's figures are with extracted parasitics, 5% OCV and
the clock tree propagated. The layout picture is r23's.

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock setup, slow corner | WNS >= 0 at 7.0 ns, 0.21 ns uncertainty | +0.064 ns (met); -0.004 ns after detailed route, -0.133 ns at global route | r23, 521826b |
| hold, fast and slow corners | >= 0, 50 ps uncertainty | +0.036 ns (met) | r23, 521826b |
| register clock | 20.0 ns, 0.6 ns uncertainty | met | r23, 521826b |
| scan shift mode | 40 ns, both corners | met | r23, 521826b |
| port budgets | samples 2.45 ns, strobe 3.15 ns, MAC 3.5 ns, register port 9 ns | met in both modes | r23, 521826b |
| core-domain skew | 0.6 ns | 0.326 ns slow, 0.196 ns fast on the final database (met; 0.246 ns after the tree) | r23, 521826b |
| insertion delay | 2.7 ns | 2.372 ns slow, 1.075 ns fast on the final database (met; 2.366 ns after the tree) | r23, 521826b |
| clock slew | 150 ps at registers | met (67 ps at the slow corner, project's clock report) | r23, 521826b |
| slew, capacitance, fanout | Liberty limits | met at all three corners; worst memory input 0.418 ns slow and 0.164 ns fast against 0.595 and 0.38 ns (flow report) | r23, 521826b |
| static IR drop | 3% per rail | 0.10% (1.23 mV) on VDD, 0.11% (1.31 mV) on VSS, ideal supplies on the TopMetal1 pins | r23, 521826b |
| power | reported | 104.5 mW with the workload's activity | r23, 521826b |
| DRC | clean, no waiver | clean (memories as black boxes, density not checked) | r23, 521826b |
| LVS, routing, parasitics | clean, every net routed | clean | r23, 521826b |
| antenna | clean | clean | r23, 521826b |
| routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as required | r23, 521826b |
| outline | L, 53% starting utilization, frozen; die area 5,963,000 to 5,963,200 um2 | 5,963,105 um2; 53.16% at floorplan, 55.06% placed | r23, 521826b |
| equivalence | final netlist equal to synthesis and to the RTL | equiv and rtl passed | r23, 521826b |
| slot_cycles x LANE_HYPS | 48,000 | 5,584 x 6 = 33,504 | r23, 521826b |
| synthesized cells | about 31,000 in the requirements; sign-off's planned size 62,000, at most 93,000 | 83,833 at LANE_HYPS 6, the lowest legal value; the eight lanes alone are 32,410 cells and the power unit 20,843 (flow/report_units.py), so no legal value comes near 31,000 | r23, 521826b |
| tie cells | known area cost | 14,360 (0.10 mm2), one for each flop without a reset and one for up to eight constant memory pins | r23, 521826b |
| bench, gate simulation, coverage, mutants | all runs pass, 90% lines and branches | bench, gatesim 24 of 24, coverage and mutants pass | r23, 521826b |
| scan chains | 8, none mixing domains, shift through each | 7 core chains and 1 register chain of 69, each shifted intact on the final netlist | r23, 521826b |
| four-state check | no control output unknown after reset | RTL and synthesized netlist clean (met) | r23, 521826b |

The block is flat, so flat timing across a hierarchy does not arise.
`signoff/pending` holds no row: r23 passed every check. The run records are in
`runs/`. The sign-off
runs of r12, r13 and r14 were stopped by the out-of-memory killer, because three
ran at once. Runs r15 to r23 each ran their sign-off with no other beside it.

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
Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, the IHP SG13G2
kit at `$PDK_ROOT/ihp-sg13g2`, and Python 3 with pytest.

## Use

`make test` runs the checks of every landing: the model's tests, the testbench
with its coverage and mutants under `signoff`, the flow through placement,
`signoff run --early` on the placed database, and the floorplan check. `make place`
builds through placement into `build/firetail_rge`. `make reset-phase` runs
register resets at 38 phases of a write on the final netlist with slow-corner SDF
delays in Icarus (Verification, "Register resets with delays"). `make signoff`
rebuilds from a clean checkout to GDS and views, runs the whole sign-off with
`--release`, which holds the main figures to runs/signoff.csv, and then the
project's scripts: scan shift, four-state check, floorplan check, clock report and
the views' read-back. `make record` rewrites runs/signoff.csv in a sign-off run of
its own. Detailed routing starts only when global
route reads no worse than ROUTE_SLACK_LIMIT (-0.5 ns by default), and release runs
use the default. The sign-off wants a machine of
its own: three at once ran out of 48 GB of memory in runs r12 to r14.
