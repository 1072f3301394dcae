.. ============================================================================
.. design_review.rst : review findings and the tests that cover them
.. ============================================================================

==============
Design Review
==============

1 Scope
=======

The plan was reviewed before any design work against the block owner's
requirements, by reviewers who had no part in it. They worked concrete cases
through it in ordinary operation, at limits, errors and mode changes, and
against the budgets. A second reading of the plan later added five cases
(R1 to R5). Each finding below is a failing case that the plan had, the fix
now in the specification, and the test or run that covers it. Each test or
run named below has been run; a row says where its result is a miss.

2 Findings
==========

The findings, their fixes and the tests that cover them are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - After a reset or a bank enable, the first block reads 255 words that
       were never written or hold samples from before the reset, so X or a
       stale burst reaches the detector.
     - High
     - The first block of a microphone starts at lag r + 255, and detection
       is armed only after DET_PRIME lags of noise-floor priming
       (specification 4.3, 4.4).
     - Four-state reset check (``make reset-check``); bench run
       ``test=resets`` (core reset 1 ms after a burst, no report).
   * - O2
     - The solve is singular at z = 0 and a tracker started from zero
       reports half the position.
     - Medium
     - Start from the prediction or a programmed point above the tablet,
       keep z at or above ZMIN, fall back to the 2x2 solve below the
       determinant floor, load the first fix directly (specification 15).
     - Solver unit bench; bench runs ``test=first_fix`` (z = 0) and
       ``test=resets`` (z = 5 mm).
   * - O3
     - Template and sample reach the lanes one cycle apart, so lane l forms
       x T[c+1-l].
     - Low
     - The template address is issued with the history path's latency
       (specification 4.3, 12).
     - Bank unit bench, impulse case, lane by lag.
   * - O4
     - The throughput figure has no margin, and two separate counter reads
       add part of a block.
     - Low
     - One PERF_SNAP write copies both counters; turnaround designed at 4
       cycles.
     - Bench run ``test=workload`` (FIGURE block_cycles).
   * - L1
     - A reset that ends mid-frame puts microphones one sample out of step.
     - High
     - Whole-frame FIFO entries, one frame pointer, writes start at a frame
       boundary (specification 7.1).
     - FIFO unit bench; bench run ``test=resets`` (core reset at varied
       bclk offsets, TDM reset and early frame sync at random offsets).
   * - L2
     - A one-sided reset clears held APB data while the other side still
       sees its level.
     - High
     - Held registers without reset, request seen low then high since the
       core reset, pslverr on the core-in-reset flag, minimum reset lengths
       (specification 7.2, 7.4).
     - APB unit bench (core reset across every cycle of a read, a write and
       a template write); bench runs ``test=apb_resets`` and
       ``test=registers``.
   * - L3
     - Shift mode times the functional crossings as synchronous paths.
     - Medium
     - Three shift clocks defined apart, the crossing bounds repeated on
       the crossing D pins in the shift constraints.
     - Shift-mode hold at ff_n40C_1v95 in the sign-off run: +0.137 ns
       (run signoff-2).
   * - B1
     - The TDM pins lie inside the notch keep-out.
     - High
     - The TDM pins are the only metal in the keep-out, each a met3 shape
       across it on its own track, met by the router inside the core.
     - Floorplan rule script on the placed and routed databases: no wire,
       via or cell in the keep-out; sign-off routing and lvs pass (run
       signoff-4).
   * - B2
     - Arm met5 straps fed from one end reach the IR limit.
     - High
     - Sources only at strap ends on the outline, arm straps at least 3.2 um
       wide, port clocks gated by access enables.
     - Sign-off ir check with those sources: 0.93% on VDD, 0.87% on VSS
       (run signoff-2).
   * - B3
     - Windows on the east edge break the core insertion limit.
     - Medium
     - Every core-domain sink within about 2.6 mm of the core_clk pin.
     - Floorplan rule script (distance from core_clk); clock tree report:
       core_clk insertion 3.009 to 3.461 ns and skew 0.452 ns at ss (run
       signoff-4), with 0.039 ns in hand.
   * - B4
     - Macro pins on three edges turn 40 um edge strips into unplanned
       channels.
     - Medium
     - Strips and channels at least 60 um wide, with soft placement
       blockages.
     - Global-route congestion of the placed database (run place-l5).
   * - B5
     - The outline arithmetic left out the inset and the taps.
     - Low
     - W sized for the core after the inset, taps counted.
     - Utilization script on the placed database (45.63% over the L core,
       run place-l5).
   * - R1
     - Pen touching the tablet: z clamps to 0, the determinant vanishes and
       every later update is skipped, so x and y stop following the pen.
     - High
     - Hold z and solve the 2x2 system for x and y when the determinant is
       below the floor or z is at its limit; start from z at least ZMIN.
     - Solver unit bench; bench run ``test=first_fix`` (z = 1 mm).
   * - R2
     - The six windows have no common time base, so picks from different
       rings are offset.
     - High
     - One stop lag t + STOP for all six rings; every pick relative to the
       trigger lag t (specification 4.4, 4.5).
     - Detector unit bench; every bench report against the model.
   * - R3
     - A late echo after the window triggers a second, false report.
     - High
     - A hold-off of HOLDOFF lags after each trigger (specification 4.4).
     - Detector unit bench; bench run ``test=workload`` (an echo over a
       path 0.7 m longer gives no second report).
   * - R4
     - tdm_rst_n asynchronously clears core-domain FIFO state that feeds
       running logic, so phantom frames are read.
     - High
     - Write pointer without reset, cleared by a handshake that stops the
       reader first (specification 7.1).
     - FIFO unit bench; bench run ``test=resets``.
   * - R5
     - A TDM reset alone leaves a gap in the history, and the picks of a
       burst across it are wrong.
     - Medium
     - The stream restarts after a TDM reset or a loss of alignment, and
       the core restarts its block count and priming (specification 4.6,
       7.1).
     - Bench run ``test=resets`` (TDM reset in mid-burst, no wrong report).
