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

RTL freeze is declared from run r10 on, with the outline frozen as given in the
specification (Floorplan). Later RTL changes need a reason from a report, a review
or a failing test.

![placed layout](runs/r08-place.png)

## Targets and measured results

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock setup, slow corner, 5% OCV | WNS >= 0 at 7.0 ns | -0.150 ns placed, -0.191 ns (TNS -1.9 ns) after the clock tree | r08, b5d6a8a |
| hold, fast corner | >= 0 with 50 ps uncertainty | +0.043 ns after the clock tree | r08, b5d6a8a |
| register clock | 20.0 ns | met with over 9 ns of slack after placement | r04, 3528e0b |
| scan shift | 25 MHz, 8 chains | 7 core chains of 2,287 or 2,288 flops and 1 register chain of 69 stitched; shift simulated on an earlier netlist only | r04, 3528e0b |
| port budgets | as in the limits | constrained and held by `signoff --early`; the slot_strobe path that failed after the tree in r05 and r07 is no longer among the ten worst in r08; not signed off | r08, b5d6a8a |
| outline | L, 53% starting utilization | 52.90% at floorplan, 54.84% placed | r04, r08 |
| core-domain skew | 0.6 ns | 0.355 ns (slow), 0.154 ns (fast), macro clock pins included | r08, b5d6a8a |
| insertion delay | 2.7 ns | 2.449 ns (slow), 1.031 ns (fast) | r08, b5d6a8a |
| static IR drop | 3% per rail | not measured yet (no routed database) | |
| slot_cycles x LANE_HYPS | 48,000 | 5,582 x 6 = 33,492 | signoff bench, 0cd4af1 |
| synthesized cells | 62,000 planned, 93,000 at most | 82,114 logic cells | r04, 3528e0b |
| bench, coverage, mutants | all runs pass, 90% lines and branches, 85% and 70% of mutants | 12 of 12 runs, coverage and mutants pass | signoff --only, b5d6a8a |

The block is flat, so flat timing across a hierarchy does not arise. A trial
detailed route of an earlier netlist converged with no router or antenna
violations (run r09), but no whole sign-off run has finished yet. Open items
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
