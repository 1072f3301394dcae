.. ============================================================================
.. specification.rst : Springsnail-UPT block specification
.. ============================================================================

==========================================
Springsnail-UPT Ultrasonic Pen Tracker
==========================================

1 Design
========

Springsnail-UPT is the ultrasonic pen tracker of the audio-sensor hub. Six
microphones reach it over two TDM4 lines. Each channel is correlated against a
256-tap complex template, the pen's coded burst is detected, the earliest
arrival at every microphone is picked to 1/16 sample, and the pen position is
solved by TDOA multilateration followed by an alpha-beta tracking filter. Each
report (x, y, z, a quality figure and a status word) enters a 16-entry FIFO
that is read over APB, and an interrupt announces it.

The block is one level, ``springsnail_upt``, implemented flat on sky130 with
the sky130_fd_sc_hd library and nine sky130 SRAM macros, at a core clock of
86.016 to 98.304 MHz. The planned size is about 40,000 placed cells.

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The block has three functional clocks, asynchronous to each other.

=========  ==========================  ===========  ======================  ==========
Clock      Frequency                   Period (ns)  Source                  Pin edge
=========  ==========================  ===========  ======================  ==========
core_clk   86.016 to 98.304 MHz        11.6257 to   hub audio PLL           west
           (448 or 512 x 192 kHz)      10.1725
tdm_bclk   24.576 MHz (128 x 192 kHz)  40.6901      codec, with its data    inner
pclk       50 MHz                      20.0         hub peripheral fabric   south
=========  ==========================  ===========  ======================  ==========

The hub must give core_clk a 50% duty cycle, which the constraints assume
and the SRAM read capture of section 10 relies on. The tdm_bclk duty cycle
is 45 to 55%. A sample period (one TDM frame) is 448 to 512 core_clk cycles
and 128 tdm_bclk cycles. From release 1.4 the block is timed at
98.304 MHz, which covers the whole range (section 2.5).

2.2 Resets
----------

Each clock has its own active-low reset, asserted asynchronously and released
through a two-stage reset synchronizer in its own domain. The bench and the
hub must hold each reset for at least the minimum length below.

============  ========  =================  ========================================================
Reset         Domain    Minimum length     Clears
============  ========  =================  ========================================================
core_rst_n    core_clk  80 ns              configuration, history pointers, bank, detector, picker,
                                           solver, tracker, report FIFO, core half of each crossing
tdm_rst_n     tdm_bclk  163 ns             TDM frame alignment, write half of the sample FIFO
presetn       pclk      80 ns              APB slave state, irq register, pclk half of the handshake
============  ========  =================  ========================================================

The minimum lengths are derived in section 7.4.

Each reset synchronizer's output reaches its register pins through a buffer
tree that the layout flow builds after the first global placement and that
no later repair changes. The pins are split by location into groups of at
most 24, each driven by a buffer at its centre, and the group buffers are
joined in levels of at most four up to a root buffer, which stands with the
synchronizer at the centre of the top level. The release reaches every register in the core cycle in
which the second stage rises, and the core reset must keep at least 3.0 ns of
recovery slack at ss and a non-negative removal slack at ff (section 10).
The levels, cells and insertion of each tree are given in the floorplan
document.

2.3 Modes
---------

The block has two modes, named as in the constraints and the sign-off
configuration.

======  =======  =========  ===========================================  =======================================
Mode    scan_en  test_mode  Clocks                                       Timed
======  =======  =========  ===========================================  =======================================
func    0        0          core_clk, tdm_bclk, pclk                     functional paths, crossings bounded
shift   1        1          scan_clk_core, scan_clk_tdm, scan_clk_apb    the eight scan chains and scan ports
======  =======  =========  ===========================================  =======================================

In shift mode the hub's test controller drives one 20 MHz clock onto all three
clock pins within 0.3 ns of each other. Clock gates are transparent while
``scan_en`` is 1, and each reset synchronizer passes its reset port straight
through while ``test_mode`` is 1.

2.4 Clock gating
----------------

From release 1.3 the core_clk registers that hold their value in most
cycles are clocked through integrated clock gates. Each gate is an
instance of upt_clock_gate, whose enable is sampled while the clock is low
and whose test enable (``scan_en``) holds it open. A gated register keeps
its load condition in the RTL, and the gate's enable is the OR of the load
conditions of the registers behind it, so that each register behaves in
every cycle as it did ungated. A pipeline stage that loaded in every cycle
is gated by its own valid bit only where no register reads it in a cycle
without that bit. The groups are listed below with their flops and
register power on the workload in release 1.2 (run signoff-eco) and the
share of workload cycles in which their gates are open (``make
gate-activity`` at 11.6257 ns, in release 1.3). At 10.1725 ns each share is
lower, because the same work takes 512 cycles a sample in place of 448.

==============================  =====  =====  ======  =========  ===================================
Group                           Gates  Flops  mW 1.2  Open       Enable
==============================  =====  =====  ======  =========  ===================================
report FIFO entries             16     1,536  6.51    0.00%      a push accepted into that entry
register configuration          1      478    1.91    0.06%      a register write of any address
APB request capture             1      43     0.18    0.06%      the synchronized request's rising edge
APB answer                      1      33     0.14    0.06%      the answer being given
busy and block counters         2      64     0.27    53%, 0.2%  bank busy, block done
SRAM read capture               10     320    1.47    0 to 51%   the port's read pending bit
correlation lanes               15     1,200  6.32    51%        each stage's valid bit
template delay and result       5      528    2.51    51%, 0.2%  the lane before's valid bit, finish
detector datapath               1      349    1.54    31%        the detector busy with a block
detector noise floors           1      294    1.19    0.9%       a floor update or a restart
picker                          6      438    1.78    0 to 0.7%  each group's own load condition
solver                          14     1,729  6.75    0 to 1.2%  each group's own load condition
==============================  =====  =====  ======  =========  ===================================

The RTL has a capture gate on each of the 18 SRAM ports. The eight on
history port 0 and window port 0, which are write-only, drive no register,
and synthesis removes them. The read pending bit is the port enable registered at the macro's
own edge, one cycle before the data is taken.

Control state stays on the free clock: state machines, valid bits, flags,
pointers and counts, the interrupt logic, the CTRL register with its
TRACK_RESET and REPORT_POP pulses, the solver's tracking flag, and every
register that loads or clears on a level such as TRACK_EN low. The history
frame register (96 flops, 0.2% open) is not gated in this release.

2.4.1 Enable timing and special cases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The enable must be valid in the cycle of the load, because the gate's latch
is transparent while the clock is low and passes the next rising edge only
if the enable was 1 before it. No enable has to rise a cycle ahead, since
every enable is the load condition of that same cycle. The cases that
reach a gated group are handled as follows.

- Core reset clears the registers with an asynchronous reset without a
  clock edge. Simulation applies an asynchronous reset only on its edge,
  which a reset held from time zero never has, so every gate of registers
  with reset values is also held open while its unit is in reset (its
  enable is ORed with a flag set by the reset and cleared at the first edge
  after it). Registers without reset are datapath values that are written
  before they are read, as in release 1.2.
- Every enable comes from registers that reset to a closed enable or is
  masked by one (the request synchronizer and its last value reset to 1, so
  a request held across the release is never executed). No register of a
  gated group loads in the first cycle after core reset for that reason,
  and the first access after the reset of pclk or tdm_bclk alone reaches
  the core only through the synchronized request or the sample FIFO, both
  on ungated registers.
