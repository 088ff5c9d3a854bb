Integration notes
=================

`firetail_rge` is delivered as a hard block with an L-shaped outline. One
instance serves one sector. This page gives what the chip must provide and what
it can rely on. Ports and registers are in the interface reference, and the
function in the specification. Figures are from run r34, the release run of
1.0.2 (commit 9a5ec33), and from the views of its final database, unless another
run is named. The pin table below, written from r34's LEF, equals the one of
earlier releases.

Outline and keep-out
--------------------

The die is a box of 2772.48 x 2150.82 um with its north-east quarter removed, an
area of 5,963,105 um2. The demodulator's equalizer memory is meant to sit in the
notch. The outline's corners, counter-clockwise from the origin, are:

=====  ==========  ==========
point  x, um       y, um
=====  ==========  ==========
1      0.00        0.00
2      2772.48     0.00
3      2772.48     1077.30
4      1386.24     1077.30
5      1386.24     2150.82
6      0.00        2150.82
=====  ==========  ==========

The notch is the box from (1386.24, 1077.30) to (2772.48, 2150.82). Its floor is
the edge at y = 1077.30 and its wall the edge at x = 1386.24.

The abstract obstructs Metal1 to Metal5 over the whole L, so the chip routes
nothing inside the outline below TopMetal1. TopMetal1 inside the outline carries
only the block's supply straps, and TopMetal2 is free for the chip. The block's
rows stop 10.08 um inside the west and east edges and 11.34 um inside the south
and north edges (21 sites and 3 rows). The chip should keep its own cells and
macros at least that far from the outline too, so that the pin access on Metal2 and
Metal3 stays open. This recommendation follows the block's own margins, and no
chip-level placement was run to test it.

Pins
----

Every signal pin is a 0.2 um wide, 0.8 um deep shape on the outline: Metal3 on
the west edge and the notch wall, Metal2 on the south edge and the notch floor.
Pins are 4.8 um apart on Metal2 and 4.2 um apart on Metal3. The table is written
from the LEF abstract by scripts/lef_pins.py (`make pin-table`). It gives the
centre of each pin along its edge, or the span of a bus's centres.

.. include:: integration_pins.rst

Supplies
--------

VDD and VSS are pins on TopMetal1: vertical straps 2.2 um wide, at a pitch of
75.6 um for each net, VSS at x = 22.58 + 75.6 k um and VDD at x = 60.38 + 75.6 k um
(left edges). They run from about y = 11 um up to 1075.7 um east of the notch wall
and up to about 2140 um west of it, 38 for VSS and 37 for VDD. The chip's grid lands on them
from TopMetal2 with horizontal straps and TopVia2 wherever the two cross.
Below TopMetal1 the block has its own grid: Metal1 rails under the rows, joined to
TopMetal1 by via stacks, and Metal5 straps over the memories.

The block's own static drop, with ideal supplies on its TopMetal1 pins and the
workload's power, is 0.117% (1.40 mV) on VDD and 0.120% (1.44 mV) on VSS, from
sign-off's ir check on run r34's build. The two drops add, so the chip's grid has
2.88% of the 3% per rail left for each rail, about 34.6 mV at 1.2 V.

Power
-----

Sign-off's power check gives 104.85 mW at the typical corner (1.20 V, 25 C) with
the activity of the workload's simulation at 143 MHz (run r34's build): 52.2 mW in
the clock network, 34.6 mW in registers, 14.1 mW in logic and 4.0 mW in the six
memories. Leakage is 0.03 mW. `make reports` takes the activity of the same
workload from a gate-level run of the final netlist, with every pin annotated, and
gives 85.6 mW at the slow corner and 128.8 mW at the fast corner (1.32 V, -40 C) on
the final database of run r34.

Clocks
------

`core_clk` runs at 143 MHz (7.0 ns) and `reg_clk` at 50 MHz (20.0 ns). They are
asynchronous to each other. The register-port handshake assumes that `reg_clk` is
no faster than `core_clk`. `reg_clk` may stop while no access is in progress, and
the core runs on without it.

The chip balances its tree against the block's insertion delay. From the clock
port to the registers' and memories' clock pins, on the final database of run r34
(scripts/clock_report.tcl, 16,071 sinks):

================  ==============  ===========  ================
corner            core_clk, max   skew         mean arrival
================  ==============  ===========  ================
slow, 1.08 V      2.350 ns        0.340 ns     2.138 ns
fast, 1.32 V      1.026 ns        0.158 ns     0.924 ns
================  ==============  ===========  ================

`reg_clk` reaches its 69 registers 0.731 ns (slow) and 0.318 ns (fast) after its
port on average. The
timing models give the spread of each clock's arrivals as min_clock_tree_path
and max_clock_tree_path arcs.

Port budgets
------------

The block is closed with budgets that count from the mean clock arrival at its
registers. The resolved constraints of the views turn each budget into a delay
from the clock port at each corner.

