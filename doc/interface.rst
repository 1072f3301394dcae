.. ============================================================================
.. interface.rst : what is seen at the ports and registers
.. ============================================================================

====================================
Springsnail-UPT Ports and Registers
====================================

1 Interfaces
============

``springsnail_upt`` is seen through three interfaces, each in a separate
clock domain. The codec delivers six microphone channels on two TDM4 lines clocked
by ``tdm_bclk``. A host configures the block, loads the template and reads
position reports through an APB3 slave clocked by ``pclk``, and ``irq``
announces reports and events. Everything between the two runs on
``core_clk``. The three clocks are asynchronous to each other, and each has
an active-low reset.

1.1 Ports
---------

The ports are listed below. Inputs are sampled on the rising edge of the
clock named, and each output comes straight from a register of that clock.

=============  ===  =====  ========  ==================================================
Port           Dir  Width  Clock     Function
=============  ===  =====  ========  ==================================================
core_clk       in   1                core clock, 86.016 to 98.304 MHz
core_rst_n     in   1      async     core reset, active low
tdm_bclk       in   1                TDM bit clock, 24.576 MHz
tdm_rst_n      in   1      async     TDM reset, active low
tdm_fsync      in   1      tdm_bclk  TDM frame sync
tdm_sdata      in   2      tdm_bclk  TDM data, bit 0 microphones 0 to 2, bit 1 microphones 3 to 5
pclk           in   1                APB clock, 50 MHz
presetn        in   1      async     APB reset, active low
paddr          in   12     pclk      byte address, bits 1:0 ignored
psel           in   1      pclk      select
penable        in   1      pclk      enable (not used by the slave, section 3.1)
pwrite         in   1      pclk      1 for a write
pwdata         in   32     pclk      write data
prdata         out  32     pclk      read data
pready         out  1      pclk      transfer complete
pslverr        out  1      pclk      transfer refused, with pready
irq            out  1      pclk      interrupt, active high, level
scan_en        in   1      static    scan shift enable, 0 in functional operation
test_mode      in   1      static    test mode, 0 in functional operation
scan_in        in   8      scan      scan chain inputs
scan_out       out  8      scan      scan chain outputs
=============  ===  =====  ========  ==================================================

``scan_en`` and ``test_mode`` must both be 0 in functional operation. Scan
shift is described in the integration notes.

1.2 Clocks and resets
---------------------

The clocks and the minimum length of each reset are given below. The
specification derives the minimum lengths in section 7.4. A reset is
asserted asynchronously and released through a two-stage synchronizer in
the domain. The logic behind it leaves reset on the second rising edge of
its clock after the port rises.

=========  ===========  ===========  ==========  ==============
Clock      Frequency    Period (ns)  Reset       Minimum length
=========  ===========  ===========  ==========  ==============
core_clk   86.016 to    11.6257 to   core_rst_n  80 ns
           98.304 MHz   10.1725
tdm_bclk   24.576 MHz   40.6901      tdm_rst_n   163 ns
pclk       50 MHz       20.0         presetn     80 ns
=========  ===========  ===========  ==========  ==============

A sample period (one TDM frame) is 128 ``tdm_bclk`` cycles and 448
``core_clk`` cycles at 86.016 MHz, or 512 at 98.304 MHz. Every figure in
``core_clk`` cycles below holds at both ends of the range. The resets may
be asserted and released in any order, and may overlap. Section 8 gives
what each does.

2 TDM input
===========

2.1 Frame format
----------------

A frame is 128 bit clocks, four slots of 32 bits. The codec drives
``tdm_fsync`` and ``tdm_sdata`` from the falling edge of ``tdm_bclk``, and
the block samples both on the rising edge. The first rising edge at which
``tdm_fsync`` is sampled high after being sampled low marks bit 31 of slot 0,
and the data sampled at that same edge is that bit. Only the low-to-high
change of ``tdm_fsync`` counts, so it may stay high for 1 to 127 cycles.

Each slot carries a 16-bit two's complement sample, MSB first, in its bits
31:16. Bits 15:0 of each slot and all of slot 3 are ignored. The slots map
to microphones as below.

=========  ============  ============
Slot       tdm_sdata[0]  tdm_sdata[1]
=========  ============  ============
0          microphone 0  microphone 3
1          microphone 1  microphone 4
2          microphone 2  microphone 5
3          ignored       ignored
=========  ============  ============