- The report FIFO accepts a push only while it is not full, so a push into
  a full FIFO opens no entry gate. The overflow flag, count and pointers
  are ungated.
- The solver's start (a pick accepted while idle) opens the gates of the
  burst inputs and of the position, which loads START_XY and START_Z, in
  that cycle. Its sequencer's active flag and pipeline valid bits open the
  datapath gates. TRACK_RESET and TRACK_EN low clear the tracking flag on
  the free clock.
- The detector's restart (stream restart, BANK_EN rising, the first cycle
  after reset) opens the noise floor gate, so that the floors and priming
  counts clear while the detector is idle.
- In shift mode ``scan_en`` holds every gate open, so the eight chains shift
  through gated and free flops alike. In capture (``scan_en`` 0,
  ``test_mode`` 1) the gates follow their enables.

2.4.2 Power target
~~~~~~~~~~~~~~~~~~

The power check of the sign-off on the workload must read at most
77.5 mW, 20% below release 1.2's 96.99 mW, at the signed-off period. From
release 1.4 that period is 10.1725 ns. Of
release 1.2's figure, 27.0 mW is the fixed allowance for the nine SRAM
macros, which gating cannot reduce. The core_clk tree drew 23.0 mW, 18.4 mW
of it in 664 clkbuf_16 leaf drivers, and the registers 34.3 mW. A gated
flop saves its clock-pin power (about 4 uW) and its share of a leaf driver
(about 2 uW) in every cycle in which its gate is closed. Weighted by the
open shares above, the groups save about 22 mW from their flops alone and
about 35 mW with their leaf drivers, which puts the target within reach
(61 to 74 mW). A gate closed draws about 4 uW at its clock pin.

2.5 Core clock range
--------------------

A hub may clock core_clk at 86.016 MHz or at 98.304 MHz, its audio PLL's
448th or 512th multiple of the 192 kHz sample rate. The block is timed at
the faster clock, so that one layout serves both. Every cycle count of this
specification is the same at both ends, and only the share of a sample
period that the work takes changes, as listed below for L = 5.

==============================  =================  =================
Figure                          86.016 MHz         98.304 MHz
==============================  =================  =================
Sample period                   448 cycles         512 cycles
Six blocks in L sample periods  1,584 of 2,240     1,584 of 2,560
                                (70.7%)            (61.9%)
Longest solve (9,900 cycles)    115.1 us           100.7 us
Shortest burst interval         358,400 cycles     409,600 cycles
==============================  =================  =================

The crossings are bounded by one period of the faster core clock
(10.1725 ns), and the minimum reset lengths of section 7.4 rest on pclk and
tdm_bclk, so they hold at both ends. The synchronizers' MTBF at both ends
is given in the Known-Risk Analyses document.

3 Ports
=======

Every port is listed below. Every APB output comes straight from a pclk
register.

==============  ===  =====  ====================================================================
Port            Dir  Width  Function
==============  ===  =====  ====================================================================
core_clk        in   1      core clock west
core_rst_n      in   1      core reset, active low west
tdm_bclk        in   1      TDM bit clock inner
tdm_rst_n       in   1      TDM reset, active low inner
tdm_fsync       in   1      TDM frame sync, launched on the falling edge inner
tdm_sdata       in   2      TDM data; bit 0 microphones 0 to 2, bit 1 inner
                            microphones 3 to 5
pclk            in   1      APB clock south
presetn         in   1      APB reset, active low south
paddr           in   12     APB address (byte address, bits 1:0 ignored) south
psel            in   1      APB select south
penable         in   1      APB enable south
pwrite          in   1      APB write south
pwdata          in   32     APB write data south
prdata          out  32     APB read data south
pready          out  1      APB ready south
pslverr         out  1      APB slave error south
irq             out  1      interrupt, active high, level south
scan_en         in   1      scan shift enable south
test_mode       in   1      test mode (reset bypass) south
scan_in         in   8      scan chain inputs south
scan_out        out  8      scan chain outputs (tied low in the RTL) south
==============  ===  =====  ====================================================================

4 Data flow
===========

4.1 TDM frames
--------------

A TDM frame is 128 bclk cycles, four slots of 32 bits. The codec drives
``tdm_fsync`` and ``tdm_sdata`` from the falling edge of ``tdm_bclk``, and the
block samples both on the rising edge. The first rising edge at which
``tdm_fsync`` is sampled high after being sampled low marks bit 31 of slot 0,
sampled in the same cycle. ``tdm_fsync`` may stay high for 1 to 127 cycles.
Each slot carries its 16-bit two's complement sample MSB first in bits 31:16;
bits 15:0 are ignored, and slot 3 is unused.

=========  ============  ============
Slot       tdm_sdata[0]  tdm_sdata[1]
=========  ============  ============
0          microphone 0  microphone 3
1          microphone 1  microphone 4
2          microphone 2  microphone 5
=========  ============  ============

The receiver is aligned once it has seen a frame sync edge. It loses alignment
when a frame sync edge comes at any bit other than bit 31 of slot 0, or when
none comes at the expected frame start. It then discards the frame under way
and realigns at the next edge.

4.2 Lags and history
--------------------

Every frame written into the history gets the next lag number, a 16-bit count
that wraps. The first frame written after a core reset is lag 0. All six microphones share the lag numbering, so lag n is the same
instant at every microphone. Lag comparisons use the 16-bit difference taken
as signed, which is valid because every distance compared is below 32,768.

Sample lag i of microphone m is stored in history macro m at word i[8:1], in
bits 15:0 when i[0] is 0 and bits 31:16 when i[0] is 1. The history holds the
last 512 lags of every microphone.

4.3 Correlation blocks
----------------------

A block for microphone m with first output lag n gives, in lane l (l = 0 to
L-1),

  yI_m[n+l] = sum over k = 0..255 of x_m[n+l-255+k] * TI[k]

  yQ_m[n+l] = sum over k = 0..255 of x_m[n+l-255+k] * TQ[k]

with 16-bit signed samples and template words and 40-bit signed sums, exact
(no rounding). The bank reads one sample per tap cycle, x_m[n-255+c] in tap
cycle c = 0 to 254+L, and broadcasts it to every lane. Lane l uses template
word T[c-l] in tap cycle c. A block therefore takes 255 + L tap cycles, plus a
turnaround of at most 10 cycles (4 designed).

The first block of each microphone after a restart (section 4.6) has
n = r + 255, where r is the first lag written after the restart, so that it
reads only lags written since. Each later block of the microphone starts at
the previous n + L. A microphone is ready when lags n to n+L-1 have been
written. Ready microphones are served in round-robin order starting after the
last one served.

4.4 Detection
-------------

The detector turns each pair (yI, yQ) into a 16-bit magnitude, keeps a noise
floor for each microphone, and stores the magnitude of every lag in that
microphone's 256-lag ring in a window macro. Detection is armed once the noise
floor of every microphone has been updated over DET_PRIME lags since the last
restart, and the hold-off after the last trigger has passed.

The first magnitude of any microphone above its threshold while armed, at lag
t, triggers a capture, provided that every ring can then hold the window. The
capture sets one stop lag s = t + STOP for all six rings. Each ring keeps
writing lags up to and including s, and later lags wait in a staging area.
The capture is complete when every microphone has processed lag s. The rings
stay frozen until the picker has read them.

No capture completes with a ring slot that holds anything but its own lag
between s-255 and s, processed since the last restart. A lag therefore
triggers only when no microphone has stored a lag after s and each
microphone's lags stored since the restart run without a gap back to s-255
(Detector section 13.4). The lags after s, up to s + 64, are copied from the
staging area into the rings once the capture has ended, before detection
arms again. The next trigger can come no earlier than lag
t + HOLDOFF - (L - 1), because the hold-off passes when the first
microphone processes lag t + HOLDOFF, and those served after it in the same
block round then take lags from the round's first.

