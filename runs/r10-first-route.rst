First route to GDS and first whole sign-off
===========================================

The clock-tree database of run r08 (commit b5d6a8a, before the prefix adders) was
taken through global route, detailed route, ECO and finish with the back-end
scripts of commit 19067b2 (8 threads, 65 minutes), and `signoff run` read the
result. The routing bar was lowered to -1.0 ns for this trial. This run is the
evidence for the global-route bar of -0.5 ns, the ECO changes of commit a29199b
and the pending rows of that commit.

.. image:: r10-final.png

=====================================  ==========  =========  ==========
figure                                 global      detailed   after ECO
=====================================  ==========  =========  ==========
setup WNS (slow), ns                   -0.863      -0.494     -0.845
setup TNS (slow), ns                   -48.0       n/a        -15.8
hold WNS (fast), ns                    -0.019      +0.001     +0.030
slew and capacitance pins over         n/a         18         29
router violations                      n/a         0          0
antenna violations                     n/a         0          0
run time                               311 s       2,182 s    about 12 min
=====================================  ==========  =========  ==========

Global routing had no overflow. Standard-cell area was 2.05 mm2 after global
route. From the ECO's log::

   before: setup -0.494 ns, hold 0.001 ns, 18 slew and capacitance violations
   setup: -0.494 ns is beyond an ECO and is left as it is
   after: setup -0.845 ns, hold 0.030 ns, 29 slew and capacitance violations

Global route read 0.37 ns worse than the extracted detailed route, so the bar for
starting detailed routing is now -0.5 ns at global route.

The ECO lost 0.35 ns. Its repair_design buffered nets that break only the fanout
limit of 8, which the timer reaches by counting antenna diodes as loads, and the
new buffers sat on the detector's read registers (`u_detector.peak_wc` and
`peak_wr` behind `det_rd_data`) and on the lanes' operands. The ECO now holds
such nets. Rerun on the same routed database with that change alone, the ECO
ended at -0.331 ns setup and +0.030 ns hold, with the same 18 slew and capacitance
pins.

Sign-off
--------

`signoff run signoff/firetail_rge.toml` on the final database (both modes, three
corners). The pending file of the time listed every layout check as not run, so
each check that passed is reported as a failing stale row.

===========  ========================================================================
check        result
===========  ========================================================================
drc          passed (the kit's deck, memories as black boxes, density not checked)
lvs          passed
antenna      passed
routing      passed
placement    passed
grid         passed
macros       passed
parasitics   passed
corners      passed
equiv        passed (functional mode)
structure    passed
crossings    passed
bench        16 of 16 runs passed; coverage and mutants passed
slack        setup -0.845 ns, 54 of 33,113 endpoints, TNS -15.8 ns, worst
             `u_estimator.peak_code[2]` to `u_detector.peak_wc[29]`; hold met
electrical   18 slew pins over at the slow corner (worst 2.83 ns against 2.51 ns), 10
             capacitance pins over (worst 402 fF against 300 fF, an ECO buffer)
clocks       clock slew 178 ps against 150 ps at two registers of bank 2
             (`noise_word[19]`, `noise_word[20]`) at the typical corner
gatesim      the synthesized netlist passed every run; the final netlist failed every
             run on the bench's check that scan_out stays low in functional mode
power, ir    not measured, since the workload run on the final netlist failed on the
             same check
rtl          registers not paired with the RTL (4,575 unmatched, one differing,
             `u_capture.write_ready`)
===========  ========================================================================

The two registers with slow clocks hang on a leaf buffer south of the bank 2 and
3 channel, and the leaf reaches them round the channel's mouth (227 ps at the slow
corner, against 140 ps for the next register). The ECO now gives clock sinks over
170 ps a buffer beside them.

The scan_out check was the bench's own. The RTL ties scan_out low, and on the final
netlist scan_out carries the last flop of each chain, so the check was removed.

The rtl check's failure is not explained yet. The final netlist is equal to the
synthesized one (equiv) and the synthesized netlist passes every bench run.
