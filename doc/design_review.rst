Design review
=============

The architecture plan was reviewed before design work by reviewers who had only
the requirements and the plan, and a second set of cases was raised later against
the plan and the requirements. Each finding below was worked as a concrete case.
The table gives the fix that the specification now carries and the bench run or
flow step that covers it. Bench runs are named by their plusargs.

First review
------------

====  ========  ================================================  ================================================  ==========================
id    severity  failing case                                      fix                                               covered by
====  ========  ================================================  ================================================  ==========================
R1    high      A detector read of bank port A during a stall     Bank reads issued before a stall are held in a    test=workload,
                replaced the macro output before the frozen       two-entry register beside the macro and taken in  test=overrun,
                pipeline took the repetition-2 word, so the       order. The bank pipeline has priority on port A.  test=slow; fault
                previous slot's power was added in.                                                                 hold_one_entry
R2    high      Fetching peak power from the banks while the      The detector keeps each peak's three words. The   test=workload,
                next slot wrote them either froze correlation     estimator re-correlates on the completed buffer.  test=overrun; fault
                for about 830 cycles or, under back-pressure,     The write-back stall protects unscanned words,    write_unscanned
                let the next slot overwrite the peak list.        and the detector waits for the peak store.
R3    high      Hypotheses 128 and above aliased onto bank        Slots above hypothesis 127 stay idle, and the     every run at LANE_HYPS 6,
                words 0 to 3 and read words past 255 at every     last pass reads only to word 255.                 whose pass 21 holds
                LANE_HYPS but 8.                                                                                    hypotheses 126 to 131;
                                                                                                                    fault idle_past_127
R4    high      80 um macro channels held no rows after the       120 um channels with 80 um of rows, read          floorplan check,
                halos, so DOUT nets ran about 800 um and broke    registers at the pins, south arm at least         placed run
                the SRAM's 64 fF limit.                           930 um deep.
R5    high      Standard-cell area was put at 0.75 mm2. With      Area restated per unit and the outline derived    first synthesis,
                full scan it is about 1.2 mm2, so the L started   from the first synthesis at 53%.                  utilization script
                above 61% utilization.
R6    medium    One configuration shadow served overlapping       A shadow per capture buffer at the strobe, and    test=config; faults
                slots, so a mid-slot write changed the records    the target copied at detection.                   live_code_config,
                of the slot before.                                                                                 live_target
R7    medium    The acknowledge could cross while the core was    Register-port inputs registered in the register   test=core_reset; fault
                in reset, and a held request reached the core     domain. A core-in-reset flag, released through    ack_not_held,
                while the register domain was in reset.           a register-domain synchronizer, holds the core    test=reg_reset,
                                                                  half of the handshake in reset, so a pending      test=reset_access
                                                                  access completes once after the core reset.
R8    medium    A peak at hypothesis 0 or 127 took another        The window restarts at each code, a missing       test=edges; fault
                code's or a wrapped word as its neighbour.        neighbour is the peak's own power, and a zero     neighbour_at_zero,
                                                                  divisor gives a zero offset.                      test=datapath; fault
                                                                                                                    window_carry_over
R9    medium    The slot budget left out the estimator's rate     At most 32 cycles a peak with a one-pass sum      test=workload; fault
                and the sum store, and the drain tail.            store, drain tail 4 x LANE_HYPS, and slot_cycles  peak_128_cycles
                                                                  measured from a slot's last sample.
====  ========  ================================================  ================================================  ==========================

Second review
-------------

====  ========  ================================================  ================================================  ==========================
id    severity  failing case                                      fix                                               covered by
====  ========  ================================================  ================================================  ==========================
S1    high      With samples every fourth cycle, two consecutive  No macro read is issued in a stalled cycle, a     test=slow; fault
                reads followed by a capture stall lost one word   capture buffer read keeps its data on the macro   hold_one_entry
                in a single output register.                      output, and bank reads use a two-entry holding
                                                                  register.
S2    high      A pause in the next slot's samples froze the      A slot's correlation starts only after the        test=slow; fault
                bank pipeline and held back the previous slot's   previous slot's last write-back, and the          early_slot_start
                last write-back, detection and records.           detector uses port A while the bank pipeline is
                                                                  frozen.
S3    medium    A register-domain reset cleared write enable,     Only the request flop is reset. Write enable,     test=reg_reset; make
                address and data at different times while the     address and data load only when a request is      reset-phase with delays,
                core still saw the request.                       accepted, and hold until the core sees it fall.   FAULT=hold_reset
S4    medium    A core reset dropped `reg_ack` in mid-handshake   `reg_ack` is held until `reg_req` falls and the   test=core_reset; fault
                and repeated a finished write after the reset.    request to the core is withdrawn once             ack_not_held
                                                                  acknowledged. Clearing only the first
                                                                  acknowledge stage, as suggested, still repeated
                                                                  accesses after short core resets, so the core
                                                                  half stays in reset until the register domain
                                                                  has seen the core leave reset.
S5    high      A clipped terminal overflowed the 32-bit bank     Each repetition's power drops its 8 low bits      test=edges; fault
                word when the two repetitions were added.         before it is stored or added.                     power_seven_bits
S6    medium    Back-to-back slots at one sample a cycle cannot   The workload sends one strobe every               test=workload
                meet the slot_cycles limit, because each slot     48,000 / LANE_HYPS cycles and requires no
                waits for the one before.                         overrun. The definition and limit stand.
====  ========  ================================================  ================================================  ==========================

No finding eased a requirement.
