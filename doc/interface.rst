Firetail-RGE interface reference
================================

This reference gives what is seen at the ports and registers of `firetail_rge`.
Number formats and the record layout are in the specification, section "Number formats".
`LANE_HYPS` is 6, its value in the RTL.

Ports
-----

=============  ===  =====  ========  =====  =========================================
port           dir  width  clock     edge   function
=============  ===  =====  ========  =====  =========================================
core_clk       in   1                west   core clock, 7.0 ns
core_rst_n     in   1                west   core reset, active low, asynchronous
smp_valid      in   1      core_clk  notch  a sample is present in this cycle
smp_i          in   12     core_clk  notch  in-phase sample, two's complement
smp_q          in   12     core_clk  notch  quadrature sample, two's complement
slot_strobe    in   1      core_clk  west   each cycle that it is high opens a slot
mac_valid      out  1      core_clk  west   a record is offered
mac_data       out  64     core_clk  west   the record
mac_ready      in   1      core_clk  west   the MAC accepts the record
reg_clk        in   1                south  register clock, 20.0 ns
reg_rst_n      in   1                south  register-port reset, active low
reg_req        in   1      reg_clk   south  access request
reg_we         in   1      reg_clk   south  1 for a write
reg_addr       in   6      reg_clk   south  word address
reg_wdata      in   32     reg_clk   south  write data
reg_ack        out  1      reg_clk   south  access done
reg_rdata      out  32     reg_clk   south  read data, valid while `reg_ack` is high
scan_en        in   1                south  scan shift enable
test_mode      in   1                south  test mode, bypasses reset synchronizers
scan_in        in   8                south  scan chain inputs
scan_out       out  8                south  scan chain outputs
=============  ===  =====  ========  =====  =========================================

`smp_valid` and `smp_i` enter on the notch's south face, `smp_q` on its west face.
In functional mode `scan_en`, `test_mode` and `scan_in` must be low. The RTL drives
`scan_out` low, and the chains are stitched after placement.

Sample and strobe
-----------------

A sample is taken in every core cycle in which `smp_valid` is high, at any rate
up to one a cycle. A `slot_strobe` cycle opens a slot. Every cycle in which
`slot_strobe` is high is a strobe, so strobes may come in consecutive cycles. If
`smp_valid` is high in the strobe cycle, that sample is sample 0 of the new slot.
A slot takes exactly 512 samples, and later samples are ignored until the next
strobe.

============================================  =========================================
situation at a strobe                         outcome
============================================  =========================================
a buffer is free and no slot is filling       the slot opens in the lowest free buffer
a slot is filling (fewer than 512 samples)    that slot is discarded (`SHORT_COUNT`),
                                              its buffer is freed, and the new slot
                                              opens in the lowest free buffer
no buffer is free                             the new slot is dropped (`OVERRUN_COUNT`)
strobe in a core reset                        ignored
============================================  =========================================

MAC link
--------

The link is valid/ready. A record transfers at a rising edge of `core_clk` where
`mac_valid` and `mac_ready` are both high. While `mac_valid` is high and
`mac_ready` low, `mac_valid` and `mac_data` hold. `mac_valid` is low during a core
reset and in the first cycle after it. `mac_ready` may be high at any time.

Register port
-------------

The port is a four-phase handshake on `reg_clk`:

1. The master raises `reg_req` with `reg_we`, `reg_addr` and `reg_wdata` stable.
2. The block raises `reg_ack` when the access is done, with `reg_rdata` valid for
   a read (and zero for a write).
3. The master lowers `reg_req`.
4. The block lowers `reg_ack`. The master may raise `reg_req` again in the cycle
   after it sees `reg_ack` low.

An access takes about four register cycles and up to five core cycles. `reg_ack`
and `reg_rdata` change only on rising edges of `reg_clk`. The inputs are
registered on the rising edge of `reg_clk` and must meet the 9 ns input budget.

Registers
---------

Registers are 32 bits wide. Unlisted bits read 0, writes to read-only or unmapped
addresses are ignored, and unmapped addresses read 0.

=========  ===============  ====  ============  ====================================
address    name             type  reset         contents
=========  ===============  ====  ============  ====================================
0x00-0x07  CODE0 to CODE7   RW    0x0040_0000   [10:0] SEED, [23:16] THRESH
0x08       TARGET           RW    0x0000_0000   [12:0] target log power (LOGP units)
0x10       STATUS           RO    0x0000_0000   see below
0x11       SLOT_COUNT       RO    0             [15:0] slots detected
0x12       RECORD_COUNT     RO    0             [15:0] records accepted by the MAC
0x13       OVERRUN_COUNT    RO    0             [15:0] slots dropped at the strobe
0x14       SHORT_COUNT      RO    0             [15:0] slots discarded as short
0x15       PEAK_DROP_COUNT  RO    0             [15:0] peaks found beyond four a code
0x1F       INFO             RO    0x0000_01xx   [7:0] LANE_HYPS, [15:8] version 1
=========  ===============  ====  ============  ====================================

STATUS bits: [0] buffer 0 in use, [1] buffer 1 in use, [2] correlation running,
[3] detection running, [4] estimation running, [5] a record is waiting.

Counters count up by one and wrap at 2^16. They are cleared by the core reset only.

Configuration timing
~~~~~~~~~~~~~~~~~~~~

`CODE` registers are copied into a slot's configuration in the core cycle after
the strobe that opens it. `TARGET` is copied into a slot's context when its detection starts. A write
applies to every slot that is opened or detected after the core performs it.

Requests that meet
~~~~~~~~~~~~~~~~~~

==================================================  =================================
meeting                                             outcome
==================================================  =================================
write to CODE in the core cycle of an accepted      the slot takes the new value, and a
strobe                                              write one cycle later is not taken
write to TARGET in the core cycle in which a        the slot takes the old value
detection starts
read of a counter in the cycle it counts            the read returns the old value
two causes of one counter in one cycle              cannot happen: each counter has
                                                    one cause per cycle
capture write and correlation read of one buffer    capture writes, correlation stalls
bank pipeline and detector on a bank's read port    the bank pipeline reads first
==================================================  =================================

Resets
------

Either reset may be asserted at any time, independently of the other, and is
released synchronously to its own clock.

Core reset (`core_rst_n` low)
  Every core-domain register returns to its reset value: configuration registers,
  counters, buffers (all free), correlation, detection, estimation and the record
  FIFO. Samples and strobes are ignored and `mac_valid` is low. The register-port
  side keeps its state. A request that the core has not yet acknowledged is held,
  and is performed once after the core leaves reset. A `reg_ack` already given
  stays high until `reg_req` falls. A strobe is taken from the third rising edge
  of `core_clk` after `core_rst_n` rises.

Register reset (`reg_rst_n` low)
  The register-port side clears: `reg_ack` and `reg_rdata` are low and no request
  is accepted. The core keeps its state. An access that the core had already
  performed stays performed. One that the core had not yet seen is either
  performed once, with the address and data the master gave, or not at all.
  `reg_rst_n` must stay low for at least four `core_clk` periods (28 ns). The
  port first accepts a request at the fourth rising edge of `reg_clk` after
  `reg_rst_n` rises.

After either reset ends, the first access may start in the first `reg_clk` cycle.
Before the core domain has left reset, such an access waits for it.