4.5 Picking and solving
-----------------------

For each microphone the picker finds the window maximum, then the first lag,
from the oldest, whose magnitude is a local peak at or above PICK_FRAC times
the maximum. It interpolates the peak by a parabola through three points to
1/16 sample. Each arrival is a signed 16-bit count of 1/16 samples relative to
the trigger lag t.

The solver finds the pen position from the five arrival differences against
microphone 0 by at most eight Gauss-Newton iterations on the normal equations,
then passes the fix through an alpha-beta tracking filter. Positions are signed
16-bit counts of 1/16 mm. The fixed-point formats, error bounds and the solver
start, z limit and determinant rules are given in sections 13 to 15.

4.6 Restarts
------------

A restart clears the scheduler's block pointers, disarms detection, abandons
any capture that is not yet complete and starts priming again. A complete
capture stays frozen until the picker has read it. It happens after a core reset, when
BANK_EN rises, and when the sample stream restarts after a TDM reset or a loss
of TDM frame alignment (section 7.1).

A window after a restart holds only lags processed since. The first block
after a restart has n = r + 255 (section 4.3), so the first trigger comes at
t >= r + 510 - STOP at the earliest, and no earlier than the DET_PRIME floor
updates of every microphone allow.

5 Units
=======

Each unit is one module in its own file. The SRAMs, clock gates and
synchronizers sit behind wrappers. The top level holds only instances, the
wiring between them and the scan ports. Every port below is named as in the
RTL. Widths with L depend on the parameter ``LANES`` (4 or 5). All core-domain
units take ``clk`` (core_clk) and ``rst_n`` (the synchronized core reset).

5.1 Unit list
-------------

The units, their clocks and instance names are listed below.

=================  ======================  ================  ====================================================
Module             Instance                Clock             Function
=================  ======================  ================  ====================================================
upt_tdm_rx         u_tdm_rx                tdm_bclk          two TDM4 deserializers and frame alignment
upt_sample_fifo    u_sample_fifo           tdm_bclk, core    4-frame asynchronous FIFO and restart handshake
upt_history        u_history               core_clk          history writes, lag count, restart
upt_corr_sched     u_corr_sched            core_clk          block pointers, round-robin, tap sequence
upt_corr_bank      u_corr_bank             core_clk          read mux, template delay line, lanes, result
upt_corr_lane      u_corr_bank.u_lane      core_clk          two products and two 40-bit accumulators
upt_detector       u_detector              core_clk          magnitude, noise floor, threshold, rings
upt_picker         u_picker                core_clk          window maximum, earliest peak, interpolation
upt_solver         u_solver                core_clk          Gauss-Newton solve and alpha-beta tracker
upt_report_fifo    u_report_fifo           core_clk          16 reports
upt_regs           u_regs                  core_clk          registers, template port, counters, interrupt
upt_apb_slave      u_apb_slave             pclk              APB3 slave and request handshake
upt_sram_256x32    u_hist0..5, u_tmpl      core_clk          1 kB macro, port clock gates, port-1 capture
upt_sram_512x32    u_win0, u_win1          core_clk          2 kB macro, port clock gates, read capture
upt_clock_gate     (in wrappers)           any               integrated clock gate with test enable
upt_sync           (in units)              any               two-stage synchronizer
upt_reset_sync     u_*_reset_sync          each              reset synchronizer with test bypass
springsnail_upt    top                     all               instances and scan ports
=================  ======================  ================  ====================================================

5.2 Wrappers
------------

``upt_clock_gate`` has ports ``clk``, ``enable``, ``test_enable`` and
``gated_clk``. It instantiates sky130_fd_sc_hd__sdlclkp_2, whose enable latch
is open while ``clk`` is low.

``upt_sync #(WIDTH, RESET_VALUE)`` has ports ``clk``, ``rst_n``,
``d[WIDTH-1:0]`` and ``q[WIDTH-1:0]``. Each bit is two flip-flops in series,
``stage1`` and ``stage2``, reset to RESET_VALUE.

``upt_reset_sync`` has ports ``clk``, ``rst_n_in``, ``test_mode`` and
``rst_n_out``. Two flip-flops are reset by ``rst_n_in`` and shift in a 1; the
output is the second one, or ``rst_n_in`` itself while ``test_mode`` is 1.

The SRAM wrappers have the same ports, with ``AW`` = 8 (256x32) or 9 (512x32).

==============  ===  =====  ====================================================================
Port            Dir  Width  Function
==============  ===  =====  ====================================================================
clk             in   1      core_clk
test_enable     in   1      scan_en, makes both port clock gates transparent
en0             in   1      port 0 access in this cycle
we0             in   1      port 0 write (with en0)
wmask0          in   4      byte write mask
addr0           in   AW     port 0 word address
wdata0          in   32     port 0 write data
rdata0          out  32     port 0 read data, valid two cycles after the request, held
en1             in   1      port 1 read in this cycle
addr1           in   AW     port 1 word address
rdata1          out  32     port 1 read data, valid two cycles after the request, held
==============  ===  =====  ====================================================================

A request in cycle k is taken by the macro at the rising edge that ends cycle
k. The macro gives its data after the falling edge in cycle k+1, and the
wrapper's capture register takes it at the rising edge that ends cycle k+1, so
``rdata`` is valid in cycle k+2 and held until the next read of that port. The
capture register of port 1 is loaded only in the cycle after a port-1 request.
Each macro port's clock is gated by its own enable, so an idle port draws no
clock power. The macro is ``u_sram`` inside the wrapper.

5.3 Core units
--------------

The ports between the core units are given below, by unit. A ``*_valid``
strobe is high for one cycle, and the data beside it is held until the next
strobe unless stated.

**upt_sample_fifo** (tdm side ``tdm_clk``, ``tdm_rst_n``; core side ``clk``,
``rst_n``)

==============  ===  =====  ====================================================================
Port            Dir  Width  Function
==============  ===  =====  ====================================================================
wr_start        in   1      tdm: first bit of a frame is being received
wr_valid        in   1      tdm: all six samples of the frame are complete
wr_frame        in   96     tdm: microphone m in bits 16m+15:16m
align_lost      in   1      tdm: the receiver lost frame alignment
rd_valid        out  1      core: a frame is waiting (level)
rd_frame        out  96     core: the oldest waiting frame
rd_take         in   1      core: remove the oldest frame
stream_live     out  1      core: the stream is running (not held)
restart         out  1      core: one-cycle pulse when the stream starts after a hold
==============  ===  =====  ====================================================================

**upt_history**

==============  ===  =====  ====================================================================
Port            Dir  Width  Function
==============  ===  =====  ====================================================================
rd_valid        in   1      from the FIFO
rd_frame        in   96     from the FIFO
rd_take         out  1      to the FIFO
stream_restart  in   1      from the FIFO's restart
bank_enable     in   1      CTRL.BANK_EN
hist_en0        out  1      port 0 write to all six history macros
hist_addr0      out  8      word address
hist_wmask0     out  4      4'b0011 for an even lag, 4'b1100 for an odd one
hist_wdata0     out  192    microphone m's sample in both halves of bits 32m+31:32m
tap_en1         in   1      the bank's port-1 read in this cycle (any microphone)
tap_addr1       in   8      its word address
write_lag       out  16     lag number that the next frame written will get
restart         out  1      one-cycle pulse: stream restart, BANK_EN rising, first cycle after reset
==============  ===  =====  ====================================================================

