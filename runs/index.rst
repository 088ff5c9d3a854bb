Runs
====

Each row is one run of the flow that decided something. WNS, TNS and hold are in
ns at the slow corner (setup) and the fast corner (hold), with the parasitics of
the stage reached. Area is standard-cell area in mm2 without macros. A record of
each run follows the table.

====  ==========  =========  ========  =======  ========  ======  ========  ===  =====  ===============================
run   commit      LANE_HYPS  stage     WNS      TNS       hold    overflow  DRC  area   record
====  ==========  =========  ========  =======  ========  ======  ========  ===  =====  ===============================
r01   c970b0c     8          synth     -0.75    n/a       n/a     n/a       n/a  1.52   r01-first-synthesis.rst
r02   0cd4af1     6          synth     0.01     n/a       n/a     n/a       n/a  1.38   r01-first-synthesis.rst
r03   c970b0c     8          place     -1.912   -263.4    -0.55   none      n/a  2.07   r03-first-placement.rst
r04   3528e0b     6          place     -0.146   -1.454    -0.46   none      n/a  1.82   r04-retimed-placement.rst
r05   3528e0b     6          cts       -0.470   -6.4      0.045   n/a       n/a  n/a    r05-clock-tree.rst
r05   3528e0b     6          groute    -0.594   -127.4    n/a     n/a       n/a  n/a    r05-clock-tree.rst
r06   75227af     6          place     -0.441   -6.573    -0.46   none      n/a  1.81   r06-operand-stage.rst
r07   cd26575     6          place     -0.262   -13.03    -0.46   none      n/a  1.83   r07-shadow-enable.rst
r07   cd26575     6          cts       -0.514   -85.1     0.042   n/a       n/a  n/a    r07-shadow-enable.rst
r08   b5d6a8a     6          place     -0.150   -1.535    -0.54   none      n/a  1.82   r08-registered-strobe.rst
r08   b5d6a8a     6          cts       -0.191   -1.9      0.043   n/a       n/a  n/a    r08-registered-strobe.rst
r09   c970b0c     8          route     n/a      n/a       n/a     n/a       0    n/a    r09-trial-route.rst
r10   b5d6a8a     6          groute    -0.863   -48.0     -0.019  none      n/a  2.05   r10-first-route.rst
r10   b5d6a8a     6          route     -0.494   n/a       +0.001  n/a       0    n/a    r10-first-route.rst
r10   b5d6a8a     6          final     -0.845   -15.8     +0.030  n/a       0    n/a    r10-first-route.rst
r11   6118a89     6          place     -0.061   -0.136    n/a     none      n/a  1.83   r11-release-groute.rst
r11   6118a89     6          cts       -0.058   -0.1      +0.050  n/a       n/a  n/a    r11-release-groute.rst
r11   6118a89     6          groute    -0.430   n/a       n/a     stopped   n/a  n/a    r11-release-groute.rst
r12   a29199b     6          groute    -0.480   n/a       +0.038  none      n/a  2.04   r12-release.rst
r12   a29199b     6          route     -0.198   -108.3    -0.048  n/a       0    n/a    r12-release.rst
r12   a29199b     6          final     -0.166   -0.195    +0.027  n/a       n/a  n/a    r12-release.rst
r13   fbd8f6f     6          final     -0.164   -0.193    +0.027  n/a       n/a  n/a    r13-r15-eco-and-second-release.rst
r14   eec4205     6          place     -0.343   -0.722    n/a     none      n/a  1.83   r13-r15-eco-and-second-release.rst
r14   eec4205     6          cts       -0.346   -0.7      +0.045  n/a       n/a  n/a    r13-r15-eco-and-second-release.rst
r14   eec4205     6          groute    -0.280   -9.1      -0.056  none      n/a  2.05   r13-r15-eco-and-second-release.rst
r14   eec4205     6          final     -0.031   -0.053    +0.033  n/a       n/a  n/a    r13-r15-eco-and-second-release.rst
r15   0bd0d53     6          final     +0.041   0         +0.033  n/a       0    2.05   r13-r15-eco-and-second-release.rst
r16   3f63697     6          final     +0.041   0         +0.033  none      0    2.05   r16-r19-release-runs.rst
r17   e8026c2     6          place     -0.074   -0.211    n/a     none      n/a  1.83   r16-r19-release-runs.rst
r17   e8026c2     6          cts       -0.111   -0.4      +0.045  n/a       n/a  n/a    r16-r19-release-runs.rst
r17   e8026c2     6          groute    -0.977   -9.6      +0.025  none      n/a  n/a    r16-r19-release-runs.rst
r17   e8026c2     6          final     +0.101   0         +0.037  n/a       0    2.05   r16-r19-release-runs.rst
r18   f20ab33     6          eco       n/a      n/a       n/a     n/a       n/a  n/a    r16-r19-release-runs.rst
r19   efaa918     6          final     +0.093   0         +0.037  n/a       0    2.05   r16-r19-release-runs.rst
r20   97771ff     6          place     -0.078   -0.815    n/a     none      n/a  1.83   r20-closure.rst
r20   97771ff     6          cts       -0.126   -0.6      +0.051  n/a       n/a  n/a    r20-closure.rst
r20   97771ff     6          groute    -0.133   -1.0      +0.052  none      n/a  2.06   r20-closure.rst
r20   97771ff     6          route     -0.004   n/a       +0.024  n/a       0    n/a    r20-closure.rst
r20   97771ff     6          final     -0.564   -3.1      +0.037  n/a       0    2.07   r20-closure.rst
r21   49c9425     6          groute    -0.133   -1.0      +0.052  none      n/a  2.06   r20-closure.rst
r21   49c9425     6          route     -0.004   n/a       +0.024  n/a       0    n/a    r20-closure.rst
r21   49c9425     6          final     -0.026   -0.0      +0.036  n/a       0    2.07   r20-closure.rst
r22   2ab3b1e     6          final     +0.064   0         +0.036  n/a       0    2.07   r20-closure.rst
r23   521826b     6          groute    -0.133   -1.0      +0.052  none      n/a  2.06   r20-closure.rst
r23   521826b     6          route     -0.004   n/a       +0.024  n/a       0    n/a    r20-closure.rst
r23   521826b     6          final     +0.064   0         +0.036  n/a       0    2.07   r20-closure.rst
r24   12a203b     6          groute    -0.133   -1.0      +0.052  none      n/a  2.06   r24-r25-release.rst
r24   12a203b     6          route     -0.004   n/a       +0.024  n/a       0    n/a    r24-r25-release.rst
r25   260efae     6          groute    -0.133   -1.0      +0.052  none      n/a  2.06   r24-r25-release.rst
r25   260efae     6          route     -0.004   n/a       +0.024  n/a       0    n/a    r24-r25-release.rst
r25   260efae     6          final     +0.064   0         +0.036  n/a       0    2.07   r24-r25-release.rst
r26   a67b2e7     6          place     +0.004   0.000     -0.46   none      n/a  1.85   r26-r29-release-1.0.1.rst
r26   a67b2e7     6          cts       -0.179   -0.3      +0.050  n/a       n/a  n/a    r26-r29-release-1.0.1.rst
r26   a67b2e7     6          groute    -0.057   -0.1      +0.042  none      n/a  2.08   r26-r29-release-1.0.1.rst
r26   a67b2e7     6          route     +0.156   n/a       +0.009  n/a       0    n/a    r26-r29-release-1.0.1.rst
r26   a67b2e7     6          final     +0.155   0         +0.033  n/a       0    2.08   r26-r29-release-1.0.1.rst
r27   a67b2e7*    6          groute    -0.050   -0.2      +0.050  none      n/a  2.08   r26-r29-release-1.0.1.rst
r27   a67b2e7*    6          route     +0.253   n/a       +0.008  n/a       0    n/a    r26-r29-release-1.0.1.rst
r28   9e8eb34     6          place     -0.144   -0.404    -0.46   none      n/a  1.85   r26-r29-release-1.0.1.rst
r28   9e8eb34     6          cts       -0.090   -0.1      +0.052  n/a       n/a  n/a    r26-r29-release-1.0.1.rst
r28   9e8eb34     6          groute    -0.050   -0.2      +0.050  none      n/a  2.08   r26-r29-release-1.0.1.rst
r28   9e8eb34     6          route     +0.253   n/a       +0.008  n/a       0    n/a    r26-r29-release-1.0.1.rst
r28   9e8eb34     6          final     +0.248   0         +0.032  n/a       0    2.08   r26-r29-release-1.0.1.rst
r29   a67b2e7     6          route     +0.253   n/a       +0.008  n/a       0    n/a    r26-r29-release-1.0.1.rst
r30   1a1d169     6          place     -1.027   -48.823   -0.46   none      n/a  1.85   r30-r34-release-1.0.2.rst
r30   1a1d169     6          cts       -0.107   -0.3      +0.050  n/a       n/a  n/a    r30-r34-release-1.0.2.rst
r30   1a1d169     6          groute    +0.025   0.0       +0.038  none      n/a  n/a    r30-r34-release-1.0.2.rst
r30   1a1d169     6          route     +0.269   n/a       -0.017  n/a       0    n/a    r30-r34-release-1.0.2.rst
r30   1a1d169     6          eco       +0.269   0         +0.031  n/a       n/a  n/a    r30-r34-release-1.0.2.rst
r33   3fd848d     6          place     -0.075   -0.090    -0.46   none      n/a  n/a    r30-r34-release-1.0.2.rst
r33   3fd848d     6          cts       -0.230   -0.5      +0.049  n/a       n/a  n/a    r30-r34-release-1.0.2.rst
r33   3fd848d     6          groute    +0.024   0.0       +0.020  none      n/a  n/a    r30-r34-release-1.0.2.rst
r33   3fd848d     6          route     +0.335   n/a       -0.008  n/a       0    n/a    r30-r34-release-1.0.2.rst
r33   3fd848d     6          eco       +0.335   0         +0.037  n/a       n/a  n/a    r30-r34-release-1.0.2.rst
r34   9a5ec33     6          final     +0.335   0         +0.037  n/a       0    2.08   r30-r34-release-1.0.2.rst
====  ==========  =========  ========  =======  ========  ======  ========  ===  =====  ===============================

