# Firetail-RGE

Firetail-RGE is the ranging and power-control estimator of a point-to-multipoint
microwave hub baseband. For every terminal that answers in a contention slot it
reports timing advance, power step and frequency offset. Eight code lanes
correlate each captured slot over 128 half-chip hypotheses, a power unit keeps
the powers in four two-port banks, a detector picks up to four peaks per code, and
an estimator refines each peak with a CORDIC phase step and a Goldschmidt
interpolation. The block is `firetail_rge`, hardened flat on IHP SG13G2 at
143 MHz with six SRAM macros in an L-shaped outline.

The design is not signed off. The last sign-off (run r15) gave SIGNOFF OPEN with
timing, DRC, LVS, IR drop and equivalence met. The open items are one memory
input's slew and three loads over 300 fF, the core-domain skew and insertion delay
after routing, and the four-state check of the netlist. The table below gives the
state.

RTL freeze is declared at commit 6118a89 (run r11), with the outline frozen as
given in the specification (Floorplan). Later RTL changes need a reason from a
report, a review or a failing test. One change has followed, for a failing test.
The sequencer's pass base, read word and word offset take the core reset, since
the four-state check of the synthesized netlist held a bit of the pass base
unknown (Verification, "Own checks").

![final layout](runs/r14-final.png)

## Targets and measured results

Figures are from run r15 unless another run is named: the routed database of the
release run r14 (`make signoff` from a clean checkout of eec4205), taken through
the ECO, finish and views of commit fbd8f6f and signed off at 0bd0d53. Sign-off's
figures are with extracted parasitics, 5% OCV and the clock tree propagated.

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock setup, slow corner | WNS >= 0 at 7.0 ns, 0.21 ns uncertainty | +0.041 ns (met) | r15, 0bd0d53 |
| hold, fast and slow corners | >= 0, 50 ps uncertainty | +0.033 ns (met) | r15, 0bd0d53 |
| register clock | 20.0 ns, 0.6 ns uncertainty | met | r15, 0bd0d53 |
| scan shift mode | 40 ns, both corners | met | r15, 0bd0d53 |
| port budgets | samples 2.45 ns, strobe 3.15 ns, MAC 3.5 ns, register port 9 ns | met in both modes | r15, 0bd0d53 |
| core-domain skew | 0.6 ns | 0.350 ns after the tree (r14), 0.691 ns slow and 0.404 ns fast on the final database (not met) | r15, 0bd0d53 |
| insertion delay | 2.7 ns | 2.401 ns after the tree (r14), 2.714 ns slow and 1.277 ns fast on the final database (not met) | r15, 0bd0d53 |
| clock slew | 150 ps at registers | met | r15, 0bd0d53 |
| slew, capacitance, fanout | Liberty limits | 1 memory input at 0.80 ns against 0.595 ns, 3 outputs up to 325 fF against 300 fF (not met) | r15, 0bd0d53 |
| static IR drop | 3% per rail | 0.18% (2.15 mV) on VDD, 0.12% (1.38 mV) on VSS, ideal supplies on the TopMetal1 pins | r15, 0bd0d53 |
| power | reported | 98.3 mW with the workload's activity | r15, 0bd0d53 |
| DRC, LVS, antenna | clean, no waiver | clean (memories as black boxes, density not checked) | r15, 0bd0d53 |
| routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as required | r15, 0bd0d53 |
| outline | L, 53% starting utilization, frozen | 53.14% at floorplan, 54.86% placed | r14, eec4205 |
| equivalence | final netlist equal to synthesis and to the RTL | equiv and rtl passed | r15, 0bd0d53 |
| slot_cycles x LANE_HYPS | 48,000 | 5,584 x 6 = 33,504 | r15, 0bd0d53 |
| synthesized cells | 62,000 planned, 93,000 at most | 83,921 | r14, eec4205 |
| bench, gate simulation, coverage, mutants | all runs pass, 90% lines and branches | 12 of 12 runs on RTL and both netlists, coverage and mutants pass | r15, 0bd0d53 |
| scan chains | 8, none mixing domains, shift through each | 7 core chains of 2,294 or 2,295 flops and 1 register chain of 69, each shifted intact on the final netlist | r15, 0bd0d53 |
| four-state check | no control output unknown after reset | RTL clean; synthesized netlist drives mac_valid unknown from 5.0 us (not met) | r15, 0bd0d53 |

The block is flat, so flat timing across a hierarchy does not arise. Open items
stand in `signoff/pending`, and the run records are in `runs/`. The sign-off
runs of r12, r13 and r14 were stopped by the out-of-memory killer, because three
ran at once; r15 ran alone.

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
builds through placement into `build/firetail_rge`. `make signoff` rebuilds from a
clean checkout to GDS and views, runs the whole sign-off with `--record` (which
rewrites runs/signoff.csv), and then the project's scripts: scan shift, four-state
check, floorplan check and clock report. Detailed routing starts only when global
route reads no worse than ROUTE_SLACK_LIMIT (-0.5 ns by default); the release runs
set -1.5 so that a dirty pass still reaches GDS. The sign-off wants a machine of
its own: three at once ran out of 48 GB of memory in runs r12 to r14.