=============================  =========  =========================================
ports                          clock      budget, ns
=============================  =========  =========================================
smp_valid, smp_i, smp_q        core_clk   2.45 input delay, 0 minimum
slot_strobe                    core_clk   3.15 input delay, 0 minimum
mac_ready                      core_clk   3.5 input delay, 0 minimum
mac_valid, mac_data            core_clk   3.5 output delay, 0 minimum
reg_req, reg_we, reg_addr,     reg_clk    9.0 input delay, 0 minimum
reg_wdata
reg_ack, reg_rdata             reg_clk    9.0 output delay, 0 minimum
core_rst_n, reg_rst_n          own clock  at most one period, no hold check
=============================  =========  =========================================

Every input is assumed driven by `sg13g2_buf_2` and every output loaded with
20 fF. Every input that a register uses drives one buffer beside its pin, so the
chip's driver sees a short net on each: `scan_en` and the two clocks load the chip
with 18.9 to 21.0 fF, the rest with at most 10.0 fF, and the eleven write-data bits
that no register uses with none (slow corner, from the timing model's pins). The
timing models also list VDD and VSS as pins, with no arc.

In scan shift every port has 10 ns each way against a 40 ns clock.

Resets
------

`core_rst_n` and `reg_rst_n` are active low. Each asserts asynchronously and is
released inside the block through a two-flop synchronizer in every domain that it
reaches, so the chip needs no synchronizer of its own. Either may be asserted
alone. A register-port reset in the middle of a write leaves the register with
its old or its new value, never a mix (design review, finding S3). The reset phase
check showed this at 38 phases of the reset against both clocks, on the final
netlist with slow-corner delays on the register port's cells. Icarus has no timing
checks, so metastability was not simulated (Verification, "Register resets with
delays").

Scan
----

Eight scan chains are stitched after placement, seven on `core_clk` and one on
`reg_clk`, none mixing the domains. Shift runs at 25 MHz with `scan_en` and
`test_mode` high. `test_mode` bypasses the reset synchronizers. In functional
operation the chip must hold `scan_en`, `test_mode` and `scan_in` low. The chains'
order and lengths are written to scan_chains.txt in the build folder.

Views
-----

`make views` writes these into build/firetail_rge/views from the final database.
Each corner's files are written in OpenROAD sessions that load that corner alone.

=========================================  ==================================================
file                                       contents
=========================================  ==================================================
firetail_rge.gds                           layout, streamed with every via and the memories'
                                           layouts
firetail_rge.lef                           abstract: outline, pins, obstructions and supply
                                           straps
firetail_rge_slow_1p08V_125C.lib           timing model at 1.08 V, 125 C
firetail_rge_fast_1p32V_m40C.lib           timing model at 1.32 V, -40 C
firetail_rge.v                             final netlist, without fill and tap cells
firetail_rge_slow_1p08V_125C.spef          parasitics at the slow corner (capacitance +12%)
firetail_rge_fast_1p32V_m40C.spef          parasitics at the fast corner (capacitance -12%)
firetail_rge_func_CORNER.sdc               functional constraints, budgets resolved at CORNER
firetail_rge_shift_CORNER.sdc              scan shift constraints, budgets resolved at CORNER
firetail_rge_input_slews_CORNER.sdc        the input slews that the models assume
=========================================  ==================================================

The constraints need no script of the project's. A plain OpenSTA session reads
the netlist flat at one corner:

.. code-block:: tcl

   read_liberty sg13g2_stdcell_slow_1p08V_125C.lib
   read_liberty RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
   read_liberty RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
   read_verilog firetail_rge.v
   link_design firetail_rge
   read_spef firetail_rge_slow_1p08V_125C.spef
   read_sdc firetail_rge_func_slow_1p08V_125C.sdc

The chip reads the block as a macro from the kit's technology LEF, the block's LEF
and one of the two timing models. The models are written by OpenSTA's
write_timing_model. Each is characterized with the slews that `sg13g2_buf_2` gives
at every input (77 ps at the clock ports at the slow corner) and without output
loads. Its setup and hold margins are single values that hold for those slews,
and its clock-to-output arcs take the load from a table. Liberty gives an input one
capacitance, which for the block's short input nets is close to what flat timing
sees: without derate the model's port slack lies within 1.3 ps of flat timing
(`make views-check`, run r34). write_timing_model
characterizes without on-chip variation. At the chip,
a derate applies to the model's clock-to-output arcs as to any cell, but not to its
setup and hold margins. With the sign-off's 5% derate, the model therefore reads
port setup and hold slack up to 0.19 ns better than flat timing at the slow corner
and up to 0.09 ns better at the fast corner (ports bounded by a maximum delay
aside). Chip sign-off should time the block
flat, from the netlist, the SPEF and the resolved constraints, or keep that much
margin on the block's inputs. For the two reset inputs the model gives a setup
arc against the clock, while the block bounds them by a maximum delay that ignores
clock latency, so the two are not compared.

`make reports` writes, for each mode and corner, the worst setup and hold paths
in full, the clock latency and skew, the slew, capacitance and fanout summary, and
in functional mode power with the workload's activity, into
build/firetail_rge/reports/release.

`make views-check` reads the views back as the chip would and compares them with
flat timing of the final database at the same budgets, port by port. The table and
its tolerances are in the run records (runs/views-readback.rst).