Run r10 routed the r08 database with the back-end scripts of commit 19067b2, and
its final figures are sign-off's. DRC there is the sign-off deck's count on the
final GDS. Runs r10 and r11 give global-route setup after repair where a repair ran.

Runs r24 and r25 rebuilt r23's placed, clock-tree, global-route, routed and final
databases with the same checksums, so their flow figures are r23's. Sign-off did
not run in r24, so it has no final row.

r27 (a67b2e7*) ran the scripts of a67b2e7 with an earlier chain removal at
global route and earlier ECO scripts, at 4 threads. r29 rebuilt r28's databases to
the same checksums at 4 threads, so only its routed row is given. r26's and r28's
placement figures include the 40 fF buffer rule; their cell areas come from
sign-off (final) and from the stage reports less the macros (place, groute).

r30's placement WNS is the scan-enable bound to clock-gate enable pins (the core
clock group read -0.12 ns), which the clock tree stage repaired. Its last row is
the ECO stage's own measurement: sign-off, run again alone on its build after the
wrapper's sign-off step was killed for lack of memory, gave no verdict before the
machine was shut down.

r34 rebuilt r33's databases through detailed route to the same checksums, so only
its final row is given, which is sign-off's (cell area 2.0795 mm2 with the tie
cells).

Synthesis slack is the timing estimate of flow/synth_timing.tcl, with ideal clocks
and no wires. Placement hold is with ideal clocks, before the clock tree.
