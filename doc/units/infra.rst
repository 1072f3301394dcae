.. ============================================================================
.. infra.rst : TDM receiver, sample and report FIFOs, APB and registers
.. ============================================================================

16 Receiver, FIFOs and APB
==========================

The receiver (``upt_tdm_rx``) deserializes the two TDM lines on the rising
edge of ``tdm_bclk`` and delivers one frame of six samples at a time to the
sample FIFO (``upt_sample_fifo``), which carries whole frames into the core
domain and restarts the stream after either reset or a loss of alignment. On
the APB side, ``upt_apb_slave`` turns each transfer into one request of the
4-phase handshake, and ``upt_regs`` executes it in the core domain against
the register map, the template port and the report FIFO
(``upt_report_fifo``). This section records the choices that the
specification leaves to these units, and how they were verified.

16.1 TDM receiver
-----------------

``tdm_fsync`` and ``tdm_sdata`` are registered at the rising edge before any
logic, so every output below lags the sampled bit by one ``tdm_bclk`` cycle.
Only the low-to-high transition of the registered frame sync counts, so any
width from 1 to 127 cycles is accepted. Both frame sync registers reset high,
so a frame sync that is already high when the TDM reset ends is not taken as
an edge, and the receiver aligns on the next one.

The table below gives the cycle of each output, counted in frame bits, with
bit 0 as bit 31 of slot 0.

=============  ===========================================================================
Output         Behaviour
=============  ===========================================================================
frame_start    one-cycle pulse, one cycle after bit 0 is sampled
frame_valid    one-cycle pulse, one cycle after bit 79 (bit 16 of slot 2) is sampled
frame          valid with frame_valid and held for 48 cycles, until bit 0 of the next frame
align_lost     one-cycle pulse, one cycle after the bit at which alignment is lost
aligned        high from the cycle after the first frame sync edge until alignment is lost
=============  ===========================================================================

A frame sync edge at any other bit than bit 0 is taken at once as bit 0 of a
new frame, so the receiver realigns in the same cycle in which it reports
the loss. When no edge comes at bit 0, the receiver stays unaligned until the
next edge. A frame whose bit 79 was sampled before the loss has already been
delivered. The frame under way at the loss is never delivered.

16.2 Sample FIFO and stream restart
-----------------------------------

The FIFO holds four frames in ``tdm_bclk`` registers without reset and keeps
3-bit Gray pointers. A frame is written at ``wr_valid`` when writes were
enabled at its ``wr_start`` and no alignment loss or hold came in between.
Writes are enabled while ``wr_live`` is 1, ``wr_clear`` is 0 and the hold is
not seen. A frame that finds the FIFO full is dropped whole, with no flag.
The history writer takes a frame within a few cycles of its arrival, so the
FIFO fills only if the core stops reading for four frames.

``rd_valid`` and ``rd_frame`` are combinational. ``rd_frame`` is the entry
that the read pointer selects, read straight from the ``tdm_bclk``
registers, so it must be captured in the cycle of ``rd_take``.

The restart handshake of the specification's section 7.1 runs in the steps
below. A synchronizer adds 2 to 3 cycles of the receiving clock.

====  ===================================================================  ======================
Step  Event                                                                Cycles
====  ===================================================================  ======================
1     ``wr_live`` falls: at the TDM reset, or one bclk after align_lost      0 to 1 bclk
2     the core sees it low, and ``rd_hold`` rises with the read pointer    3 to 4 core
      cleared
3     the TDM side sees the hold and clears the write pointer              3 to 4 bclk
4     ``wr_live`` and ``wr_clear`` rise, one bclk after the pointer is 0   1 bclk
5     the core sees both high, ``rd_hold`` falls and ``restart`` pulses    3 to 4 core
6     the TDM side sees the hold low and ``wr_clear`` falls                 3 to 4 bclk
7     the first frame that starts after that is written                    start within 128 bclk
====  ===================================================================  ======================

``restart`` is high for one cycle, the first core cycle in which
``stream_live`` is 1. After a core reset the handshake starts at step 2 with
``rd_hold`` already set by the reset.

Two choices keep the handshake independent of reset lengths. The TDM copy
of ``rd_hold`` resets to 0, so after its own reset the writer clears its
pointer only for a hold that the core has raised since. ``wr_live`` and
``wr_clear`` rise one bclk after the pointer is cleared, so the core never
sees them high before the cleared pointer.

16.3 APB slave
--------------

