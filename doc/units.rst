Firetail-RGE unit interfaces
============================

The top `firetail_rge` instantiates one module per unit. This page lists the
signals between units. All run on `core_clk` with the synchronized core reset
`core_rst_n_sync` (active low, asynchronous assert), except the register-domain
half of `ft_regport`. Every unit that contains clock gates has a `scan_en` input.

Modules
-------

==================  ===============  =====================================================
module              instance         contents
==================  ===============  =====================================================
firetail_rge        (top)            units, reset synchronizers, scan ports
ft_capture          u_capture        sample packing, buffer states, config shadows,
                                     both `ft_sram_1p` buffers and their read paths
ft_sequencer        u_sequencer      passes, read address, slot phases, `stall`
ft_lane             u_lane_0..7      LFSR, chip delay line, accumulators, drain registers
ft_power            u_power          squares, bank pipelines, four `ft_sram_2p` banks,
                                     detector read port, noise sums
ft_detector         u_detector       threshold, peak rule, peak store
ft_estimator        u_estimator      re-correlation engines, CORDIC, divider, log power,
                                     record FIFO, MAC link
ft_regport          u_regport        register-domain handshake and crossings
ft_config           u_config         register file, counters, status
ft_sram_1p          (wrapper)        RM_IHPSG13_1P_256x64_c2_bm_bist
ft_sram_2p          (wrapper)        RM_IHPSG13_2P_256x32_c2_bm_bist
ft_clock_gate       (wrapper)        sg13g2_slgcp_1, `scan_en` on SCE
ft_sync2            (wrapper)        two-flop synchronizer
ft_reset_sync       (wrapper)        reset synchronizer with test bypass
ft_prefix_add       (adder)          a + b + carry-in with a kept Sklansky carry tree, for
                                     the lanes' operand sums, the engines' pair sums and
                                     accumulators
==================  ===============  =====================================================

Configuration
-------------

From `ft_config`:

==============  ======  =====================================
signal          width   meaning
==============  ======  =====================================
cfg_seed        8 x 11  SEED of each CODE register
cfg_thresh      8 x 8   THRESH of each CODE register
cfg_target      13      TARGET
==============  ======  =====================================

From `ft_capture`, the configuration shadow of each buffer, taken at the strobe
that opened it: `shadow_seed[2][8][11]` and `shadow_thresh[2][8][8]`.

Events and status to `ft_config`
--------------------------------

==================  =====  ==========  =============================================
signal              width  source      meaning (one core cycle each)
==================  =====  ==========  =============================================
evt_overrun         1      capture     a strobe found no free buffer
evt_short           1      capture     a filling slot was discarded
evt_slot_detected   1      detector    a slot's scan completed
evt_peak_drop       3      detector    peaks not kept in this cycle (0 to 4)
evt_record          1      estimator   a record was accepted on the MAC link
stat_buf_busy       2      capture     buffer in use
stat_correlating    1      sequencer   correlation running
stat_detecting      1      detector    scan pending or running
stat_estimating     1      estimator   estimation running
stat_record_wait    1      estimator   a record is in the record FIFO
==================  =====  ==========  =============================================

Power unit to detector
----------------------

==================  ========  ====  ==================================================
signal              width     dir   meaning
==================  ========  ====  ==================================================
wb_done             1         out   pulse: the slot's last bank write-back is done
wb_buf              1         out   buffer of that slot, valid with `wb_done`
noise_sum           8 x 39    out   each code's sum of bank words, valid with
                                    `wb_done` and held until the next slot's first
                                    write-back
det_rd_req          4         in    detector asks for a read of bank b
det_rd_addr         4 x 8     in    bank address `{code[0], h}`
det_rd_gnt          4         out   the read is issued in this cycle (combinational)
det_rd_valid        4         out   data of a granted read, two edges after the grant
det_rd_data         4 x 32    out   the word
scan_count          4 x 9     in    words of bank b that the detector has read for
                                    the slot now detected; 256 when no scan is
                                    pending or running
==================  ========  ====  ==================================================

The detector sets `scan_count` to 0 in the cycle after `wb_done` and raises it as
its reads are granted. Its scan order in bank b is `h` ascending with code `2b`
before code `2b+1`, so the word at `{c, h}` is scanned once `scan_count > 2h + c`.
The power unit stalls a write of the next slot to a word not yet scanned.

Capture to detector and estimator
---------------------------------

==================  ======  ====  =====================================================
signal              width   dir   meaning
==================  ======  ====  =====================================================
est_rd_en           1       in    estimator reads its slot's buffer
est_rd_buf          1       in    that buffer
est_rd_addr         8       in    word address
est_rd_data         64      out   the word, registered beside the macro, valid two
                                  edges after `est_rd_en`
est_release         1       in    pulse: the estimator has finished with buffer
                                  `est_rd_buf`
==================  ======  ====  =====================================================

The buffer in estimation is read by nobody else, so estimator reads are never
refused or stalled.

Detector to estimator
---------------------

The peak store is a four-deep chain per code inside the detector. The estimator
reads the front entry of one code at a time and advances that code's chain after
reading it.

==================  ==============  ====  ===============================================
signal              width           dir   meaning
==================  ==============  ====  ===============================================
peak_ready          1               out   a detected slot is in the peak store
peak_release        1               in    pulse: the estimator has finished with it
peak_buf            1               out   the slot's capture buffer
peak_target         13              out   TARGET copied at the start of the scan
peak_tag            1               out   the slot's TAG
peak_count          8 x 3           out   kept peaks per code
peak_front_hyp      8 x 2 x 7       out   `h` of the two front entries of each code
peak_code           3               in    code whose front entry is read
peak_advance        1               in    drop that front entry
peak_hyp            7               out   registered front entry of `peak_code`
peak_wl, wc, wr     32 each         out   its three words
==================  ==============  ====  ===============================================

Register port
-------------

`ft_regport` takes the raw `core_rst_n` for its core-in-reset flag and runs the
core half of the handshake on a reset synchronized from that flag, so the core
half leaves reset only after the register domain has seen the core leave reset.
It passes each access to `ft_config` as a one-cycle `access` pulse with
`access_write`, `access_address` and `access_write_data`, which hold from the
acceptance of the request until its acknowledge, and takes back
`access_read_data`.
