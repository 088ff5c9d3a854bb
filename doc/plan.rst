Firetail-RGE specification
==========================

Firetail-RGE is the ranging and power-control estimator of a point-to-multipoint
microwave hub baseband. One instance serves one sector. For every terminal that
answers in a contention slot it reports the timing advance, the power step and the
frequency offset that close the terminal's loop. The block is `firetail_rge`, one
flat level on IHP SG13G2 with six SRAM macros, clocked at 143 MHz (7.0 ns) in the
core domain and 50 MHz in the register domain.

Ports and registers are listed in the interface reference. This
manual gives the function, the number formats, the timing of a slot, the clocking
and the physical plan. The bit-exact reference model is `model/firetail_model.py`.

RTL freeze was declared at commit 6118a89, the first release run (r11). Later RTL
changes need a reason from a report, a review or a failing test. One has
followed, for the failing four-state check of the synthesized netlist: the
sequencer's pass base, read word and word offset take the core reset.

Slot flow
---------

The upstream demodulator opens a slot with `slot_strobe` high for a cycle and then
delivers 512 complex samples on `smp_i` and `smp_q`, one in each cycle in which
`smp_valid` is high. The first valid sample at or after the strobe is sample 0.
Samples 0 to 383 carry the two repetitions of a 96-chip code at two samples a
chip, and samples 384 to 511 cover 128 half-chip hypotheses of delay.

A slot passes through five steps:

1. Capture packs two samples a word into one of two capture buffers.
2. Correlation runs the eight code lanes over the buffer in `ceil(128 / LANE_HYPS)`
   passes. Each pass drains I and Q sums per repetition into the power unit,
   which writes `I^2+Q^2` into the power banks and adds the two repetitions.
3. Detection scans the banks, forms each code's noise floor and threshold, and
   keeps up to four peaks per code with their neighbours' power.
4. Estimation re-correlates each peak per repetition on the same buffer, takes the
   phase of each repetition with a CORDIC, interpolates the fractional delay with
   a Goldschmidt divide, and forms log power and power step.
5. Each peak leaves as one 64-bit record on the MAC link.

Capture of the next slot runs in the other buffer while the current one is
correlated. Correlation of the next slot runs while the current slot is detected
and estimated.

Number formats
--------------

All arithmetic is two's complement or unsigned integer with truncation (the low
bits are dropped and the result rounds toward minus infinity). The only rounded
operation is the fractional-delay divide.

Samples
~~~~~~~

`smp_i` and `smp_q` are 12-bit two's complement. Sample `n` of a slot is the pair
`(i[n], q[n])`. Capture word `k` holds samples `2k` (bits 23:0) and `2k+1`
(bits 47:24), each as `{q, i}` with `i` in the low 12 bits. Bits 63:48 are zero.

Codes
~~~~~

Lane `l` correlates against code `l`. The code is produced by an 11-bit Fibonacci
LFSR with state `s[10:0]`, loaded with the slot's seed `SEED[l]` (register
`CODE[l]`). At step `k` the chip bit is `c[k] = s[0]` and the next state is
`{s[0] ^ s[2], s[10:1]}` (polynomial x^11 + x^2 + 1, maximal length). The code is
`c[0]` to `c[95]`, and the LFSR is reloaded with the seed at each repetition, so
both repetitions use the same 96 chips. Chip bit 0 multiplies a sample by +1 and
chip bit 1 by -1. A seed of 0 gives an all-zero code.

Correlation
~~~~~~~~~~~

For hypothesis `h` (0 to 127) and repetition `r` (0 or 1), the sums of code `l` are

.. code-block:: text

   I[l][h][r] = sum over m = 0..191 of  i[h + 192r + m] * chip_l(m >> 1)
   Q[l][h][r] = sum over m = 0..191 of  q[h + 192r + m] * chip_l(m >> 1)
   chip_l(k)  = +1 if c_l[k] = 0, else -1

The sums are 20-bit two's complement. Their largest magnitude is
192 x 2048 = 393,216, below 2^19, so they never wrap.

Power
~~~~~

The power of one repetition drops the low 8 bits of the squared magnitude:

.. code-block:: text

   P[l][h][r] = (I^2 + Q^2) >> 8          (32 bits)
   W[l][h]    = P[l][h][0] + P[l][h][1]   (32 bits, the bank word)

