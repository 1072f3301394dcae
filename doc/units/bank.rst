.. ============================================================================
.. bank.rst : history writer, scheduler and correlation bank
.. ============================================================================

12 History and correlation bank
===============================

The history writer (``upt_history``) stores each frame of six samples in the
six history macros and numbers it with the next lag. The scheduler
(``upt_corr_sched``) keeps a block pointer for every microphone, picks the next
ready microphone and issues the port-1 reads of the block's tap cycles. The
bank (``upt_corr_bank``) selects the sample from the captured history words,
steps the template down a delay line of L-1 registers and feeds ``LANES``
copies of ``upt_corr_lane``, each with two 16x16 products and two 40-bit
accumulators. The sums of one block are presented together in a result
register.

12.1 Ports
----------

The port lists of sections 5.3 and 5.4 apply unchanged. The table below
shows which unit drives each group, including the outputs that section 5.3
gives to the scheduler and the bank jointly.

==============================================  ===============  ==========================================
Ports                                           Driven by        Taken by
==============================================  ===============  ==========================================
write_lag, restart                              upt_history      upt_corr_sched (restart also the detector)
tap_en1, tap_mic, tap_addr1, tap_half           upt_corr_sched   history macros, upt_history, upt_corr_bank
tmpl_en1, tmpl_addr1                            upt_corr_sched   u_tmpl port 1
tap_first, tap_last, blk_mic, blk_lag           upt_corr_sched   upt_corr_bank
bank_busy, block_done, overrun                  upt_corr_sched   upt_regs
res_valid, res_mic, res_lag, res_i, res_q       upt_corr_bank    upt_detector
==============================================  ===============  ==========================================