A frame is complete when bit 16 of slot 2 has been sampled. Only complete
frames enter the core, whole, and the six microphones stay in step.

2.2 Timing
----------

The TDM timing at the pins is given below.

=================================================  ======  ======  ===========
Parameter                                          Min     Max     Unit
=================================================  ======  ======  ===========
tdm_bclk frequency                                         24.576  MHz
tdm_bclk high time                                 45      55      % of period
tdm_fsync, tdm_sdata valid after the falling edge  2.0     9.0     ns
=================================================  ======  ======  ===========

2.3 Alignment
-------------

The receiver is aligned from the first frame sync edge after its reset.
It loses alignment when a frame sync edge comes at any bit other than bit 31
of slot 0, or when none comes there. An early edge is taken at once as the
start of a new frame. After a missing edge the receiver waits for the next
one. Either loss discards the frame under way and restarts the data flow
(section 8.4), and no earlier sample is used again. A frame that starts
12 or more bit clocks after the loss is written, and a frame that starts
sooner may be discarded.

The sample FIFO holds four frames. A frame that finds it full is dropped
whole, without a flag. This can happen only when the core stops reading for
four frames, which it does not do while running.

3 APB
=====

3.1 Transfers
-------------

The slave is APB3 without ``pprot`` or ``pstrb``. Accesses are 32 bits
wide at word addresses. Each transfer is carried to the core by a 4-phase
request and acknowledge handshake, executed there, and answered with
``pready`` high for one cycle. ``pready`` is low in the setup phase, and a
transfer has at least one access cycle.

The request of the handshake is carried active low (``req_n``, 1 when
idle and after ``presetn``). The core acts on a request only when it has
seen ``req_n`` high and then low since its own reset, and it answers with
``ack`` high until it sees ``req_n`` high again.

The slave takes up a transfer in any cycle in which ``psel`` is high, no
transfer is under way and ``pready`` is low, and ignores ``penable``. A
master that follows APB3 sees no difference. ``paddr``, ``pwrite`` and
``pwdata`` must stay stable until ``pready``, as APB requires, and ``psel``
must be low while ``presetn`` is low (section 8.3).

A transfer takes the number of ``pclk`` cycles given below, counted from the
setup phase to the cycle with ``pready`` high, both included. The range comes
from the phase between ``pclk`` and ``core_clk`` and holds over the whole
``core_clk`` range of section 1.1. A transfer is "after idle" when at least
two cycles without ``psel`` lie between the previous ``pready`` cycle and its
setup phase. After exactly one such cycle it takes at most one cycle more,
and back to back, with none, the setup phase waits for the previous
acknowledge to fall, which adds up to two cycles.

==========================================  ==========  ============
Transfer                                    After idle  Back to back
==========================================  ==========  ============
register read or write, template write      7 or 8      9 or 10
template read                               8 or 9      10 or 11
TEMPLATE access refused with BANK_EN 1      7 or 8      9 or 10
refused while the core is in reset          2           2
==========================================  ==========  ============