A frame is written in the cycle after it is taken, unless ``tap_en1`` is high
with ``tap_addr1`` equal to the write address, in which case the write waits
one cycle. ``write_lag`` advances when the write is issued.

**upt_corr_sched** and **upt_corr_bank**

The scheduler takes ``write_lag``, ``restart`` and ``bank_enable``, and drives
the history and template port-1 requests (``tap_en1``, ``tap_mic``,
``tap_addr1``, ``tmpl_en1``, ``tmpl_addr1``) and the bank's lane controls. The
bank takes the six history ``rdata1`` words, the template ``rdata1`` word and
those controls, and presents each finished block to the detector.

==============  ===  =====  ====================================================================
Port            Dir  Width  Function
==============  ===  =====  ====================================================================
res_valid       out  1      a block has finished
res_mic         out  3      its microphone
res_lag         out  16     its first output lag n (lane l holds lag n+l)
res_i           out  40L    yI of lane l in bits 40l+39:40l
res_q           out  40L    yQ of lane l in bits 40l+39:40l
bank_busy       out  1      the bank holds a block (tap and turnaround cycles)
block_done      out  1      one-cycle pulse per block, for BANK_BLOCKS
overrun         out  1      one-cycle pulse: a microphone fell more than 256 lags behind
==============  ===  =====  ====================================================================

``res_*`` is held until the next ``res_valid``, at least 255 cycles later.

**upt_detector**

==============  ===  =====  ====================================================================
Port            Dir  Width  Function
==============  ===  =====  ====================================================================
res_*           in          from the bank
restart         in   1      from upt_history
det_enable      in   1      CTRL.DET_EN
cfg_*           in          DET_SCALE, DET_PRIME, DET_STOP fields (section 6)
win_en0         out  2      port 0 access, window macro 0 (microphones 0 to 2) or 1 (3 to 5)
win_we0         out  1      1 for a write, 0 for a staging read of a copy
win_addr0       out  9      ring word (m mod 3) * 128 + lag[7:1], staging word 384 + (m mod 3) * 32 + lag[5:1]
win_wmask0      out  4      4'b0011 for an even lag, 4'b1100 for an odd one, both for a copied pair
win_wdata0      out  32     magnitude in both halves, or the staging word of a copy
win_rdata0      in   64     rdata0 of window macros 1 (bits 63:32) and 0 (bits 31:0)
cap_valid       out  1      a capture is complete
cap_lag         out  16     trigger lag t (the stop lag is t + STOP)
pick_done       in   1      one-cycle pulse: the picker has read the windows
primed          out  1      status: priming complete since the last restart
armed           out  1      status
capturing       out  1      status: triggered, capture not yet read by the picker
==============  ===  =====  ====================================================================

**upt_picker**

==============  ===  =====  ====================================================================
Port            Dir  Width  Function
==============  ===  =====  ====================================================================
cap_valid       in   1      from the detector
cap_lag         in   16     from the detector
cfg_stop        in   8      DET_STOP.STOP
cfg_fraction    in   8      PICK_FRAC
win_en1         out  2      port 1 read of window macro 0 or 1
win_addr1       out  9      word address
win_rdata1      in   64     rdata1 of window macros 1 (bits 63:32) and 0 (bits 31:0)
pick_done       out  1      to the detector
pick_valid      out  1      six arrivals are ready
pick_ready      in   1      the solver takes them in the cycle of pick_valid and pick_ready
pick_arrival    out  96     arrival of microphone m in bits 16m+15:16m (section 14)
pick_found      out  6      microphone m had a peak at or above the fraction
pick_lag        out  16     the trigger lag t
==============  ===  =====  ====================================================================

**upt_solver**

==============  ===  =====  ====================================================================
Port            Dir  Width  Function
==============  ===  =====  ====================================================================
pick_*          in          from the picker
pick_ready      out  1      idle
cfg_*           in          MIC_POSm, SOUND, START_*, SOLVE_CFG, DET_FLOOR, TRACK_CFG (section 6)
track_enable    in   1      CTRL.TRACK_EN
track_reset     in   1      one-cycle pulse from CTRL.TRACK_RESET
rep_valid       out  1      push a report
rep_x           out  16     signed, 1/16 mm
rep_y           out  16     signed, 1/16 mm
rep_z           out  16     signed, 1/16 mm
rep_quality     out  16     unsigned (section 15)
rep_status      out  16     section 15
rep_lag         out  16     trigger lag t of the burst
busy            out  1      status: solving
tracking        out  1      status: a track is held
==============  ===  =====  ====================================================================

**upt_report_fifo**

==============  ===  =====  ====================================================================
Port            Dir  Width  Function
==============  ===  =====  ====================================================================
push            in   1      rep_valid
push_data       in   96     {rep_lag, rep_status, rep_quality, rep_z, rep_y, rep_x}
pop             in   1      remove the head
head            out  96     the oldest report (zero when empty)
count           out  5      0 to 16
overflow        out  1      one-cycle pulse: a push found the FIFO full and was dropped
==============  ===  =====  ====================================================================

A push and a pop in the same cycle both take effect. A push to a full FIFO is
dropped even if a pop comes in the same cycle, and a pop of an empty FIFO does
nothing.

**upt_regs** takes the APB request from ``upt_apb_slave`` (section 7.2), holds
every register of section 6, drives u_tmpl port 0, pops the report FIFO, keeps
the performance counters and drives the interrupt level.

**upt_apb_slave** (``pclk``, ``presetn``) has the APB ports, ``irq``, and the
handshake of section 7.2.

5.4 Scheduler to bank
---------------------

The scheduler issues the history port-1 request of tap cycle c in its cycle
c, and the template request one cycle later, because the history path has one
more register (the read mux). The bank delays the lane controls to match the
read latency (section 12). The scheduler
also drives ``bank_busy``, ``block_done`` and ``overrun``; the bank drives the
``res_*`` outputs. The top level decodes ``tap_en1`` and ``tap_mic`` into the
port-1 enable of each history macro.