The scheduler issues the history read of tap cycle c in its cycle c and the
template read of the same tap cycle one cycle later, in cycle c+1. The
history word passes two registers (the wrapper's capture register and the
bank's read mux register) and the template word one, so both reach lane 0
in cycle c+3.

12.2 Pipeline
-------------

A block for microphone m with first output lag n takes 255 + L tap cycles,
c = 0 to 254 + L. The table below follows one tap and one block, with cycle 0
as the block's first tap cycle.

=================  ==============================================================================
Cycle              Event
=================  ==============================================================================
-2                 PICK: the round-robin grant is registered
-1                 LOAD: blk_mic, blk_lag = n and the read lag n - 255 are loaded
c                  history read of lag n - 255 + c (tap_first at c = 0, tap_last at c = 255)
c + 1              template read of T[c] for c <= 255; request stage of the bank
c + 2              history rdata1 valid; read stage of the bank
c + 3              sample register holds x[n-255+c], template rdata1 holds T[c],
                   lane l takes T[c-l] from the delay line
c + 4              first product stage: sample times the high and the low template byte
c + 5              product register, 32 bits
c + 6              accumulator holds the sum up to tap c; the first tap of a lane loads its product
255 + L            DONE: pointer of m set to n + L, block_done
256 + L            SETTLE: the flags of m are recomputed from the new pointer
257 + L, 258 + L   PICK and LOAD of the next block
259 + L            first tap cycle of the next block
261 + L            res_valid, with res_mic = m, res_lag = n and the L sums
=================  ==============================================================================

The result follows the last tap cycle of its block by 7 cycles, and the next
block's first accumulation comes after the result register has been loaded.

12.3 Turnaround and block cycles
--------------------------------

The turnaround between two blocks is 4 cycles (DONE, SETTLE, PICK and LOAD),
against the limit of 10. ``bank_busy`` is high from PICK to SETTLE of every
block, so each block counts 259 + L busy cycles whether or not another block
follows.

The resulting figures are listed below at 448 and 512 cycles a sample period
(86.016 and 98.304 MHz).

=====  ============  ===============  =======  ===============  =======
L      block_cycles  Six blocks, 448  Share    Six blocks, 512  Share
=====  ============  ===============  =======  ===============  =======
4      263           1,578 of 1,792   88.1%    1,578 of 2,048   77.1%
5      264           1,584 of 2,240   70.7%    1,584 of 2,560   61.9%
=====  ============  ===============  =======  ===============  =======

12.4 Readiness and processing order
-----------------------------------

Every cycle the scheduler forms, for each microphone, the signed 16-bit
difference between ``write_lag`` (registered once) and the pointer n. The
microphone is ready when the difference is at least L and at most 256, and
late when it is above 256. A pointer write clears both flags of its
microphone for one cycle. Ready microphones are granted in round-robin order,
starting after the last one granted.

After a restart all six pointers are equal, and the round-robin order starts
again at microphone 0. Every L frames all six microphones become ready in the
same frame, and the six blocks of a round end before the next L frames have
arrived. Rounds therefore run microphones 0 to 5 in order, with
n = r + 255 + jL in round j. The model function ``block_order`` gives this
list.

12.5 Collision rule
-------------------

A frame taken from the sample FIFO is written in the next cycle unless the
port-1 read of that cycle (``tap_en1``) addresses the same word. The write is
then held, and issued in the first cycle without such a read. Two taps read
one word in at most two consecutive cycles, so a write waits at most two
cycles. In normal operation only the last tap of a block can read the
written word, and the wait is one cycle. ``write_lag`` advances when the
write is issued. No frame is taken while one is held.

12.6 Restart rule
-----------------

``upt_history`` gives ``restart`` for one cycle in the first cycle after
reset, one cycle after ``stream_restart`` and one cycle after BANK_EN rises.
In that cycle every pointer is set to ``write_lag`` + 255, so the first block
of each microphone reads only lags written in or after the restart cycle
(design review, finding O1). A block in progress is abandoned: the scheduler returns to idle
at once, and the bank presents no result for a block whose last tap was not
issued. The abandoned block gives no ``block_done``, though its busy cycles
are counted.

BANK_EN low also abandons the block in progress and stops new blocks. The
scheduler samples BANK_EN through one register, so the last template read
comes at most two cycles after BANK_EN falls. The same register makes the
rising edge of BANK_EN meet its restart, so no block starts from the pointers
left before it.

12.7 Overrun rule
-----------------

A late microphone has fallen more than 256 lags behind the writer, where its
oldest tap would be overwritten within the next frames. Late microphones are
handled only while no block is held, in the idle state and in SETTLE, so
within one block time. Each is restarted as after a restart, with its pointer
set to ``write_lag`` + 255, and ``overrun`` is high for that cycle. The other
microphones keep their pointers. While BANK_EN is low no overrun is given,
because the restart at its rising edge resets every pointer.

A flag is four cycles old at the block's first tap. At the sample rate at
most one frame is written in that time, so a block starts at most 257 lags
behind, and its first tap reads at worst lag ``write_lag`` - 512, the oldest
one still held. The collision rule keeps that word from being read in the
cycle that overwrites it.

12.8 Resets and unknown values
------------------------------

Control registers are reset by ``rst_n``. The history frame register, the
sample register, the template delay line, the product registers, the
accumulators and ``res_i`` and ``res_q`` have no reset. ``res_i`` and
``res_q`` are unknown until the first ``res_valid``. A block reads only lags
written since the last restart, so no unknown macro word reaches an
accumulator that is presented.

12.9 Verification
-----------------

The unit bench ``bank_tb`` joins the three units with the real SRAM wrappers
and the kit's macro model. It takes its template, samples and expected sums
from cases written by ``model/upt_corr.py`` and runs the sequence below.

==============================================  ===================================================
Phase                                           Checks
==============================================  ===================================================
reset, template load, BANK_EN rises at lag 0    restart in the first cycle after reset and at BANK_EN,
                                                known control outputs in every cycle
impulses, 270 frames                            every lane of 18 blocks against the model (finding O3),
                                                block order, result 7 cycles after the last tap
BANK_EN toggled, random samples, 275 frames     restart lag, sums and order of every block against the
                                                model, block_cycles, turnaround
frames timed onto the last tap                  write held exactly while its word is read, never
                                                written in a cycle that reads it
stream restarts, one in a block                 pointers, no result from the abandoned block
frames faster than the bank                     overrun pulses, pointers after each overrun, sums
==============================================  ===================================================

The bench passes with the four-state simulator and with Verilator at
L = 4 and L = 5. At L = 4 it reports block_cycles 263, a turnaround of 4 and
7 held writes over 84 blocks. Each check was seen to fail on a broken input
(a changed expected sum, the collision hold removed, the template read issued
with the history read, a wrong result delay and a missing reset). It
also passes with each of the three units started from random two-state
values (one draw each, in the simulator's trial mode). The bench was not run
on a netlist, and the units have not yet run inside the top level.

12.10 Size
----------

Synthesis at the slow corner (ss, 1.60 V, 100 C) against the 11.63 ns clock
of release 1.3 with 3% uncertainty gives the figures below, which were not
made again at 10.17 ns. They are estimates before
layout, and every unit meets the clock by that estimate.

=====================  ======  =====  ==========
Unit                   Cells   Flops  Area (um2)
=====================  ======  =====  ==========
upt_corr_bank, L = 4   9,594   1,468  90,409
upt_corr_bank, L = 5   11,792  1,823  112,407
upt_corr_sched         894     177    9,666
upt_history            374     115    3,976
=====================  ======  =====  ==========