The slave takes up a transfer in any cycle in which ``psel`` is high, no
transfer is under way and ``pready`` is low. It does not wait for a setup
phase, so ``psel`` must be low while presetn is low: an access phase held
through presetn is taken up again as a new transfer. ``penable`` is not used. The request is carried active low. The
slave asserts it (``req_n`` low) when ``ack`` is seen low, and loads
``req_addr``, ``req_wdata`` and ``req_write`` from the APB inputs in the
same cycle. These inputs are stable through the access phase, so a request
asserted late still carries the right values. ``req_n`` is a register reset
to 1 by presetn, and it rises again when the transfer completes or is
refused.

The copy of ``ack`` resets to 1, so after presetn no request is asserted
before the core has dropped the acknowledge of a request that presetn cut
short. The copy of ``core_in_reset`` resets to 0, so an access in the first
cycle after presetn is not refused without cause. While ``core_in_reset`` is
seen high, a new transfer is refused in its setup cycle, and a waiting
transfer completes with ``pslverr`` in the next cycle. A refused transfer
returns ``prdata`` = 0. ``prdata`` keeps its value between transfers.

The transfer lengths below were measured in the unit bench, counted in pclk
cycles from the setup phase to the cycle with ``pready`` high, both included.

==================================================  ======
Transfer                                            Cycles
==================================================  ======
any register, core running                          6 to 8
template write, core running                        7 to 8
template read, core running                         8 to 10
refused while the core is seen in reset             2
==================================================  ======

A presetn during a transfer ends it on the APB side. A write whose request
reached the core before presetn fell still takes effect.

16.4 Registers
--------------

``upt_regs`` synchronizes ``req_n`` into the core domain in ``u_req_sync``,
whose stages reset to 0, so its first stage is a reset-type register. The
request is seen asserted (``req_seen``) while the synchronized ``req_n`` is
low, which it is from the core reset on. Its last value (``req_last``) also
resets to asserted, so a request left asserted across a core reset shows no
edge and is never executed. On the edge at which the request is seen
asserted, the held address, data and direction are copied into core
registers. In the next cycle the address is decoded, a write takes effect,
and ``ack`` rises with ``ack_rdata`` and ``ack_error``. A template access
issues ``tmpl_en0`` in the cycle after decode, and a template read answers
when ``tmpl_rdata0`` is valid, three cycles after decode.

A template write answers one cycle after decode (``template_written``). The
macro's gated clock rises at the same edge and takes the write. A core reset
that falls before that edge clears ``tmpl_en0``, so the write is not made,
and the transfer completes with ``pslverr``. A reset that falls after it
leaves the new word, and the transfer completes normally or with
``pslverr``, depending on whether the ``pclk`` side saw ``ack`` first. A
template write that completes without ``pslverr`` is therefore always in the
template, which has no reset. ``tmpl_addr0``, ``tmpl_wdata0`` and
``tmpl_we0`` come straight from the copy registers, which hold until the next
request, and ``tmpl_wmask0`` is 4'b1111. ``ack`` falls in the cycle after
``req_n`` is seen high.

The following rules complete section 6 of the specification.

- A write returns ``prdata`` = 0.
- ``track_reset`` and ``rep_pop`` are one-cycle pulses in the cycle after the
  write that causes them.
- A sticky IRQ_STATUS bit whose event comes in the same cycle as its W1C
  write stays set.
- ``irq_level`` is registered, one cycle after the status or enable change.
- SOLVE_CFG stores all four bits as written. Values outside 1 to 8 are the
  solver's to handle.
- ``core_in_reset`` falls in the first cycle after the core reset ends.

The reset values of DET_SCALE, DET_PRIME, DET_STOP, PICK_FRAC, SOUND,
START_XY, START_Z, SOLVE_CFG, DET_FLOOR and TRACK_CFG are named localparams
at the head of ``upt_regs``, and equal the values of section 6.

16.5 Report FIFO
----------------

The report FIFO keeps 16 entries without reset and a 5-bit count. ``head``
is read combinationally from the entry at the read pointer, forced to 0 while
the FIFO is empty. ``overflow`` is registered, so it pulses in the cycle
after the dropped push.

16.6 Crossing paths
-------------------

Each crossing of section 7.3 ends on the registers below. The constraints
bound each of them as the specification states.

=================================  =================================================  =============
From                               To                                                 Qualifier
=================================  =================================================  =============
u_sample_fifo entries              upt_history capture, through ``rd_frame``          write pointer
req_addr, req_wdata, req_write     u_regs access_addr, access_wdata, access_write     req_n
ack_rdata, ack_error               u_apb_slave prdata, pslverr                        ack
=================================  =================================================  =============

Every other crossing signal enters the stage1 register of a ``upt_sync``.

16.7 Verification
-----------------