==============  ===  =====  ====================================================================
Port            Dir  Width  Function
==============  ===  =====  ====================================================================
tap_en1         out  1      history port-1 read of microphone tap_mic in this cycle
tap_mic         out  3      microphone of the block
tap_addr1       out  8      word of lag n-255+c
tap_half        out  1      bit 0 of that lag
tmpl_en1        out  1      template port-1 read of tap c in cycle c+1 (c <= 255)
tmpl_addr1      out  8      c
tap_first       out  1      c = 0
tap_last        out  1      c = 255 (the template's last word)
blk_mic         out  3      microphone of the block, held for the block
blk_lag         out  16     first output lag n, held for the block
==============  ===  =====  ====================================================================

5.5 Configuration ports
-----------------------

``upt_regs`` drives the configuration fields of section 6 on the ports below,
which keep these names in every unit that takes them.

=================  =====  ============================
Port               Width  Field
=================  =====  ============================
bank_enable        1      CTRL.BANK_EN
det_enable         1      CTRL.DET_EN
track_enable       1      CTRL.TRACK_EN
track_reset        1      CTRL.TRACK_RESET, one cycle
cfg_mag_shift      6      DET_SCALE.MAG_SHIFT
cfg_nf_shift       4      DET_SCALE.NF_SHIFT
cfg_thresh         16     DET_SCALE.THRESH
cfg_prime          16     DET_PRIME
cfg_stop           8      DET_STOP.STOP
cfg_holdoff        16     DET_STOP.HOLDOFF
cfg_fraction       8      PICK_FRAC
cfg_mic_pos        192    MIC_POSm in bits 32m+31:32m
cfg_sound          16     SOUND
cfg_start_x        16     START_XY.x0
cfg_start_y        16     START_XY.y0
cfg_start_z        16     START_Z.z0
cfg_zmin           16     START_Z.ZMIN
cfg_max_iter       4      SOLVE_CFG
cfg_det_floor      32     DET_FLOOR
cfg_alpha          8      TRACK_CFG.ALPHA
cfg_beta           8      TRACK_CFG.BETA
cfg_lost           16     TRACK_CFG.LOST
=================  =====  ============================

6 Register map
==============

Registers are 32 bits wide at word addresses; bits 1:0 of ``paddr`` are
ignored. An access to an address not listed, a write to a read-only register,
a template access while BANK_EN is 1, and any access while the core is in
reset completes with ``pslverr`` and changes nothing. A read of a write-only
register returns 0. Reserved bits read 0.

The registers are listed below with their reset values.

========  ===========  ======  ==========  ====================================================
Address   Name         Access  Reset       Fields
========  ===========  ======  ==========  ====================================================
0x000     ID           RO      0x55505431  block identifier
0x004     CAPS         RO      see fields  [3:0] LANES, [7:4] 6 microphones, [15:8] 255 (taps-1),
                                           [19:16] 8 (maximum iterations)
0x008     CTRL         RW      0x00000004  [0] BANK_EN, [1] DET_EN, [2] TRACK_EN, [3] TRACK_RESET
                                           (write 1 to drop the track; reads 0)
0x00C     STATUS       RO      0           [0] stream live, [1] primed, [2] armed, [3] capturing,
                                           [4] solving, [5] tracking, [12:8] report count
0x010     IRQ_STATUS   RO/W1C  0           [0] REPORT (FIFO not empty, level, read-only),
                                           [1] OVERFLOW, [2] OVERRUN, [3] RESTART (each start of the sample
                                           stream after a hold), [4] LOST (a held track dropped because a fix
                                           lay beyond TRACK_CFG.LOST, from release 1.2). Bits 4:1 are sticky
                                           and W1C.
0x014     IRQ_ENABLE   RW      0           same bits as IRQ_STATUS, bit 4 from release 1.2
0x018     PERF_SNAP    WO      -           any write copies BANK_BUSY and BANK_BLOCKS
0x01C     BUSY_SNAP    RO      0           BANK_BUSY at the last PERF_SNAP write
0x020     BLOCKS_SNAP  RO      0           BANK_BLOCKS at the last PERF_SNAP write
0x040     DET_SCALE    RW      0x20000916  [5:0] MAG_SHIFT (22), [11:8] NF_SHIFT (9),
                                           [31:16] THRESH, unsigned 8.8 (32.0)
0x044     DET_PRIME    RW      0x00000400  [15:0] lags of noise-floor priming (1024)
0x048     DET_STOP     RW      0x02BC00F0  [7:0] STOP (240), [31:16] HOLDOFF lags (700)
0x04C     PICK_FRAC    RW      0x0000009A  [7:0] fraction of the maximum, 0.8 (0.6)
0x080+4m  MIC_POSm     RW      table 6.1   [15:0] x, [31:16] y of microphone m, signed, 1/16 mm
0x098     SOUND        RW      0x00001C95  [15:0] mm per sample, unsigned 4.12 (1.7864)
0x09C     START_XY     RW      0x06400A00  [15:0] x0, [31:16] y0, signed, 1/16 mm (160, 100 mm)
0x0A0     START_Z      RW      0x00100140  [15:0] z0 (20 mm), [31:16] ZMIN (1 mm), 1/16 mm
0x0A4     SOLVE_CFG    RW      0x00000008  [3:0] maximum iterations, 1 to 8
0x0A8     DET_FLOOR    RW      0x00008000  determinant floor (section 15)
0x0AC     TRACK_CFG    RW      0x0C806080  [7:0] ALPHA, 0.8 (0.5), [15:8] BETA, 0.8 (0.375),
                                           [31:16] LOST, 1/16 mm (200 mm)
0x0C0     REPORT0      RO      0           head report [15:0] x, [31:16] y (0 when empty)
0x0C4     REPORT1      RO      0           head report [15:0] z, [31:16] quality
0x0C8     REPORT2      RO      0           head report [15:0] status, [31:16] trigger lag
0x0CC     REPORT_POP   WO      -           any write removes the head report
0x400+4k  TEMPLATE     RW      -           template word k (k = 0 to 255): [31:16] TI[k],
                                           [15:0] TQ[k]; only while BANK_EN is 0
========  ===========  ======  ==========  ====================================================

Table 6.1 gives the reset microphone positions, a layout on a 320 by 200 mm
tablet (x, y in mm).

==========  ==========  ==========  ==========  ==========  ==========
Mic 0       Mic 1       Mic 2       Mic 3       Mic 4       Mic 5
==========  ==========  ==========  ==========  ==========  ==========
(0, 0)      (160, 0)    (320, 0)    (0, 200)    (160, 200)  (320, 200)
==========  ==========  ==========  ==========  ==========  ==========

BANK_BUSY counts every core cycle in which ``bank_busy`` is high, and
BANK_BLOCKS counts ``block_done`` pulses. Both are 32-bit, cleared by the core
reset, and wrap. The throughput figure is BUSY_SNAP / BLOCKS_SNAP.

7 Crossings and reset protocols
===============================

Every crossing goes through a wrapper. No clock groups and no blanket false
paths are used; each crossing is bounded in the constraints.

7.1 Sample FIFO and stream restart
----------------------------------

The FIFO holds four whole frames in tdm-domain registers (no reset) with Gray
pointers. The write pointer has no reset, because an asynchronous clear would
change it under a running reader. Both pointers are instead cleared by a
handshake that stops the reader first. Three levels cross:

=============  ===========  =====  ==========================================================
Signal         From         Reset  Meaning
=============  ===========  =====  ==========================================================
rd_hold        core_clk     1      the reader is stopped with its pointer at 0
wr_live        tdm_bclk     0      the writer has cleared its pointer since its own reset
wr_clear       tdm_bclk     0      the writer's pointer is 0 and it answers rd_hold
=============  ===========  =====  ==========================================================

- Core side. ``rd_hold`` is set by the core reset, and when ``wr_live`` is
  seen low. While it is 1 no frame is read and the read pointer is held at 0.
  It is cleared when ``wr_live`` and ``wr_clear`` are both seen high; that
  cycle gives the ``restart`` pulse.
- TDM side. While ``rd_hold`` is seen high and the tdm side is out of reset,
  the write pointer is cleared and ``wr_live`` and ``wr_clear`` are set. When
  ``rd_hold`` is seen low, ``wr_clear`` falls and writes resume with the next
  frame that starts after that. A loss of frame alignment clears ``wr_live``
  synchronously, which starts the same handshake.
- A frame is written only if writes were enabled at its first bit and it
  completed; ``wr_valid`` then advances the write pointer. A frame that finds
  the FIFO full is dropped.

No pointer changes while the other side can read it unstopped, so neither
reset alone gives a phantom frame, and the six microphones stay in step.

7.2 APB handshake
-----------------

An APB transfer is carried to the core by a 4-phase handshake.

=============  ===========  =====  ==========================================================
Signal         From         Reset  Meaning
=============  ===========  =====  ==========================================================
req_n          pclk         1      a transfer is requested (active low)
req_addr       pclk         none   address, loaded when req_n falls
req_wdata      pclk         none   write data, loaded when req_n falls
req_write      pclk         none   direction, loaded when req_n falls
ack            core_clk     0      the transfer is done
ack_rdata      core_clk     none   read data, loaded when ack rises
ack_error      core_clk     none   error, loaded when ack rises
core_in_reset  core_clk     1      the core domain is in reset (cleared after release)
irq_level      core_clk     0      any enabled interrupt is pending
=============  ===========  =====  ==========================================================

The request is carried active low, straight from a pclk register, so that
the core half's synchronizer resets to 0 and its first stage is a
reset-type register (section 7.5).

- pclk side. A transfer starts when ``psel`` is high with no transfer under
  way, whether or not ``penable`` is already high. The slave asserts the
  request (``req_n`` low) if ``ack`` is seen low, loading the held registers
  in the same cycle; otherwise it waits for ``ack`` low first. ``pready``
  stays low until ``ack`` is seen high, then the transfer completes with
  ``prdata`` = ``ack_rdata`` and ``pslverr`` = ``ack_error``, and ``req_n``
  rises. If ``core_in_reset`` is seen high while a transfer waits, the
  transfer completes at once with ``pslverr`` and ``req_n`` rises.
- Core side. The synchronized ``req_n`` and its last value reset to 0, so
  the core sees a request as asserted from its own reset on. It acts on a
  request only when it has seen ``req_n`` high and then low since that
  reset, so a request left asserted across a core reset is never executed.
  It performs the access, loads ``ack_rdata`` and ``ack_error``, and raises
  ``ack``; it lowers ``ack`` when ``req_n`` is seen high.
- Core access steps. The request edge loads the address, write data and
  direction. One core cycle later, at the decode step, the address is
  decoded into one-hot register selects, a write strobe and an error, all
  registered. At the gather step, one core cycle after that, a register
  write is performed, and a register read gathers its data through the
  selects into one registered part for each group of sources (status and
  control, detector configuration, solver and tracker configuration, report
  FIFO head). At the answer step, one more core cycle later, the parts are
  combined into ``ack_rdata`` and ``ack`` rises, three core cycles after
  the request edge. A template write is handed to its memory and answered
  one core cycle after the decode step, and a template read three core
  cycles after it, as before. A core reset clears the decode, gather and
  answer steps and the write strobe, so an access cut by a reset before its
  gather step writes nothing, and no access cut by a reset is answered.
- ``irq`` is ``irq_level`` through a synchronizer and one more pclk register.

The decode and gather steps were added in release 1.7. Before them, a
register read went from the address register through the whole decode and
read multiplexer to ``ack_rdata`` in one core cycle, gathering its data from
registers across the core. That path was the block's worst at ss in the
sign-off reading (+0.604 ns of 10.1725 ns) and missed setup under the
crosstalk bound of section 12.1 by 1.769 ns, 1.9 ns of its loss on long
data wires. A registered decode alone left the gathering of the data in one
cycle, and the path from a solver status bit through the multiplexer to
``ack_rdata`` still missed the bound by 1.06 ns. Each part of the split
multiplexer has its sources in one region of the core, so each step
crosses the core at most once. A register access takes two core cycles
more, which the APB transfer times of the Interface document, section 3.1,
include. A longer access lowers the handshake's highest edge rate, so the
MTBF figures of section 7.5 stay on the safe side.

7.3 Crossing list
-----------------

=============  ===========  =================================================================
From           To           Signals
=============  ===========  =================================================================
tdm_bclk       core_clk     Gray write pointer, wr_live, wr_clear through upt_sync; frame
                            registers qualified by the synchronized pointer
core_clk       tdm_bclk     Gray read pointer, rd_hold through upt_sync
pclk           core_clk     req_n through upt_sync; req_addr, req_wdata, req_write qualified
core_clk       pclk         ack, core_in_reset, irq_level through upt_sync; ack_rdata,
                            ack_error qualified by ack
reset ports    each domain  upt_reset_sync
=============  ===========  =================================================================

Every synchronized signal comes straight from a register of the launching
domain, with no logic between that register and the first stage.

7.4 Minimum reset lengths
-------------------------

A reset must last long enough for the other side of every crossing to see it.

- core_rst_n clears ``core_in_reset`` to 1. The flag stays 1 for the reset
  plus two core cycles and must be sampled by two pclk edges, so the reset
  must last 3 pclk periods (60 ns). The stream handshake waits for the tdm
  side whatever the length. The minimum is set at 4 pclk periods, 80 ns.
- tdm_rst_n clears ``wr_live``, which stays low until the core has answered,
  whatever the length. Its own synchronizer needs two bclk edges, so the
  minimum is set at 4 bclk periods, 163 ns.
- presetn sets ``req_n`` to 1 and clears the pclk half of the handshake; the
  core answers the withdrawn request whatever the length. The minimum is set
  at 4 pclk periods, 80 ns.

7.5 Synchronizer MTBF
---------------------

Each synchronizer must have a mean time between failures of at least
10^6 years, and the failure rates of all synchronizers of the block must
add up to at most one in 10^5 years. Both hold at ss and 98.304 MHz, with
the highest edge rate that each handshake allows. A hub carries this block
once, so a field of 10^5 hubs in continuous operation sees fewer than one
synchronizer failure a year from it. The block has ten synchronizers, so
the per-synchronizer bound, met by all ten at once, still meets the block's
bound. For each bit,

::

   MTBF = exp(t_r / tau) / (T_w * f_clk * f_data)

where ``tau`` and ``T_w`` are the resolution time constant and capture
window of the first-stage cell, extracted from the cell layout and
simulated at ss, ``f_clk`` is the capturing clock and ``f_data`` the
highest average edge rate of the synchronized signal. ``t_r`` is the setup
slack of the routed path from the first to the second stage at ss. The
rates of a synchronizer's bits are added. The figures at 86.016 MHz are
given beside those at 98.304 MHz in the Known-Risk Analyses document.

To keep ``t_r`` near the whole period, the first stage drives its second
stage and nothing else at a distance. The two stages stand within 20 um of
each other (section 9), and the second stage is the first stage's scan
successor (section 11).

8 Memories
==========

All nine macros are the kit's 1rw1r macros. Their Liberty is typical only, so
every figure that rests on a macro pin is an estimate.

==================  =================================  ====================================  =====================
Instance            Macro                              Port 0 (rw)                           Port 1 (r)
==================  =================================  ====================================  =====================
u_hist0 to u_hist5  sky130_sram_1kbyte_1rw1r_32x256_8  sample writes (16-bit half by wmask)  tap reads by the bank
u_tmpl              sky130_sram_1kbyte_1rw1r_32x256_8  APB access, only while BANK_EN is 0   tap reads by the bank
u_win0, u_win1      sky130_sram_2kbyte_1rw1r_32x512_8  magnitude writes, staging copies      picker reads
==================  =================================  ====================================  =====================

The history writer never writes the word that port 1 reads in the same cycle.
The detector never writes a ring while the picker reads it, because the
rings are frozen from capture until ``pick_done``. Lags after s go to the
staging words, which the picker never reads.

9 Floorplan
===========

The outline is an L: a rectangle of width W and height H = W / 1.5, less a
north-east notch of 0.4 W by 0.45 H, so its area is 0.82 W H. The notch holds
the codec's ADC bank. No cell, tap, fill or power strap of the block enters
the notch or a 10 um keep-out along its two edges. The only wires in the
keep-out are the TDM pins, which cross it at right angles on met3. The
core is inset 10 um from the outline. Utilization is the area of standard
cells, taps and macros over the area of the L-shaped core, and the starting
value is 45%. The outline is frozen from that figure at RTL freeze.

The pins are placed by interface.

=================================  ===========================================
Pins                               Edge
=================================  ===========================================
core_clk, core_rst_n               west, at the height of the central region
tdm_*                              notch west side, near its south end
APB, irq, scan_*                   south, between the south history row and
                                   the windows
=================================  ===========================================

Every core-domain sink lies within about 2.6 mm (Manhattan) of the core_clk
pin, so that the tree meets its insertion limit at ss. The centres of the
two stages of each synchronizer lie within 20 um (Manhattan) of each other,
and the layout keeps them within 15 um, which leaves margin to the rule.
Every strip between a
macro and the core edge, and every channel between macros, is at least 60 um
wide and carries a soft placement blockage. Signals route on met1 to met4.
The power grid uses met1 rails, met4 stripes and met5 straps on the hub's
180 um pitch, fed by the hub where each strap meets the outline. The macro
places, the grid and the derived sizes are given in the floorplan document.

10 Timing budgets
=================

Setup is closed at ss_100C_1v60 and hold at ss_100C_1v60, tt_025C_1v80 and
ff_n40C_1v95, with 5% OCV and extracted parasitics. The budgets are listed
below.

==========================  ==================================================
Item                        Value
==========================  ==================================================
Setup uncertainty           3% of each period: 0.349 ns core (3% of
                            11.6257 ns, kept at 10.1725 ns), 1.221 ns TDM,
                            0.6 ns APB, 1.5 ns shift
Hold uncertainty            0.05 ns
TDM inputs                  2.0 ns min, 9.0 ns max after the falling edge,
                            against the clock pin
APB inputs                  1.0 ns min, 9.0 ns max after pclk
APB outputs and irq         due 8.0 ns before the next edge
Scan in and out             40% of the 50 ns period, against the clock pin
Drivers and loads           buf_4 on inputs, clkbuf_4 on clocks, 20 fF loads
core_clk tree               skew 0.6 ns, insertion 3.30 ns at most
tdm_bclk and pclk trees     skew 0.5 ns, insertion 3.0 ns at most
Hold buffers                under 8% of standard-cell area, both modes
Core reset release          recovery slack 3.0 ns at least at ss, removal
                            slack 0 at least at ff, both modes
Static IR drop              3% per rail, with 3 mW per SRAM
==========================  ==================================================

The SRAM capture path has half a period (5.09 ns at 98.304 MHz) from the
macro's falling edge, less the macro's clock-to-output, the uncertainty and the setup time.
The macro clock pins are therefore on the register tree, balanced with their
capture registers.

11 Scan
=======

Eight chains of about equal length are stitched by location after the first
global placement. A chain that changes clock domain passes a lockup latch
(sky130_fd_sc_hd__dlxtn, clocked by the launching domain) at each change.
The second stage of each synchronizer follows its first stage in the same
chain, so no chain ends on a first stage and the first stage's output stays
within its pair. In shift mode the clock
gates are transparent and the reset synchronizers pass their ports through.

12 Signal integrity
===================

A net that switches beside another acts on it through their coupling
capacitance. It can move the other net's edge (crosstalk delay) or push a
quiet net off its level (glitch). Both are bounded on the routed layout.
Timing reads the sign-off parasitics, whose extraction keeps every
coupling of 0.1 fF or more as a coupling, so smaller couplings are never
doubled. The glitch check reads an extraction of its own (section 12.4).

12.1 Crosstalk delay
--------------------

The sign-off timing grounds each coupling capacitance at its extracted
value, as if every neighbour were quiet (the quiet reading). The crosstalk
bound times the same layout with the coupling of each counted neighbour
grounded at k times its value on late arrivals and at zero on early
arrivals. A neighbour is counted where its switching window can meet the
victim's edge, and any other neighbour stays at its extracted value on
both sides. The rule applies to data and clock nets alike, so a hold check
sees its data early and its capture clock late, and a setup check the
reverse. The parasitics write each coupling in the sections of both of its
nets, and the timer reads each section for its own net, so a coupling
takes a factor as seen from each of its two nets.

The factor is derived with the victim's driver taken as a current source
up to the 50% point of its edge and with linear edges. To reach 50% the
driver delivers Cg * Vdd / 2 into the ground capacitance and
Cc * Vdd * (1/2 + f) into a coupling, where f is the part of an opposite
neighbour swing that falls in the first half of the victim's edge. The
coupling therefore acts as (1 + 2f) * Cc. A neighbour edge of full ramp T_n
puts at most T_v / (2 T_n) of its swing into the first half of a victim edge
of full ramp T_v, which gives

::

   k = 1 + min(r, 2),    r = T_v / T_n

The ratio r is taken from 20% to 80% transitions, the victim's slowest at
any of its pins on the late side and the neighbour's fastest at its driver
on the early side. Where either edge is missing the factor is 3. A
neighbour no faster than the victim gets 2 at most. A neighbour twice as
fast or more gets 3, because its whole swing then falls in the first half
of the victim's edge and no faster edge adds charge. The derivation covers
every ratio as long as the driver stays a current source to its 50% point.
A driver that acts as a resistor there recovers more slowly from the
charge, and a neighbour much faster than the victim can then push the edge
further than a factor of 3 counts. Simulation of the worst paths checks the
bound against this (Known-Risk Analyses, section 7).

On early arrivals a neighbour that switches with the victim delivers charge
instead, and the factor is 1 - 2f. Zero covers a neighbour no faster than
the victim. A faster one can advance the edge further, down to a factor of
-1 at a ratio of two, which the bound does not count because the timer
takes no negative capacitance.

A net's switching window runs from its earliest arrival at its driver to
its latest arrival at any of its pins, over all clocks that launch it. It is
widened on each side by the full ramp of the net's slowest edge (its 20% to
80% transition over 0.6). A linear edge lies within half of its full ramp
of its 50% point, and the other half covers the tail of a real edge.
Windows of one clock repeat every period, so two windows meet when a shift
by a whole number of periods makes them overlap. Windows are compared only
between two nets launched by one and the same clock. A neighbour of another
clock domain, one launched by more than one clock and one with no timed
arrival are always counted. In shift mode the three scan clocks enter at
separate pins and are separate clocks in this sense.

