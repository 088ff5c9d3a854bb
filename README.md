# Firetail-RGE

Firetail-RGE is the ranging and power-control estimator of a point-to-multipoint
microwave hub baseband. For every terminal that answers in a contention slot it
reports timing advance, power step and frequency offset. Eight code lanes
correlate each captured slot over 128 half-chip hypotheses, a power unit keeps
the powers in four two-port banks, a detector picks up to four peaks per code, and
an estimator refines each peak with a CORDIC phase step and a Goldschmidt
interpolation. The block is `firetail_rge`, hardened flat on IHP SG13G2 at
143 MHz with six SRAM macros in an L-shaped outline.

The design is not signed off. The table below gives its state.

RTL freeze is declared from run r11 on, with the outline frozen as given in the
specification (Floorplan). Later RTL changes need a reason from a report, a review
or a failing test.

![final layout](runs/r12-final.png)

## Targets and measured results

Figures are from the release run r12 (commit a29199b, `make signoff` from a clean
checkout) unless another run is named. Sign-off's figures are with extracted
parasitics, 5% OCV and the clock tree propagated.

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock setup, slow corner | WNS >= 0 at 7.0 ns, 0.21 ns uncertainty | -0.166 ns, 2 of 33,182 endpoints, TNS -0.195 ns (not met) | r12, a29199b |
| hold, fast and slow corners | >= 0, 50 ps uncertainty | met, +0.027 ns at the fast corner in the flow's report | r12, a29199b |
| register clock | 20.0 ns, 0.6 ns uncertainty | met | r12, a29199b |
| scan shift mode | 40 ns, both corners | met | r12, a29199b |
| port budgets | samples 2.45 ns, strobe 3.15 ns, MAC 3.5 ns, register port 9 ns | met in both modes | r12, a29199b |
| core-domain skew | 0.6 ns | 0.358 ns slow, 0.140 ns fast after the tree (project's clock report) | r12, a29199b |
| insertion delay | 2.7 ns | 2.407 ns slow, 0.989 ns fast after the tree (project's clock report) | r12, a29199b |
| clock slew | 150 ps at registers | met | r12, a29199b |
| slew, capacitance, fanout | Liberty limits | 1 memory input over its slew limit, 6 outputs over 300 fF (not met) | r12, a29199b |
| static IR drop | 3% per rail | 0.11% (1.29 mV VDD, 1.28 mV VSS), ideal supplies on the TopMetal1 pins | r12, a29199b |
| power | reported | 96.9 mW with the workload's activity | r12, a29199b |
| DRC, LVS, antenna | clean, no waiver | LVS and antenna clean; DRC clean in r10 | r12, a29199b; r10, b5d6a8a |
| routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as required | r12, a29199b |
| outline | L, 53% starting utilization, frozen | 53.14% at floorplan, 54.89% placed | r12, a29199b |
| equivalence | final netlist equal to synthesis, and to the RTL | equiv passed; rtl failed on merged flops, cause fixed in d364200 | r12, a29199b |
| slot_cycles x LANE_HYPS | 48,000 | 5,584 x 6 = 33,504 | r12, a29199b |
| synthesized cells | 62,000 planned, 93,000 at most | 83,911 | r12, a29199b |
| bench, gate simulation, coverage, mutants | all runs pass, 90% lines and branches | 12 of 12 runs on RTL and netlists, coverage and mutants pass | r12, a29199b |
| scan chains | 8, none mixing domains | 7 core chains of 2,292 or 2,293 flops and 1 register chain of 69 | r12, a29199b |

The block is flat, so flat timing across a hierarchy does not arise. Open items
stand in `signoff/pending`, and the run records are in `runs/`.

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
and its mutants under `signoff`, the flow through placement, `signoff run --early`
on the placed database, and the floorplan check. `make place` builds through
placement into `build/firetail_rge`. `make signoff` rebuilds from a clean checkout
to GDS and runs the whole sign-off with the project's own scripts.