At full scale `I^2 + Q^2` is 3.09e11 (39 bits), the shifted value 1.21e9 and the
bank word 2.42e9, below 2^32, so the sum never wraps.

Noise floor and threshold
~~~~~~~~~~~~~~~~~~~~~~~~~

For each code, `SUM[l]` is the 39-bit sum of `W[l][h]` over all 128 hypotheses.

.. code-block:: text

   FLOOR[l] = SUM[l] >> 7                    (32 bits, the mean word)
   LEVEL[l] = (FLOOR[l] * THRESH[l]) >> 4    (36 bits)

`THRESH[l]` is 8-bit unsigned with four fractional bits (0x40 is 4.0).

Peaks
~~~~~

Hypothesis `h` of code `l` is a peak when all of the following hold:

- `W[h] > LEVEL`
- `W[h] > W[h-1]`, or `h` is 0
- `W[h] >= W[h+1]`, or `h` is 127

On a plateau of equal words the first hypothesis is the peak. The first four peaks
of each code in order of increasing `h` are kept, and each further peak adds one
to `PEAK_DROP_COUNT`. A kept peak stores `h` and three words: `WL = W[h-1]`,
`WC = W[h]` and `WR = W[h+1]`, where a missing neighbour (at `h` = 0 or 127) is
taken as `WC`. The scan window restarts at each code.

Fractional delay
~~~~~~~~~~~~~~~~

With `a = WC - WL` and `b = WC - WR`, both non-negative by the peak rule, the
parabolic interpolation of the peak position is `(a - b) / (2(a + b))` hypotheses.
It is reported in units of 1/256 hypothesis:

.. code-block:: text

   T    = 256 * |a - b|                     (41 bits)
   D    = a + b                             (33 bits)
   q    = floor((T + D) / (2D))             (0 to 128, nearest, halves up)
   FRAC = q if a >= b, else -q              (9-bit two's complement)
   FRAC = 0 when D = 0

`q` is `128|a - b| / (a + b)` rounded to the nearest integer with halves rounded
up. The hardware computes it with a Goldschmidt division, described under the
estimator below, followed by a remainder check that makes the result exact.

Phase and frequency offset
~~~~~~~~~~~~~~~~~~~~~~~~~~

Angles are 16-bit binary angles, one turn being 2^16. The phase `z` of a vector
`(x0, y0) = (I, Q)` is computed by 14 iterations of a vectoring CORDIC on 23-bit
two's complement values:

.. code-block:: text

   if x0 < 0:  x, y, z = -x0, -y0, 0x8000
   else:       x, y, z =  x0,  y0, 0x0000
   for j in 0..13:
       if y >= 0:  x, y, z = x + (y >>> j), y - (x >>> j), z + A[j]
       else:       x, y, z = x - (y >>> j), y + (x >>> j), z - A[j]
   z is kept modulo 2^16

`>>>` is an arithmetic shift right. The angle table is
`A[j] = round(65536 * atan(2^-j) / (2 pi))`:

====  =====  =====  =====  =====  =====  =====  =====  ====  ====  ====  ====  ====  ====
j     0      1      2      3      4      5      6      7     8     9     10    11    12    13
A[j]  8192   4836   2555   1297   651    326    163    81    41    20    10    5     3     1
====  =====  =====  =====  =====  =====  =====  =====  ====  ====  ====  ====  ====  ====

The phase step is `PSTEP = (z[1] - z[0]) mod 2^16`, read as 16-bit two's
complement, where `z[r]` is the phase of `(I[r], Q[r])` of the peak. The
repetitions start 192 samples apart, so the frequency offset is
`PSTEP * fs / (65536 * 192)` for a sample rate `fs`.

Log power and power step
~~~~~~~~~~~~~~~~~~~~~~~~

`LOGP` approximates `256 * log2(WC)` by the position of the leading one and the
eight bits below it:

.. code-block:: text

   LOGP = 0                                   when WC = 0
   LOGP = 256 * m + ((WC << (31 - m)) >> 23) & 0xFF
                                              where m is the leading one's position

`LOGP` is 13-bit unsigned. The power step is `TARGET - LOGP`, saturated to the
13-bit two's complement range -4096 to 4095. One unit is 1/256 of a factor of two
in power (about 0.0118 dB).

Records
~~~~~~~

Each kept peak gives one 64-bit record:

=======  ======  ===========================================================
bits     field   meaning
=======  ======  ===========================================================
63:61    CODE    code (lane) index
60:59    PEAK    peak index within the code, 0 for the lowest `h`
58       TAG     bit 0 of the number of slots detected since the core reset
57:51    HYP     hypothesis `h`
50:42    FRAC    fractional delay, 1/256 hypothesis, two's complement
41:26    PSTEP   phase step between repetitions, binary angle
25:13    LOGP    log power of `WC`
12:0     STEP    power step, two's complement, saturated
=======  ======  ===========================================================

The timing advance of the terminal is `HYP + FRAC/256` half-chips. Records of one
slot leave in order of peak index, and within one peak index in order of code. A
slot with no peaks gives no record. The first slot after a core reset has TAG 0.

Units
-----

Capture
~~~~~~~

Capture keeps the state of each of the two buffers (free, filling, full, in use
by correlation or estimation) and its word count. A strobe opens the lowest-index
free buffer, and in the next cycle the eight `CODE` registers are copied into that
buffer's configuration shadow, so later writes apply from the next slot. Two samples are
packed into a word, which is written when its second sample arrives. Samples are
ignored while no slot is filling and after the 512th sample of a slot.

Capture has priority on the buffer's single port. At one sample a cycle it writes
every second cycle.

Sequencer and stall
~~~~~~~~~~~~~~~~~~~

The sequencer correlates slots in the order of their strobes. Correlation of a
slot starts once its capture has begun and the previous slot's last bank
write-back is done. A strobe that discards a slot whose correlation has started
abandons that correlation in the next cycle. No correlation starts in a cycle that
applies an abandon, and a correlation that is being abandoned is not abandoned
again, so the slot that the last of several consecutive strobes opens starts in
the cycle after the abandon. Pass `p` places hypothesis `h = p * LANE_HYPS + j` in slot `j`
of every lane, and a slot whose hypothesis is above 127 stays idle (no
accumulation, drain or write). Pass `p` reads words `floor(p * LANE_HYPS / 2)`
to `min(255, floor((p * LANE_HYPS + LANE_HYPS + 382) / 2))`.

The read pipeline from buffer to accumulator has fixed latency:

=====  =========================================================
edge   stage
=====  =========================================================
t      the capture buffer registers the read address
t+1    read data registered beside the macro
t+2    broadcast register at the root of the sample tree
t+3    lane operand register
t+4    accumulator written
=====  =========================================================

The read data register takes the macro output with no logic ahead of it, because
the macro's clock-to-output is 5.2 ns at the slow corner.

One signal, `stall`, is formed in each cycle from registered state. In that same
cycle it freezes every lane, the correlation read address and read pipeline, and
the whole bank pipeline. It is the OR of two causes, neither of which is frozen by
it, so every stall ends:

- Buffer occupancy: the next word of the correlating slot is not written yet, or
  capture writes the correlating slot's buffer in this cycle.
- Bank write-back: the bank pipeline's next write is a word of the current slot
  that the previous slot's detector has not scanned yet.

No macro read is issued in a stalled cycle. A read of a capture buffer issued
before a stall keeps its data on the macro output, because nothing else reads
that buffer meanwhile. A bank read issued before a stall is kept in a two-entry
holding register beside the macro, taken in order once the stall ends, so that
the detector can use the bank's read port during the stall.

Lanes
~~~~~

Each lane has its LFSR and a chip delay line, and `LANE_HYPS` slots of I and Q
accumulators (20 bits). Slot `j` of lane `l` adds or subtracts each sample of its
window according to `chip_l`, two samples a cycle. At the end of a repetition's
window (which can fall between the two samples of one word), the slot's sums move
to its drain register pair and the accumulator restarts.

Power unit
~~~~~~~~~~

Bank `b` (0 to 3) holds codes `2b` and `2b+1` at address `{code[0], h[6:0]}`. Port
A reads and port B writes. Each bank pipeline takes one drained pair a cycle from
the drain registers of its two lanes, squares and shifts, and for repetition 0
writes `P` to the bank. For repetition 1 it reads the word, adds `P`, writes the
sum back and adds it to the code's noise sum. Port A is shared with the detector,
and the bank pipeline has priority on it.

Detector
~~~~~~~~

When the last write-back of a slot is done, and the estimator has released the
peak store of the previous slot, the detector scans the four banks in parallel,
hypothesis by hypothesis with both codes of a bank at each step (256 reads a
bank). It forms `LEVEL` from the noise sums, applies the peak rule, and writes up
to four peaks per code into the 32-entry peak store. `TARGET` is copied into the
slot's context when its scan starts, so a later write applies from the next slot.

Estimator
~~~~~~~~~

The estimator re-correlates, in up to four passes over the slot's buffer, the
k-th peak of every code in pass k, with one engine per code. Each engine keeps
the four sums `I[0], Q[0], I[1], Q[1]` of its peak's hypothesis, computed exactly
as in correlation. At the end of a pass the sums move to a one-pass store, and
the arithmetic unit forms each peak's record (at most 32 cycles a peak) while the
next pass runs. The buffer is released when the last pass ends, and the peak store
when the last record of the slot has entered the record FIFO.

The arithmetic unit has two 14-iteration CORDICs, one per repetition, each doing
one iteration a cycle. Note that the CORDIC gives the zero vector the angle 18181
(the sum of the table), not 0, and that `x0 = 0` takes the non-negative branch.

The divide works on 24-bit words. `D` is normalized to `d` in [1, 2) with 23
fraction bits, and `T` is shifted by the same amount into a word with 15 fraction
bits. An 8-bit reciprocal seed `F` (value `F/256`) is looked up in a 16-entry table
indexed by the four bits below the leading one of `d`:

=====  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
index  0    1    2    3    4    5    6    7    8    9    10   11   12   13   14   15
F      248  234  221  210  200  191  182  174  167  161  155  149  144  139  134  130
=====  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===

Each entry is 256 over the middle of its interval, rounded. The first iteration
multiplies both `n` and `d` by the seed, the second multiplies `n` by `2 - d`, and
every product is truncated to 24 bits. `t` is the integer part of `n`, the
quotient estimate of `T / D`. The seed error is at most 1/32, so the estimate lies
between 0.25 below and 2^-13 above the true quotient, and both corrections below
occur. The remainder check `R = T - t * D` corrects `t` by one step down
when `R < 0` and up when `R >= D`, which gives `floor(T / D)` exactly because the
estimate is within one of it. Then `q = (t + 1) >> 1`. The method is the
remainder-based rounding of multiplicative division described in the reference
thesis on rounding methods for Goldschmidt division (chapter 1, the traditional
rounding of multiplicative algorithms).

Records wait in a 16-entry record FIFO for the MAC link, and STATUS bit 5 is set
while any entry holds a record. When the FIFO is full the estimator stops, and
back-pressure then reaches correlation through the detector and the write-back
stall, and finally capture, which overruns.

Register port and configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register file lives in the core domain. The register-domain side registers the
port's inputs, passes the request through a two-flop synchronizer into the core,
which performs the access in one cycle, and returns the acknowledge through a
two-flop synchronizer. The full protocol and the reset behaviour are in the
interface reference.

Error cases
-----------

========================  ==============================================  ================
case                      behaviour                                       counter
========================  ==============================================  ================
strobe, no free buffer    the new slot is dropped, its samples ignored    OVERRUN_COUNT
strobe before sample 512  the filling slot is discarded, its correlation  SHORT_COUNT
                          abandoned if started, and the strobe opens a
                          new slot
more than four peaks      later peaks of that code are not kept           PEAK_DROP_COUNT
MAC back-pressure         the record FIFO fills and the block stalls
                          upstream, ending in overruns
========================  ==============================================  ================

A discarded slot gives no records. Its buffer is freed at the strobe, bank words
it wrote are overwritten by the next slot, and it does not change `TAG`.

Slot budget
-----------

`slot_cycles` counts, for each slot, the core cycles from its last sample to the
acceptance of its last record with `mac_ready` high, and the figure is the largest
over the workload. The workload sends worst-case slots (four peaks on every code)
at one sample a cycle, one strobe every `48000 / LANE_HYPS` cycles, and must see no
overrun. The goal is `slot_cycles * LANE_HYPS` at most 48,000. The estimate below
takes no credit for correlation that overlaps capture.

`LANE_HYPS` is 6, the lowest legal value. The requirements' estimate of about
31,000 cells cannot be reached at any legal value, since at 6 the eight lanes
alone synthesize to 32,410 cells and the power unit to 20,835, and the block to
83,970 cells besides its six memories, before the layout's tie cells
(flow/report_units.py on the synthesized netlist of run r34).
Every scan flop has a reset pin, so each of the 13,800 flops without a reset holds
it with a tie cell of its own, and the layout carries about 14,400 tie cells as a
known area cost (about 0.1 mm2). The workload run of the bench measured `slot_cycles`
5,584 at commit 3528e0b, which gives 33,504 against the goal.

=========  ===============  ==========  ====  ===============  =========  =====  =====
LANE_HYPS  passes x cycles  drain tail  scan  re-correlation   estimator  total  limit
=========  ===============  ==========  ====  ===============  =========  =====  =====
6          22 x 199         24          266   4 x 260          256        5,970  8,000
8          16 x 201         32          266   4 x 260          256        4,820  6,000
12         11 x 203         48          266   4 x 260          256        3,850  4,000
=========  ===============  ==========  ====  ===============  =========  =====  =====

Clocks, resets and test
-----------------------

`core_clk` (7.0 ns) and `reg_clk` (20.0 ns) are asynchronous. Each reset is
asserted asynchronously and released through a two-flop synchronizer in its own
domain. `test_mode` selects the raw reset in place of each synchronizer's output.

Clock gates are instances of `sg13g2_slgcp_1` behind the wrapper `ft_clock_gate`,
with `scan_en` on the test input, so every gated register shifts in scan mode.
The lanes' accumulators, drain registers and the bank pipeline are gated by the
stall, so the stall reaches a few hundred gate enables rather than every flop.

Full scan uses eight chains, seven in the core domain and one in the register
domain. No chain mixes domains or ends on a synchronizer's first stage. In the
`shift` mode both clocks run at 40 ns with `scan_en` and `test_mode` high.

Core-domain skew must stay within 0.6 ns and insertion delay within 2.7 ns at the
registers and macro clock pins. The tree is built by the project's own stage, in
regions of eight by bisection with repeaters on long edges. The sinks inside each
channel between facing memories, the memories' own clock pins among them, get a
tree of their own, fed from the channel's open end by a branch of the root. A
leaf that mixed them with sinks beyond the memories reached them round the
memories and set the skew of run r15 (0.691 ns). A clock gate is cloned into
parts that each span at most 400 um, down to single registers. Early branches are
then padded towards the latest arrival in two passes.

Floorplan
---------

The outline is an L: a box with its north-east quarter removed for the
demodulator's equalizer memory. The box and the core are derived from the first
synthesis at 53% starting utilization (standard cells and macros over the L's
core area).

- The two capture buffers stand as a facing pair at the east end of the south
  arm, below the notch. Samples enter on both notch faces near the inner corner.
- Banks 0 and 1 stand below the capture pair, against the south-east corner, as
  the second facing pair, beside lanes 0 to 3. Banks 2 and 3 stand at the north
  end of the west arm as the third pair, beside lanes 4 to 7.
- Each facing pair has a 120 um channel: 20 um halos on each macro and 80 um of
  rows between them. The read-data registers and the driver of every memory input
  that serves one channel alone (write data and address registers, address
  multiplexers, and tie cells shared by up to eight neighbouring pins) sit in
  these rows in front of their pins. Each net between the channel and the rows
  beyond leaves through the channel's open end and has a repeater there.
- The MAC link and slot strobe use the west edge, the register port and test
  ports the south edge. No macro lies against the west or south edge.
- Every input that a register uses drives one buffer beside its pin, so the
  chip's driver sees a short net on every port. A buffer that the placer's own
  repair had set on a long input net, away from its pin, is removed first, since
  buffer_ports passes over an input that already drives a buffer. When a memory
  input's loads lie on two macros of a channel, its driver takes the rows of the
  first of them by name.

The outline was derived from the synthesized netlist after the scan swap and is
frozen. The box keeps an aspect of 2400 to 1860, the notch is half the box in each
direction, and the south arm is at least 930 um deep. For the netlist of run r08
(cells 1.740 mm2 after the scan swap, macros 0.571 mm2) 53% gives the frozen
outline in the table below, inside a core margin of 21 sites and 3 rows.

==========================  ======================
box (width x height)        2772.48 x 2150.82 um
notch (width x height)      1386.24 x 1073.52 um
box area                    5,963,105 um2
L area                      4,474,949 um2
core area                   4,369,166 um2
==========================  ======================

Signals route on Metal2 to Metal5, with Metal1 left to pin access and rails.

Power grid
----------

The grid has Metal1 rails on every row, strapped by 2.2 um TopMetal1 stripes every
75.6 um, which are the block's VDD and VSS pins, with via stacks from Metal1 to
TopMetal1. Metal5 is not used over the rows, because it would run along the rails
and block their via stacks. Each SRAM's VDD!, VDDARRAY! and VSS! pins run upright
on Metal4 and are crossed by 4 um Metal5 stripes every 20 um, joined to TopMetal1.
TopMetal2 is left to the chip.

At about 50 mW the block draws some 42 mA at 1.2 V. A Metal1 rail fed every
75.6 um then drops about 0.02 mV and its via stack about 0.1 mV, so the drop is
set by the TopMetal1 straps and the chip's connection to them. Static IR drop must
stay within 3% (36 mV) on each rail. Sign-off measured 98.3 mW with the workload's activity
and a worst static drop of 2.15 mV (0.18%) on VDD in run r15, with ideal supplies
on the TopMetal1 pins.

Timing closure
--------------

Each stage of the flow repairs towards its own aim, and the aims are set by how
far the next stage's figure moves from this one's. Setup is at the slow corner
and hold at both corners.

============================  ========================================================
stage                         aim and margin
============================  ========================================================
placement                     slew and load 10% inside their limits; setup repair of
                              the worst endpoint only; no repair buffer drives more
                              than 40 fF per unit of its size
clock tree                    slew and load 10% inside; setup repair of the worst
                              endpoint; hold 0.05 ns above the limit
global route                  slew and load 30% inside; setup repair of every
                              endpoint below 0.1 ns; hold 0.05 ns; the 40 fF rule
                              after each repair of slew and load; detailed routing
                              starts only at setup and hold of -0.5 ns or better
ECO (after detailed route)    setup aim 0.05 ns and hold 0.03 ns above the limits;
                              the stage passes on a database only at setup and hold
                              of 0 or better, with no slew, load or fanout violation
                              and no net extracted in parts, all measured with
                              extracted parasitics, in at most three rounds, and
                              otherwise stops
============================  ========================================================

The reasons:

- Global route reads setup 0.13 to 0.22 ns worse than the extracted detailed
  route (run r23, and the build of release 1.0's commit on another host), and the
  two hosts' detailed routes of one commit differed by 0.15 ns. A global route
  that ends near its 0.1 ns aim therefore leaves the routed design about that
  spread in hand, so that a layout from another host or thread count still
  reaches the ECO stage with little to repair. In runs r26 and r28 global route
  ended at -0.057 and -0.050 ns, short of the aim, and detailed route read
  +0.156 and +0.253 ns.
- The 40 fF rule: repair chooses buffers by slew and load limits alone, and left
  `sg13g2_buf_1` cells driving 50 to 100 fF (0.40 to 0.51 ns each at the slow
  corner) on the worst path of that failing build.
- The ECO stage runs in rounds, each a session of its own on the routed
  database and extracted parasitics of the round before. A round repairs only
  where a figure is below its aim or a limit is broken, with the extracted
  parasitics of every net that it does not touch and global-route parasitics for
  the nets that it changes. It measures setup again after each repair and
  repairs setup when a repair has cost it, routes and extracts its changes, and
  measures the routed result with extracted parasitics. The stage passes the
  first round's database that measures setup and hold of 0 or better with no
  slew, load or fanout violation and no net extracted in parts, and stops with an
  error after three rounds that do not. A net whose extraction leaves a pin
  outside its driver's part, with no resistance joining them, is routed again;
  a pin of such a tie net gets a tie cell of its own, since run r33's tie net,
  routed again, came back with the same wires. In the failing build a repair on
  wire load models added `sg13g2_buf_1` cells that drove up to 391 fF once
  routed, and the stage handed on setup of -0.416 ns. The ECO adds no
  `sg13g2_buf_1` cell.
- Hold keeps 0.03 to 0.05 ns in the flow; sign-off found 0.032 to 0.037 ns.