Each mode has its own windows, timed with its own constraints. A net that
the mode holds constant does not switch and stays at its extracted value.
In functional mode these are the scan_en and test_mode trees and the tie
nets. In shift mode only the test_mode tree and the tie nets are held,
because scan_en changes between shift and capture at a time that the test
controller sets. The scan_en tree therefore counts in shift mode like a net
with no timed arrival.

The windows and the ratios come from one timing pass under the full
reading, which grounds every coupling at 3 times its value on late arrivals
and at zero on early ones. Every cell and wire delay grows with its load
capacitance, so a reading whose factors all lie between zero and three
gives late arrivals no later and early arrivals no earlier than the full
reading. Its windows lie within the full reading's, and a neighbour that
cannot meet the victim under the full reading cannot meet it under the
windowed one either. The slow edges of the full reading also give the
largest ratios. One pass therefore suffices.

Clock reconvergence pessimism is removed as in the sign-off for hold,
because launch and capture are one edge, and one edge on the common part
of their clock paths cannot see its neighbours switch both ways at once.
For setup they are edges one period apart, at which a neighbour can switch
differently. A setup path may keep only the credit that the quiet reading
gives at the same common pin and edges, so it loses the timer's credit
under the bound less the quiet credit, and never gains from the
difference.

The bound holds in both modes at 10.1725 ns with the sign-off's parasitic
corners, derates and uncertainties (section 10). Its checks are listed
below.

