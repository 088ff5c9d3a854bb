Release 1.0: runs r24 and r25
=============================

Release 1.0 hands `firetail_rge` to chip integration. It adds the hand-off views
with their read-back, the reports, the reset phase check and the integration
notes. No file that the build reads up to the final database changed after run
r23, and both runs below rebuilt r23's final database to the last digit.

Run r24: a fresh clone of 12a203b
---------------------------------

Run r24 was `make signoff` on a fresh clone of commit 12a203b, whose only change
from r23's commit was that the wrapper passed `--record --release` to sign-off.
The build passed in 4,819 s. Its routed, ECO and final databases have the same
checksums as r23's (6eeac41, 4c84ae9 and 73dbeac). Sign-off stopped at once::

   signoff        FAIL      0 s  SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Sign-off refuses to write its record in a release run, since a release run holds
its figures to the committed record. Commit 260efae therefore passes `--release`
alone, and `make record` writes the record in a run of its own. Scan shift, the
four-state check, the floorplan check and the clock report passed in r24.

The views, the read-back, the wrong-corner trial, the reports and the reset phase
check were first run in r24's clone, on its final database, at commits 260efae and
708eb1a. Their results below are from that clone unless r25 is named.

Views and their read-back
-------------------------

`make views` writes each corner in three OpenROAD sessions with that corner alone:
extraction and the functional constraints (52 s), the shift constraints (26 to
29 s) and the timing model (27 to 31 s). The abstract, the netlist and the layout
follow in one session (7 s).

The constraints of both modes are written with every port budget resolved to a
number at each corner. The budgets count from the mean clock arrival at the
registers, which the sign-off SDC names as a reference register's clock pin. The
resolved file takes the late arrival at that pin under each maximum delay and the
early one under each minimum, as the timer does. At the slow corner that is 2.1672
and 1.9608 ns for `core_clk` and 0.6743 and 0.6101 ns for `reg_clk`, so a sample
input's 2.45 ns budget becomes 4.6172 ns of input delay from the port, and the
MAC outputs' 3.5 ns becomes 1.3328 ns of output delay.

`make views-check` compares, port by port, the worst setup and hold slack from
each input and at each output:

- the final database with the sign-off constraints, against the hand-off netlist
  and SPEF with the resolved constraints in a plain OpenSTA session, in both modes
  (within 1 ps);
- the final database with the resolved constraints and no derate, against the LEF
  abstract and the timing model in a wrapper, at the same budgets and driver and
  load (within 10 ps, or 40 ps on the five inputs whose nets inside the block load
  the driver with 83 to 187 fF);
- the same with the sign-off's 5% derate, shown and not judged.

It also checks that the abstract's pins are the database's, that the obstructions
cover Metal1 to Metal5 only, that VDD and VSS lie on TopMetal1 alone and that
TopMetal2 is unused, and that the stream holds each via as often as the database
routes it (821,190 in 15 kinds) and both memories' layouts. The table is
runs/views-readback.rst, written by the read-back of run r25.

Three faults were found and mended on the way, each against r23's database:

- write_timing_model counts the output load into each clock-to-output arc before
  adding its own load table. With `set_load` in the characterizing session the
  model's outputs read 0.09 to 0.11 ns late. The model is now characterized
  without loads.
- With no driving cell, the clock port's slew is zero and the first clock buffer
  0.045 ns faster than with the budgets' `sg13g2_buf_2`. The functional session
  now writes the slews that the driving cells give at every input, and the model
  is characterized with them.
- The abstract's obstructions ended at the layout's bounding box, 10 um short of
  the east and north edges, and TopMetal1 was obstructed over the supply pins. They
  now cover the whole L on Metal1 to Metal5.

The model carries no on-chip variation, since write_timing_model sets derates
aside. With the sign-off's 5% derate applied at the chip, its input setup and hold
slack read up to 0.23 ns better than flat timing at the slow corner and 0.09 ns at
the fast corner. Its clock-to-output arcs take the derate and agree within 2 ps.
The integration notes say so.

Wrong-corner trial
------------------

`make views-check WRONG_CORNER=1` reads each corner's model from the other corner.
It failed as it should, with 616 disagreements::

   Read-back: FAIL, 616 disagreements.
   mac_data[*]       output     hold      0.6374    -0.8548     -1.6644
   mac_data[*]       output     setup     2.5069     4.2051     +1.6982
   reg_addr[*]       input      hold      1.3887     0.5576     -0.9047
   smp_i[*]          input      setup     2.5840     2.5313     -0.5930

