Release run to GDS and sign-off
===============================

`make signoff` from a clean checkout of commit a29199b (frozen RTL, the ECO and
global-route changes that followed runs r10 and r11), with ROUTE_SLACK_LIMIT=-1.5
and 8 threads. The build took 71 minutes from synthesis to GDS and views, and
`signoff run` then read the result in both modes at the three corners.

.. image:: r12-final.png

=====================================  ==========  =========  ==========
figure                                 global      detailed   after ECO
=====================================  ==========  =========  ==========
setup WNS (slow), ns                   -0.480      -0.198     -0.166
setup TNS (slow), ns                   n/a         -108.3     -0.2
hold WNS (fast), ns                    +0.038      -0.048     +0.027
slew and capacitance pins over         n/a         7          7
router violations                      n/a         0          0
antenna violations                     0           0          0
run time                               826 s       2,409 s    345 s
=====================================  ==========  =========  ==========

Global routing had no overflow with every Metal3 track given to it. Antenna repair
there took four rounds (247 violations, then 37, 14, 2 and 1). Detailed routing
needed two antenna rounds. Standard-cell area was 2.04 mm2 after global route, and
utilization 54.89% after placement.

From the ECO's log::

   before: setup -0.198 ns, hold -0.048 ns, 7 slew and capacitance violations, 2 clock leaves with slow sinks
   2 clock leaf buffers added for slow sinks
   18 nets over the fanout limit only are held
   after: setup -0.166 ns, hold 0.027 ns, 7 slew and capacitance violations

Sign-off
--------

The sign-off command was killed by the kernel's out-of-memory killer (8.4 GB
resident) while its DRC ran, with two more sign-off runs and an ECO on the machine
at the same time, so it gave no verdict, and DRC, the faults check and the record
did not run. The checks that had finished:

================  ==================================================================
check             result
================  ==================================================================
lvs, antenna,     passed (LVS with the memories as black boxes)
routing
clocks            passed (the clock slew misses of r10 are gone)
gatesim           24 of 24 runs passed on the synthesized and final netlists
power             passed, 96.9 mW with the workload's activity
ir                passed, 1.29 mV (0.11%) worst on VDD and 1.28 mV on VSS, with
                  ideal supplies on the TopMetal1 pins
placement, grid,  passed
macros, equiv,
structure,
crossings,
parasitics,
corners
bench, coverage,  passed
mutants
slack             setup -0.166 ns, 2 of 33,182 endpoints, TNS -0.195 ns, worst
                  `u_detector.peak_wc[2]` to `u_estimator.log_power_held[2]`;
                  hold met
electrical        one memory input over its slew limit (bank 2 B_DIN[7], 0.623 ns
                  against 0.595 ns) and six outputs over 300 fF at the slow corner
                  (worst place33225/X, 349 fF)
rtl               registers not paired with the RTL, as in r10
drc, faults,      not run (killed)
record
================  ==================================================================

The project's scripts ran after it:

================  ==================================================================
script            result
================  ==================================================================
scan_shift        passed, 7 core chains of 2,292 or 2,293 flops and one register
                  chain of 69
check_floorplan   passed
clock_report      failed, core skew 0.609 ns at the slow corner (insertion 2.641 ns)
                  on the final database, against 0.358 ns after the tree
xcheck            the RTL run passed; the synthesized netlist drove mac_valid
                  unknown from 5.0 us, once traffic started
================  ==================================================================

The rtl check's cause was found after this run. Synthesis merged equal flops with
a reset (`u_capture.fill_buffer` into `write_buffer`, the banks' `hold_capture`
and `noise_pending`), and the check finds no partner for a merged RTL register
and fails every register that reads it. Commit d364200 keeps flops with a reset
apart until mapping (10 more cells), and rtl and equiv then passed on its placed
database.

The electrical misses are nets that repair_design leaves over the limit. The ECO
now upsizes the driver of each net still over a limit.