Four unit benches check these units. The first three were run with the
simulator in four states and with Verilator (``--binary --timing``,
registers started at random values), infra_stream for seeds 1 to 60 and the
other two for seeds 1 to 40, and all 280 runs passed. The four-state runs
were repeated for seeds 1 to 8 with each unit started from a random state,
and passed. From release 1.5 every unit bench takes its common parts from
one shared harness (Top-Level Verification document, section 12), which
moved the random sequences. All four were run again in four states for
seeds 1 to 8 and in Verilator, and passed, and req_held_reset also passed
in four states from five random start states of ``upt_regs``.

==============  =====================================================================================
Bench           Checks
==============  =====================================================================================
infra_stream    frames at duty 45%, 50% and 55% with data 2 to 9 ns after the falling edge, frame
                sync widths of 1 to 32, 6 early and 6 missing frame syncs, 25 TDM resets and 25 core
                resets alone at random phases, 8 overlapping pairs, each reset started 0 to 632 ns
                after the other in 8 ns steps, a reader stalled for 8 frames.
                Every frame read is whole, complete, in step at all six microphones, in order, and
                started after the last restart. Each disturbance gives one restart (two at most for
                a pair) and no alignment loss is reported beyond those caused.
infra_apb       reset value and write-read of every register, reserved bits, byte offsets, 60
                unmapped addresses, writes to every read-only register, all 256 template words,
                template accesses with the bank on, track reset, report FIFO through REPORT0 to 2
                and REPORT_POP, interrupt levels and W1C, PERF_SNAP, a core reset at 271 offsets
                of a read and of a write, a core reset at 329 offsets of a template write,
                presetn at 65 offsets of a write followed by a read in the first cycle after it
infra_report    full, empty, push and pop together at empty, full and between, 4,000 random cycles
req_held_reset  ``upt_regs`` alone: a CTRL write, a template write, a REPORT_POP and an ID read, each
                asserted 0 to 8 core edges before a core reset and held through its release for 24
                cycles, then withdrawn for 1 to 3 cycles. No acknowledge, template write, pop or
                control output change follows the reset, and the same request asserted again is
                executed
==============  =====================================================================================

In the core reset sweep a transfer that starts before the reset returns the
old value or ``pslverr``, and one that starts after it returns the reset
value or ``pslverr``. A register changes only after a write that completed
without ``pslverr``.

The template sweep runs through the template wrapper and the kit's macro
model. The reset falls from 40 ns before to 199 ns after the setup phase in
steps of 0.73 ns, so every ``pclk`` cycle and every core cycle of the
transfer is hit at least twice. Each word is read back after the reset with
BANK_EN at 0. A write that completed without ``pslverr`` must hold the new
word, and one that completed with ``pslverr`` the old or the new word. Both
kinds of refused write must occur. With seed 1 in four states, 167 writes
were answered, 151 were refused with the old word and 11 were refused with
the new word (150 and 12 before the shared harness).
After this sweep was added, infra_apb was run again for seeds 1 to 8 in both
simulators and in four states from a random start state, and passed.

Each bench was seen to fail on a faulty copy of the RTL: a write pointer
cleared by the TDM reset (phantom frames), no full check (overwritten
frames), frame sync registers reset low (a false alignment loss, found in
the first runs and fixed), template access allowed with the bank on, a
slave that starts only in a setup phase (hung transfers after presetn), a
template write answered at decode (in seed 1, 8 writes answered without
``pslverr`` were lost, in both simulators), and a report FIFO that accepts
a push while full with a pop. A request copy that starts at the withdrawn
level after a core reset was not detected by the first three, because with
resets of the specification's minimum length the APB side always withdraws
the request before the core leaves reset. req_held_reset holds the request
asserted across the reset and fails on it, and on a last value that resets
to the withdrawn level, with ``held request executed after the reset``.

Gate-level simulation and equivalence checks of these units were not run.

16.8 Synthesis
--------------

Each unit was synthesized alone at ss, 1.60 V, 100 C, with the setup
uncertainty of its clocks and port delays of 2 ns inside the core domain,
9 ns for the TDM inputs after the falling edge, and the APB budgets of the
specification. The slack is synthesis's estimate of the layout.

===============  =====  =========  ==========  ===========
Unit             Cells  Registers  Area (um2)  Slack (ns)
===============  =====  =========  ==========  ===========
upt_tdm_rx         237        111       3,294         8.01
upt_sample_fifo  1,054        414      14,015         2.78
upt_apb_slave      178         88       2,723         7.24
upt_regs         1,983        641      25,159         0.05
upt_report_fifo  4,068      1,550      52,987         1.27
===============  =====  =========  ==========  ===========

Synthesis trades spare time for area, so the small slack of ``upt_regs`` is
not a limit. The same unit meets an 8.0 ns clock at the same size. The report
FIFO is above its planned 2,500 cells, because its 1,536 entry bits alone
need as many registers.