The stream check was seen to fail once on a copy of r23's stream with the shapes of
one via cell and the layout of the two-port memory removed::

   FAIL cell VIA_Via2_YX is empty
   FAIL RM_IHPSG13_2P_256x32_c2_bm_bist has no layout below its outline

Reports
-------

`make reports` took 806 s from an empty folder, 538 s of it for the
workload's gate-level run under Verilator. Every one of 367,981 pins took its
activity from that run. Excerpts, functional mode::

   timing, slow_1p08V_125C, setup
   core_clk              0.064        0.000          0
   reg_clk               7.475        0.000          0
   design                0.064        0.000          0

   timing, fast_1p32V_m40C, hold
   core_clk              0.036        0.000          0
   reg_clk               0.073        0.000          0

   clock, slow_1p08V_125C
   clock     sinks       pins earliest     mean   latest   spread
   core_clk  registers  16061    2.046    2.167    2.372    0.326
   core_clk  memories      10    2.151    2.163    2.209    0.058
   reg_clk   registers     69    0.645    0.727    0.833    0.189
   worst clock pin slew 0.067 ns

   electrical, slow_1p08V_125C
   max_slew             0.177 ns     0.595 ns          0
   max_capacitance      6.221 fF   300.000 fF          0
   max_fanout             -15            8            64

   power, slow_1p08V_125C: 85.4 mW; fast_1p32V_m40C: 128.3 mW

The worst setup path runs from `u_power.writeback_stall_reg` to the enable of a
lane's accumulate clock gate, and the worst hold path from
`u_capture.write_address[3]_reg` to a capture memory's address, as in sign-off.
The timer counts antenna diodes as fanout: the 64 pins over 8 drive 18 or 19
diodes each, and none is over 8 without them. The typical corner, which sign-off
uses for power, is not in the reports. Run by hand once with the same activity it
gave 104.3 mW, against sign-off's 104.5 mW.

Reset phase check
-----------------

`make reset-phase` on r24's final database passed 38 of 38 phases (Verification,
"Register resets with delays").

Run r25: the release run
------------------------

Run r25 was `make signoff` on a fresh clone of commit 260efae, with the Makefile's
defaults and no other sign-off beside it. Sign-off ran with `--release`, so it would
have failed on any pending row, and its record check held the main figures to
runs/signoff.csv as r23 wrote it. Every database from placement to the final one
has r23's checksum. The final stream has the same size as r23's and differs in
2,688 bytes, the first of them in the library's date. The wrapper's summary::

   sign-off of 260efae in 96 min
   checkout       PASS      0 s  commit 260efae
   build          PASS   4342 s  synthesis to GDS and views
   signoff        PASS   1076 s  SIGNOFF PASS firetail_rge: 31 passed; not applicable: frozen, rebuilt, levels
   scan_shift     PASS     72 s  every chain shifts intact
   xcheck         PASS     93 s  no unknown output after reset, RTL and netlist
   floorplan      PASS      8 s  check_floorplan: all passed
   clock_report   PASS     69 s  skew and insertion delay within limits
   views_check    PASS    151 s  Read-back: PASS., layout stream matches the database
   overall PASS

Sign-off's figures::

   PASS  record       18 of 18 items passed, 0 s
   setup_slack_ns=0.063724 hold_slack_ns=0.036405 power_mw=104.47 die_area_um2=5.9631e+06
   synth_cells=83833 timed_endpoints=71347 slot_cycles_x_lane_hyps=33504

The sign-off took 1,076 s against r23's 3,423 s, most of the difference in DRC
(867 s against 3,202 s). No other sign-off ran beside it, though a CI run and the
reset phase check of r24's clone did. The cause of the difference was not looked
into.

After r25, its clone was brought to commit 708eb1a and `make views`, `make
reports`, `make reset-phase` and `make pin-table` ran there as the README gives
them. All passed. The reports gave r24's figures (setup +0.064 ns, hold +0.036 ns,
85.4 and 128.3 mW with all 367,981 pins annotated), the reset phase check passed
38 of 38 phases, and the pin table came out equal to the committed one.

`make views` had rebuilt the block views there although nothing had changed. The
views' script copied the final stream with its date, which left the copy older than
the timing models made after it. Commit fc58e01 dates the copy afresh. In the same
clone at fc58e01, `make views` rebuilt the block views once, with the abstract and
the netlist equal to r25's byte for byte, and a second `make views` did nothing.
`make views-check` then passed, and a second call did nothing.

.. image:: r25-final.png