==================  =====================================================
Check               Bound
==================  =====================================================
Setup               slack 0 or more at ss_100C_1v60, without the
                    crosstalk credit of the common clock path
Hold                slack 0 or more at ss_100C_1v60, tt_025C_1v80 and
                    ff_n40C_1v95
==================  =====================================================

12.2 Glitch-critical nets
-------------------------

A net is glitch-critical where a glitch would change a register's state.
Each is checked held low against rising neighbours and held high against
falling ones.

=============================  ============================================
Nets                           Effect of a glitch
=============================  ============================================
Clock tree nets of core_clk,   an extra clock edge at every register below
tdm_bclk and pclk, leaves
included
Reset tree nets, from each     a low glitch on a released reset clears up
reset port and synchronizer    to 2,102 registers
to the register pins
Each synchronizer's input      a false edge into a crossing
and first-stage output
scan_en and test_mode trees    scan_en selects the scan input at a capture
in functional mode             edge, test_mode opens the clock gates and
                               bypasses the reset synchronizers
=============================  ============================================

12.3 Noise margins
------------------

The noise margin of a receiver pin is read from the kit's cell netlist and
device models by a DC sweep of the pin, every other input at its operating
value. V_IL and V_IH are the lowest and highest inputs at which the gain to
the first internal node that the pin drives is -1. The low margin is V_IL,
which a rising glitch on a low net must stay under, and the high margin is
the supply less V_IH. Margins are taken at ss (1.60 V, 100 C) and ff
(1.95 V, -40 C). A glitch shorter than the receiver's delay needs more than
the DC margin to pass, so the DC margin is conservative. The SRAM macros
have no cell netlist to sweep, so their pins take the lowest margin of any
listed cell. The lowest margins of each kind of receiver are listed below
(``make noise-margin``, scripts/noise_margin.py, 72 receiver pins).