From release 1.7 the core takes two ``core_clk`` cycles more for a register
read or write (the specification's section 7.2), so these transfers take one
cycle more than in release 1.6, which gave 6 or 7 cycles after idle and 8 or
9 back to back. Template transfers keep their length. A template write took
7 cycles after idle and 9 back to back in simulation at every ``core_clk``
period tried, but at 86.016 MHz its acknowledge can come within 1.9 ns of a
``pclk`` edge, so the table allows it the extra cycle of the register row.

A synchronizer whose first stage resolves late adds one cycle of the
receiving clock, and a transfer can then take one cycle more than the table
gives.

3.2 Errors
----------

A transfer completes with ``pslverr`` and changes nothing in the cases
below.

- The address is not in the register map of section 5.
- A write goes to a read-only register.
- A TEMPLATE word is read or written while CTRL.BANK_EN is 1.
- The core is in reset, as seen from the ``pclk`` domain (section 8.1).

A transfer with ``pslverr`` returns ``prdata`` = 0, as does a write.
A read of a write-only register returns 0 without ``pslverr``. Reserved
bits read 0, and writes to them are ignored. ``prdata`` holds its value
between transfers.

3.3 Timing
----------

The APB timing at the pins is given below, against the ``pclk`` edge that
launches the signal.

=====================================================  ======  ======  ======
Parameter                                              Min     Max     Unit
=====================================================  ======  ======  ======
paddr, psel, penable, pwrite, pwdata valid after pclk  1.0     9.0     ns
prdata, pready, pslverr, irq valid after pclk                  12.0    ns
=====================================================  ======  ======  ======

The output limit leaves 8 ns of the 20 ns period to the hub.

4 Interrupt
===========

``irq`` is high while any bit of IRQ_STATUS is 1 with its IRQ_ENABLE bit
set. The level is formed in the core domain, registered, synchronized into
the ``pclk`` domain and registered again. ``irq`` follows a change of
IRQ_STATUS or IRQ_ENABLE within one ``core_clk`` cycle and three ``pclk``
cycles. A new report raises ``irq`` within two ``core_clk`` cycles and three
``pclk`` cycles.

IRQ_STATUS.LOST, from release 1.2, is set in the ``core_clk`` cycle in which
the tracking filter drops its track because a fix lies beyond TRACK_CFG.LOST
from the prediction on some axis. That is the event that sets the LOST bit
of the report's status word (section 6). LOST is set whether or not the
report finds room in the report FIFO. A TRACK_RESET write, a write that
clears TRACK_EN and a reset also drop the track, but none of them sets LOST.
A fix loaded while no track is held is not a loss either.

``irq`` follows a write to IRQ_STATUS or IRQ_ENABLE, as it follows a
REPORT_POP, up to two ``pclk`` cycles after the write completes, because the
level and the acknowledge cross through separate synchronizers. After a
REPORT_POP that empties the FIFO, ``irq`` can therefore stay high for up to
two ``pclk`` cycles after the write completes. A handler
that returns at once after the last pop may therefore be entered again, and
then finds nothing pending in IRQ_STATUS.

5 Registers
===========

5.1 Register map
----------------

Registers are 32 bits wide at the byte addresses below. The reset value is
the value read after a core reset. CAPS is given for LANES = 4.

=========  ===========  ======  ==========  ==============================================
Address    Name         Access  Reset       Function
=========  ===========  ======  ==========  ==============================================
0x000      ID           RO      0x55505431  block identifier
0x004      CAPS         RO      0x0008FF64  build parameters
0x008      CTRL         RW      0x00000004  enables and track reset
0x00C      STATUS       RO      0x00000000  state of the data flow and report count
0x010      IRQ_STATUS   W1C     0x00000000  interrupt causes
0x014      IRQ_ENABLE   RW      0x00000000  interrupt enables
0x018      PERF_SNAP    WO      none        snapshot of the bank counters
0x01C      BUSY_SNAP    RO      0x00000000  BANK_BUSY at the last PERF_SNAP
0x020      BLOCKS_SNAP  RO      0x00000000  BANK_BLOCKS at the last PERF_SNAP
0x040      DET_SCALE    RW      0x20000916  magnitude and noise-floor scaling, threshold
0x044      DET_PRIME    RW      0x00000400  noise-floor priming
0x048      DET_STOP     RW      0x02BC00F0  capture stop and hold-off
0x04C      PICK_FRAC    RW      0x0000009A  earliest-peak fraction
0x080      MIC_POS0     RW      0x00000000  position of microphone 0
0x084      MIC_POS1     RW      0x00000A00  position of microphone 1
0x088      MIC_POS2     RW      0x00001400  position of microphone 2
0x08C      MIC_POS3     RW      0x0C800000  position of microphone 3
0x090      MIC_POS4     RW      0x0C800A00  position of microphone 4
0x094      MIC_POS5     RW      0x0C801400  position of microphone 5
0x098      SOUND        RW      0x00001C95  sound travel per sample
0x09C      START_XY     RW      0x06400A00  solver start point, x and y
0x0A0      START_Z      RW      0x00100140  solver start point z, lowest z
0x0A4      SOLVE_CFG    RW      0x00000008  iteration limit
0x0A8      DET_FLOOR    RW      0x00008000  determinant floor
0x0AC      TRACK_CFG    RW      0x0C806080  tracking filter
0x0C0      REPORT0      RO      0x00000000  head report, x and y
0x0C4      REPORT1      RO      0x00000000  head report, z and quality
0x0C8      REPORT2      RO      0x00000000  head report, status and trigger lag
0x0CC      REPORT_POP   WO      none        removes the head report
0x400+4k   TEMPLATE     RW      none        template tap k, k = 0 to 255
=========  ===========  ======  ==========  ==============================================

Any other address in the 4 kB window completes with ``pslverr``.

5.2 Fields
----------

The fields of the registers that have more than one field, or a format,
are given below. The reset value of each field follows from the register's
reset value.

===========  ======  ===========  ======================================================
Register     Bits    Field        Meaning
===========  ======  ===========  ======================================================
CAPS         3:0     LANES        lanes of the correlation bank, 4 or 5
CAPS         7:4     MICS         6
CAPS         15:8    TAPS         255, taps less one
CAPS         19:16   ITER         8, most iterations of a solve
CTRL         0       BANK_EN      correlation bank on
CTRL         1       DET_EN       detection on
CTRL         2       TRACK_EN     tracking filter on
CTRL         3       TRACK_RESET  write 1 to drop the track, reads 0
STATUS       0       LIVE         the sample stream runs (section 8.4)
STATUS       1       PRIMED       all noise floors primed since the last restart
STATUS       2       ARMED        detection armed (see below)
STATUS       3       CAPTURING    from a trigger until the picker has read the windows
STATUS       4       SOLVING      the solver holds a burst
STATUS       5       TRACKING     the tracker holds a track
STATUS       12:8    COUNT        reports in the FIFO, 0 to 16
IRQ_STATUS   0       REPORT       the FIFO is not empty, level, read-only
IRQ_STATUS   1       OVERFLOW     a report was dropped at a full FIFO, sticky
IRQ_STATUS   2       OVERRUN      a microphone fell more than 256 lags behind, sticky
IRQ_STATUS   3       RESTART      the sample stream restarted, sticky
IRQ_STATUS   4       LOST         a held track was lost, sticky, from release 1.2
IRQ_ENABLE   3:0     same bits    1 lets the IRQ_STATUS bit drive irq
IRQ_ENABLE   4       LOST         1 lets LOST drive irq, from release 1.2
DET_SCALE    5:0     MAG_SHIFT    right shift of the magnitude
DET_SCALE    11:8    NF_SHIFT     noise-floor time constant, 2^NF_SHIFT lags
DET_SCALE    31:16   THRESH       threshold over the noise floor, unsigned 8.8
DET_PRIME    15:0    PRIME        floor updates of each microphone before arming
DET_STOP     7:0     STOP         lags captured after the trigger lag
DET_STOP     31:16   HOLDOFF      lags from a trigger before the next can come
PICK_FRAC    7:0     FRACTION     fraction of the window maximum, unsigned 0.8
MIC_POSm     15:0    X            signed, 1/16 mm
MIC_POSm     31:16   Y            signed, 1/16 mm
SOUND        15:0    SOUND        mm per sample period, unsigned 4.12
START_XY     15:0    X0           signed, 1/16 mm
START_XY     31:16   Y0           signed, 1/16 mm
START_Z      15:0    Z0           signed, 1/16 mm
START_Z      31:16   ZMIN         lowest z of a fix, signed, 1/16 mm
SOLVE_CFG    3:0     MAX_ITER     iteration limit, 0 runs one and above 8 runs eight
DET_FLOOR    31:0    FLOOR        unsigned, Q.26 against the 3x3 determinant and Q.21
                                  against the 2x2 determinant
TRACK_CFG    7:0     ALPHA        position gain, unsigned 0.8
TRACK_CFG    15:8    BETA         velocity gain, unsigned 0.8
TRACK_CFG    31:16   LOST         largest filter residual of a held track, 1/16 mm
TEMPLATE     15:0    TQ           quadrature tap, signed
TEMPLATE     31:16   TI           in-phase tap, signed
===========  ======  ===========  ======================================================

ARMED is PRIMED and DET_EN with no capture pending, the hold-off passed and
no staged lag waiting for its copy (Detector section 13.4), whatever
BANK_EN is. A BANK_EN fall is no restart, so ARMED stays 1 while the bank is
off, and no burst can then trigger.

IRQ_STATUS.LOST and IRQ_ENABLE bit 4 reset to 0 with the core reset, like
the other bits of the two registers. In release 1.1 both bits read 0 and
ignore writes.

At reset the registers hold a six-microphone layout on a 320 by 200 mm
tablet, sound travel of 1.7864 mm per sample period, a start point at (160, 100,
20) mm with ZMIN of 1 mm, ALPHA 0.5, BETA 0.375 and LOST 200 mm. The
detection settings are MAG_SHIFT 22, NF_SHIFT 9, THRESH 32.0, PRIME 1024,
STOP 240, HOLDOFF 700 and a fraction of 0.6. The template has no reset
value, and a core reset leaves it as it was.

5.3 Side effects
----------------

Reads have no side effects. The writes below do more than store a value.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Write
     - Effect
   * - CTRL, BANK_EN 0 to 1
     - restarts the data flow (section 8.4). The first block of each
       microphone starts once 255 + L new frames have been written.
   * - CTRL, BANK_EN 1 to 0
     - abandons the block in progress and stops the bank. TEMPLATE becomes
       accessible.
   * - CTRL, DET_EN 1 to 0
     - disarms detection. A capture already triggered still completes and is
       reported. The noise floors keep updating.
   * - CTRL, TRACK_EN 1 to 0
     - drops the track. Later reports carry the raw fix with BYPASS set.
       BYPASS is taken when the report is written, so a fall during the
       tracker step of a filtered burst gives that burst's filtered fix with
       BYPASS set.
   * - CTRL, TRACK_RESET 1
     - drops the track. The next burst starts from START_XY and START_Z, and
       its fix is loaded as the new track. The other CTRL bits are written by
       the same write.
   * - IRQ_STATUS
     - clears each of bits 4:1 written with 1 (bit 4 from release 1.2). Bit 0
       is not affected.
   * - PERF_SNAP
     - copies BANK_BUSY into BUSY_SNAP and BANK_BLOCKS into BLOCKS_SNAP in the
       same cycle. The counters keep running.
   * - REPORT_POP
     - removes the head report. It does nothing when the FIFO is empty.
   * - TEMPLATE k
     - writes tap k into the template memory. Allowed only while BANK_EN
       is 0.

BANK_BUSY counts the ``core_clk`` cycles in which the bank holds a block,
including an abandoned one, and BANK_BLOCKS counts finished blocks. Both are
32 bits, cleared by the core reset but not by a snapshot, and they wrap.
BUSY_SNAP / BLOCKS_SNAP gives the cycles per block, 259 + L in steady
operation.

Configuration is read by the units while they work. STOP is taken at the
trigger and read again by the picker, so DET_STOP must not be written while
STATUS.CAPTURING is 1. The solver reads MIC_POSm, SOUND, START_*, SOLVE_CFG,
DET_FLOOR and TRACK_CFG throughout a solve, so they should be written while
STATUS.SOLVING is 0. A value written during a solve can be used for part of
it.

6 Reports
=========

Each solved burst gives one report. The 16-entry FIFO keeps reports in the
order of their bursts, and its head is read through REPORT0 to REPORT2. The
fields are listed below.

========  ======  ===========  ===================================================
Register  Bits    Field        Format
========  ======  ===========  ===================================================
REPORT0   15:0    X            signed, 1/16 mm
REPORT0   31:16   Y            signed, 1/16 mm
REPORT1   15:0    Z            signed, 1/16 mm
REPORT1   31:16   QUALITY      largest range residual of the last iteration,
                               1/16 mm, saturated at 0xFFFF, 0 when no iteration ran
REPORT2   15:0    STATUS       below
REPORT2   31:16   LAG          trigger lag of the burst, frames since the core reset,
                               wrapping (the first frame written is lag 0)
========  ======  ===========  ===================================================

When the fix is filtered by a held track, X, Y and Z are the new track
position. Otherwise they are the fix. The status bits are given below.

=======  ==========  ============================================================
Bits     Name        Meaning
=======  ==========  ============================================================
3:0      ITER        iterations run, 0 to 8, counting one in which the solve failed
4        FALLBACK    a 2x2 step with z held was taken or tried in some iteration
5        ZCLAMP      z was raised to ZMIN after some iteration
6        LOADED      the fix was loaded into the tracker as a new track
7        LOST        the held track was lost (LOADED is also set)
8        BYPASS      TRACK_EN was low when the report was written (section 5.3)
9        FAILED      no fix, because too few arrivals were found or the 2x2 step
                     failed
15:10    MISSING     bit 10 + m set: no arrival was found at microphone m
=======  ==========  ============================================================

A report always has ITER or FAILED set, and a STATUS of 0 marks an empty FIFO.
A report is read by checking STATUS.COUNT or IRQ_STATUS.REPORT, reading
REPORT0 to REPORT2 in any order and writing REPORT_POP. The head does not
change between these reads, because only REPORT_POP removes it.

A report that finds the FIFO full is dropped and sets IRQ_STATUS.OVERFLOW.
The 16 older reports are kept. When the dropped report's fix lost the track,
IRQ_STATUS.LOST is set as well, so both bits are then set (LOST from release
1.2).

7 Requests that meet
====================

The table below gives the outcome wherever two requests can meet on one
address or resource. Where the order is free, either outcome is correct.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - TEMPLATE read or write while BANK_EN is 1
     - ``pslverr``, ``prdata`` = 0, template unchanged.
   * - TEMPLATE access and the bank's template reads
     - They never meet. The bank's last template read comes at most two
       ``core_clk`` cycles after BANK_EN falls, and the next transfer reaches
       the core later than that.
   * - History write and a bank read of the same word in one cycle
     - The write waits one cycle (two at most) and is never lost. The bank
       reads the older sample. Nothing of it is seen at the ports.
   * - Report push and REPORT_POP in one cycle
     - Both take effect.
   * - Report push to a full FIFO
     - The new report is dropped, even with a REPORT_POP in the same cycle.
       IRQ_STATUS.OVERFLOW is set one cycle later.
   * - REPORT_POP with the FIFO empty
     - No effect and no ``pslverr``.
   * - REPORT0 to REPORT2 read with the FIFO empty
     - 0, without ``pslverr``.
   * - REPORT0 to REPORT2 read in the cycle of a push
     - The read gives the head before the push, which is 0 when the FIFO was
       empty.
   * - Sticky IRQ_STATUS bit cleared in the cycle of its own event
     - The bit stays 1. This holds for LOST (release 1.2) as for bits 1
       to 3.
   * - Track loss whose report finds the FIFO full
     - The report is dropped. OVERFLOW and LOST (release 1.2) are both
       set.
   * - PERF_SNAP in a cycle that counts
     - The snapshot holds the counts before that cycle's increments. Both
       snapshots come from the same cycle.
   * - APB transfer while the core is in reset
     - ``pslverr`` after two cycles (section 8.1).
   * - APB transfer in the first cycle after core_rst_n rises
     - ``pslverr``, as for every transfer that starts until the pclk domain
       sees the core out of reset, at most 4 ``pclk`` cycles after the rise.
       When presetn rises with core_rst_n, the pclk side is itself in reset
       over that window, and its first transfer may complete normally. The
       order is free.
   * - APB transfer under way when core_rst_n falls
     - Completes with ``pslverr``, or normally if the acknowledge was seen
       first. The order is free. A register write is undone by the reset in
       either case. A TEMPLATE write that completes normally is in the
       template memory, because the acknowledge rises at the edge at which
       the memory takes the write. One that completes with ``pslverr`` may
       or may not have reached it, and the memory is not reset, so the word
       must be written again.
   * - APB transfer under way when presetn falls
     - Ends without ``pready``. A write whose request the core had already
       seen takes effect, and one it had not seen does not. The order is
       free. The transfer is not continued after presetn (section 8.3).
   * - APB transfer in the first cycle after presetn rises
     - Completed normally, in 10 or 11 cycles.
   * - TRACK_RESET during a solve
     - The solve completes and is reported. Its tracker step uses the track
       as it stands when the step begins, and the report is either filtered by
       the old track or loaded as a new one (LOADED). The order is free.
       After the report, either no track is held or the track is this
       report's fix. From release 1.2, IRQ_STATUS.LOST is set exactly when
       the report has its LOST status bit, and the TRACK_RESET itself never
       sets it.
   * - Restart (section 8.4) during a capture
     - A capture not yet complete is abandoned and gives no report. A
       capture complete before the restart, that is one whose stop lag all six
       microphones had reached, is picked, solved and reported.
   * - Trigger while the previous burst is still being solved
     - The new capture waits until the picker is free. Reports keep the
       order of their bursts.
   * - Core reset during a solve
     - No report for that burst.

8 Resets
========

Each reset clears its domain and the half of each crossing on its side.
No port accepts a transfer while the logic behind it is in reset, and no
reset alone makes the other side see a transfer that was not made.

8.1 Core reset
--------------

``core_rst_n`` must be low for at least 80 ns. It returns the registers to
their reset values, empties the report FIFO and clears the history pointers,
the bank, the detector, the picker, the solver and the tracker. The template
memory keeps its contents, but BANK_EN is 0 afterwards.

From the ``pclk`` side, transfers are refused with ``pslverr`` from the
second ``pclk`` edge after ``core_rst_n`` falls until the second ``pclk``
edge after the core has left reset. The last refusal therefore starts at most
4 ``pclk`` cycles after ``core_rst_n`` rises. ``irq`` falls within three
``pclk`` cycles of the reset and stays low, because IRQ_ENABLE resets to 0.
From release 1.2 the reset also clears IRQ_STATUS.LOST and IRQ_ENABLE bit 4.
The tracker is cleared without a loss, so LOST reads 0 after the reset, also
when the reset cut off a solve.

A request that the ``pclk`` side holds asserted (``req_n`` low) across the
reset is never executed after it, because the core has not seen ``req_n``
high since its reset. The transfer completes as section 7 gives, and the
next transfer raises a new request.

The TDM logic is not reset and stays aligned, but frames are discarded from
the reset until the sample stream restarts. Once ``tdm_bclk`` runs, the
restart sets IRQ_STATUS.RESTART and STATUS.LIVE, and a frame that starts
12 or more bit clocks after ``core_rst_n`` rises is written.

8.2 TDM reset
-------------

``tdm_rst_n`` must be low for at least 163 ns. It clears the frame alignment
and the writing half of the sample FIFO. The core sees STATUS.LIVE fall within
a few ``core_clk`` cycles, and the sample stream restarts once the TDM logic
has left reset (section 8.4). The APB side sees nothing but the restart, in
STATUS and IRQ_STATUS. IRQ_STATUS.LOST and IRQ_ENABLE bit 4 (release 1.2)
keep their values. The restart leaves the tracker as it is, so a capture
completed before it is still solved, and a loss in that solve sets LOST.

After the reset, the receiver aligns on the first rising edge of
``tdm_fsync``. A frame sync that is already high when the reset ends is not
taken as an edge. A frame that starts 12 or more bit clocks after
``tdm_rst_n`` rises is written, and an earlier one may be discarded.

8.3 APB reset
-------------

``presetn`` must be low for at least 80 ns. It clears the slave state,
withdraws the request of the handshake (``req_n`` to 1), and drives
``prdata``, ``pready``, ``pslverr`` and ``irq`` to 0. It changes no core
register by itself, so IRQ_STATUS.LOST and IRQ_ENABLE bit 4 (release 1.2)
keep their values, and a loss during the reset still sets LOST.

The core finishes a request it had already seen, then drops its acknowledge
when it sees ``req_n`` high. The slave raises no new request until it has
seen that acknowledge low. ``psel`` must be low while ``presetn`` is low,
and a transfer cut by ``presetn`` is not continued. The slave takes any
cycle with ``psel`` high after ``presetn`` as a new transfer, so an access
phase held through the reset is executed again (a REPORT_POP removes a
second report, and W1C, PERF_SNAP and TRACK_RESET act twice). A transfer that starts in the first cycle
after ``presetn`` rises is answered normally, in 10 or 11 cycles. ``irq``
follows the core again three ``pclk`` cycles after the slave leaves reset.

8.4 Stream restart
------------------

A restart stops the data flow and starts it again from fresh history. It
happens after a core reset, when BANK_EN rises, and when the sample stream
restarts after a TDM reset or a loss of TDM frame alignment. A restart
resets the bank's block pointers, abandons the block in progress, disarms
detection, abandons any capture that is not complete and clears the noise
floors and priming counts. A capture window after a restart holds only
lags processed since it. Only a restart of the sample stream
sets IRQ_STATUS.RESTART.

The sample stream stops while either side of the sample FIFO is in reset,
and at a loss of alignment, and STATUS.LIVE is then 0. LIVE returns once
both sides have cleared their FIFO pointers through the handshake of the
specification's section 7.1, a few core cycles after the loss or after the
TDM side leaves reset, whether or not a frame sync has come. Frames are
written once the receiver aligns. The first block of each microphone then
starts only after 255 + L new frames, and detection is armed only after
PRIME further floor updates of each microphone. The first trigger can
therefore come no earlier than about 255 + L + PRIME frames after the
restart (6.7 ms at the reset values), nor earlier than 510 - STOP frames
after it, when its window first holds lags processed since.