===================  ===============  ===============  ===============  ===============
Receivers            NM_L at ss (V)   NM_H at ss (V)   NM_L at ff (V)   NM_H at ff (V)
===================  ===============  ===============  ===============  ===============
Clock tree           0.654            0.744            0.706            0.949
Reset tree           0.642            0.778            0.681            0.992
Synchronizer stages  0.664            0.778            0.695            1.009
scan_en tree         0.654            0.737            0.688            0.942
test_mode tree       0.647            0.821            0.693            1.038
===================  ===============  ===============  ===============  ===============

A reset pin has no low margin, because a rising glitch on an asserted reset
leaves the stored state as it is. A falling glitch on a released reset pin
loses the state only below 0.72 V at ss and 0.83 V at ff, 50 to 90 mV
under V_IH, so the high margin is the stricter bound.

12.4 Glitch estimate and simulation
-----------------------------------

Every neighbour of a glitch-critical net is taken to switch at the same
instant, in the direction that pushes the net off its level, with its
fastest edge in functional mode (read on the early side, where no coupling
slows it). Neighbours that functional mode holds constant, such as tie
nets and the scan_en and test_mode trees, stay quiet and count as ground.
The net is a tree of its extracted resistors from the driver pin. The
estimate at receiver pin j is

::

   V_j = sum over coupled nodes m and neighbours i of
         Vdd * R_jm * Cc_mi / T_i * (1 - exp(-T_i / tau_j))

and at most ``Vdd * Cc_switching / (C_ground + Cc_all)``. ``R_jm`` is the
driver's drive resistance from the corner's Liberty plus the wire
resistance that the paths from the driver to j and to m share, ``Cc_mi``
the coupling at node m to neighbour i, ``T_i`` that neighbour's full ramp
(its 20% to 80% transition over 0.6), and ``tau_j`` the Elmore time
constant of j with every coupling grounded. Each term is the peak that a
ramp, coupled into a single-pole net, reaches at the end of the ramp, and
the terms are added as if their peaks came together. The cap is the level
of a net that nothing holds. Pin loads are left out of every capacitance,
which raises the estimate. A tie cell holds its net through a poly resistor
of 5.8 ohm at ss and 4.6 ohm at ff in the kit's models. The scan_en and
test_mode nets are checked at the level that functional mode gives each
of them, every other net at both levels. Every glitch-critical net's
estimate must stay under the margin of each of its receivers at ss and at
ff.

The ten nets with the highest estimate against their margin, and every net
whose estimate exceeds half its margin, are simulated in ngspice. A
simulation holds the net's extracted RC network, its real driver cell with
its inputs tied to the held level, its real receiver cells, and at
every node coupled to a neighbour an ideal ramp of that neighbour's
fastest edge, shortened by less than 2% to a step shared with other
neighbours, all starting together. An ideal ramp at the coupled node is
stronger than the real driver and wire, so the simulated peak is an upper
bound too.

The estimate and the simulations read the final layout's parasitics at ss
and ff, extracted with the sign-off's rules and cut resistances and
keeping every coupling of 0.001 fF or more (``make fine-parasitics``). On
the release 1.6 layout the estimates rose by up to 45% from 0.1 to 0.01 fF,
by up to 14% from 0.01 to 0.001 fF and by 0.1% below that. The extraction
notes the DEF that it read, and the check refuses parasitics of another
DEF or of a threshold above 0.01 fF. The simulated peak at each receiver must stay under that receiver's
margin.

12.5 Routing rules
------------------

Clock nets above the leaves, the scan_en and test_mode trees and each
synchronizer's input and first-stage nets are routed at three times the
layer's spacing, and the reset tree nets above their leaves at twice it.
The nets that reach register clock and reset pins keep the signal rule. The reason and the
cost in tracks are given in the Floorplan and Clocking document.

12.6 Hold repair under the bound
--------------------------------

Hold misses under the bound are repaired on the routed database by a
scripted stage after the ECO stage. The stage extracts the routed layout
with the sign-off's extraction rules, coupling threshold and cut
resistances, times it under the bound of section 12.1 at ss, tt and ff in
both modes, and lists every endpoint whose hold slack under the bound is
under 0.03 ns in any of them. Each listed endpoint gets one delay cell in
front of its pin, placed at the pin, chosen from the table below as
the smallest whose delay at ff covers the miss and 0.03 ns more. The
delays are the kit's Liberty values for a 5 fF load and a 50 ps input
edge, the faster edge at ff rounded down and the slower at ss rounded up.

================================  ================  ================
Delay cell                        Delay at ff (ns)  Delay at ss (ns)
================================  ================  ================
sky130_fd_sc_hd__buf_1            0.06              0.18
sky130_fd_sc_hd__clkdlybuf4s15_1  0.12              0.35
sky130_fd_sc_hd__clkdlybuf4s25_1  0.17              0.48
sky130_fd_sc_hd__dlygate4sd3_1    0.37              1.15
================================  ================  ================

An endpoint whose setup slack under the bound at ss would keep less than
0.3 ns after the cell's delay at ss is not repaired and stays a miss. A
scan input has no setup path in functional mode, and its setup in shift
mode is a chain hop with most of the period to spare, so an endpoint
without a timed setup slack in the listing is repaired. The cells count as
hold buffers. The sign-off extracts the layout again after the stage, and
the bound of section 12.1 is checked on that extraction, so the coupling
that the new cells and their wires add is timed.

.. include:: units/bank.rst

.. include:: units/detect.rst

.. include:: units/solver.rst

.. include:: units/infra.rst
