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
     - The first block of a microphone starts at lag r + 255, detection
       is armed only after DET_PRIME lags of noise-floor priming, and a lag
       triggers only when every ring can hold s-255 to s from lags
       processed since the restart (specification 4.3, 4.4, 4.6).
     - Four-state reset check (``make reset-check``); bench run
       ``test=resets`` (core reset 1 ms after a burst, no report);
       detector benches at 4 and 5 lanes, case detect_restart (run
       detect-window).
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
       signoff-5).
   * - B2
     - Arm met5 straps fed from one end reach the IR limit.
     - High
     - Sources only at strap ends on the outline, arm straps at least 3.2 um
       wide, port clocks gated by access enables.
     - Sign-off ir check with those sources: 0.92% on VDD, 0.84% on VSS
       (run signoff-5, met4 stripes 81.42 um apart).
   * - B3
     - Windows on the east edge break the core insertion limit.
     - Medium
     - Every core-domain sink within about 2.6 mm of the core_clk pin.
     - Floorplan rule script (distance from core_clk); clock tree report:
       core_clk insertion 2.591 to 2.879 ns and skew 0.289 ns at ss (run
       signoff-5), with 0.621 ns in hand.
   * - B4
     - Macro pins on three edges turn 40 um edge strips into unplanned
       channels.
     - Medium
     - Strips and channels at least 60 um wide, with soft placement
       blockages.
     - Global-route congestion of the placed database (run place-l5), and
       per gcell and layer by the congestion map script (runs
       route-congestion, route-spread).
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
   * - G1
     - Release 1.1 layout: with the met4 stripes at 81.42 um, each rail
       stack and met4-met5 array carries about three times the current.
       By hand the added drop is small (about 14 uV along a met1 rail
       between stripes, about 0.1 mV along met4 between straps), but
       the met4 stripes also tie the met5 straps together.
     - None
     - No change needed. OpenROAD's analyze_power_grid on the placed
       trials with the same 36 met5 feed points, activity 0.2 and 3 mW a
       SRAM (79.9 mW): VDD 18.9 to 20.8 mV (1.05% to 1.15%), VSS 17.2 to
       18.6 mV (0.96% to 1.03%), worst at u_tmpl in both. Scaled to the
       release 1.0 sign-off figures this is about 1.01% and 0.93%, against
       3%. The placement at density 0.30 gives 20.0 and 17.4 mV.
     - Placement trials d45 and p81_d45 (and p81_d30r), static drop
       estimate. The sign-off ir check has not yet been run on a 1.1
       layout.
   * - G2
     - The via4 arrays that feed the SRAMs' met4 bars have two cuts
       (4.98 mA for via4 in the technology LEF). In the release 1.0
       sign-off current file they carry 3.40 mA on VDD (u_win1) and
       3.58 mA on VSS (u_hist0), 68% and 72% of the limit, and 4.5 to
       5.7 mA (up to 114%) at activity 0.2. Sign-off does not measure
       via current, so these figures are estimates.
     - Medium
     - This comes from the SRAM grid, which the 1.1 change leaves as it is,
       and the 81.42 um pitch lowers it slightly (5.32 to 4.87 mA on VDD at
       activity 0.2). Core vias stay low: a rail stack at most 0.36 mA
       (25% of via), a core met4-met5 array 2.49 mA (50%). The supply
       current check now reads the sign-off current file, and more via4
       cuts or straps onto the SRAM bars would follow if it failed.
     - Release 1.0 sign-off current file, read per via layer; placement
       trials d45, p81_d45 and p81_d30r. make supply-current on run
       signoff-5: via4 onto the SRAM bars 2.81 mA on VDD (u_win1, 56.4%)
       and 3.09 mA on VSS (u_hist0, 62.0%), every wire and via within its
       limit. Activity 0.2 was not run again.
   * - G3
     - At 81.42 um some row pieces in the macro channels get no stripe.
       The grid step adds or lengthens eight met4 straps there, and six
       of them lie 1.18 to 1.70 um from the edges of u_hist0, u_hist1,
       u_hist2, u_hist4 and u_hist5, where the floorplan document states
       2 um. The strap 1.36 um east of u_hist2 runs beside its met3 pins
       addr1[1] to addr1[3]. These straps come from the place-and-route
       tool's grid step, so a stock pdngen may leave those rows without
       a stripe.
     - Low
     - Every one of the 2,115 met1 rail pieces has a stack to met4, and
       the grid analysis finds every shape on VDD and VSS connected. The
       longest rail span between stacks (an open end counted twice) grows
       from 56 to 156 um, in the empty east band. The strap beside the
       u_hist2 pins carries no stack below the macro's top edge, so their
       met3 escape is free, and met4 needs only 0.3 um of spacing. The
       floorplan document's grid table must give the new pitch and
       clearance.
     - Survey of rail stacks and straps in the 81.42 um floorplan DEF;
       check_power_grid and analyze_power_grid connectivity on both nets.
   * - G4
     - Lower placement density moves core_clk sinks away from the clock
       pin. At density 0.45 with either pitch, 42 to 49 sinks lie beyond
       2.6 mm and the farthest is 2,763 to 2,777 um away. At 0.30 with
       routability 176 lie beyond and the farthest is 3,050 um away
       (u_corr_bank.lane_tmpl at (1702, 1941)). At 0.25 the figures are
       292 and 3,004 um. These cells fill the open corner of the arm east
       of u_hist2 and north of u_tmpl, which is wider than 150 um and
       has no blockage. The floorplan rule script has no distance rule,
       and it passes these placements.
     - High
     - Keep density 0.45, or put a soft blockage over that corner, as
       over the east band, before any lower density is used. Add the
       2.6 mm distance from core_clk to the floorplan rule script, since
       row B3 relies on it, and try a clock tree on the new placement
       before adoption, because core_clk has 0.039 ns of insertion in hand.
     - Trace of core_clk through buffers and clock gates to its 7,733
       sinks on placement trials d45, p81_d45, p81_d30r and p81_d25r.
   * - G5
     - The lower densities under trial do not route better on the 81.42 um
       grid. The pitch alone takes global-route overflow from 434 to 0
       at density 0.45. With the same grid, 0.35 with routability leaves
       460, 0.30 with routability 586 and 0.30 without 1,246, with hot
       spots between the south edge of u_tmpl and the north-west corner of
       u_win1 (225% to 457% of capacity).
       Only 0.25 with routability reaches 0, at 4.8% more wire.
     - Medium
     - Release 1.1 takes the 81.42 um pitch at density 0.45, or 0.25
       only together with G4. Router resources grow by 14.4% on met4
       (678,047 to 775,888), 11.6% on met2 and 10.8% on met3. By hand, a
       stripe pair blocks about 5 met4 tracks, which is 18% of the tracks
       at 27.14 um and 6% at 81.42 um. The strip between u_tmpl and the
       keep-out keeps two stripes instead of four, and the nearest one is
       28 um from the TDM pin ends instead of 5 um. No wire, via or cell
       of the grid enters the keep-out.
     - Global-route congestion of placement trials d45, p81_d45, p81_d35r,
       p81_d30r, p81_d30 and p81_d25r; floorplan rule script on the 81.42
       um floorplan and on p81_d45, p81_d30r and p81_d25r (all rules pass,
       utilization 45.89% to 46.06% against 45.82%).

3 Release 1.2 ECO Plan
======================

The plan of the release 1.2 metal-only change (Release 1.2 Metal-Only Change
document) was reviewed before the signed-off ECO layout, by a reviewer who
had no part in it, on the layout of run eco-plan. The reviewer worked the
cases below through the patched RTL, the mapped spare-cell patch with its
named taps, the ECO netlist and the layout, and ran the layout tool's timing
on the maximum-rule extraction, a SAT check of each changed register input
against the patched synthesis, and the equivalence checker on the ECO
netlist against the patched RTL. The faults found are listed first.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - E1
     - The plan gave the 2.27 ns path into IRQ_STATUS bit 4 as the set path
       from the solver. It starts at the access address register and runs
       through the write-clear decode, over a tapped net (on a nand2_1)
       whose wire grew from 168 to 249 um and whose slew at ss is 1.06 ns.
       The event's own path keeps 4.87 ns over 648 um and five spare cells.
     - Medium
     - Section 5 of the plan gives both paths. The tapped net's slew is
       held to the 1.5 ns limit by the sign-off's electrical check.
     - Sign-off electrical and slack checks of run signoff-eco; ECO slack
       table (eco_timing.tcl) of run signoff-eco.
   * - E2
     - The plan gave 65,536 random values where the stage uses 262,144, and
       the taps rest on equality over those values alone.
     - Low
     - Figure corrected. The equivalence of the ECO netlist with the
       patched synthesis and the patched RTL is proved afterwards, not
       assumed.
     - Sign-off equiv and rtl checks of run signoff-eco; hand-off netlist
       equivalence (make views-check) of run views-1.2.
   * - E3
     - The plan named three inverter pairs where there are five, and gave
       one pair the wrong term.
     - Low
     - Section 3 lists the five pairs from the placement record.
     - Placement record of run eco-plan.
   * - E4
     - The level term passes two inverter pairs in series, about 1,555 um of
       wire for two points 848 um apart, and takes four of the ten repeater
       inverters.
     - Low
     - None: the term keeps 3.09 ns at ss and 596 spare logic cells stay
       free. The placement step adds pairs after it places each gate, which
       the plan now says.
     - ECO slack table of run signoff-eco.
   * - E5
     - The plan gave the spare groups' coordinates as those of the interrupt
       registers, and called group 10 beside the level register.
     - Low
     - Section 3 gives the measured positions of both.
     - Placement record of run eco-plan.
   * - E6
     - The plan said the new flops' reset net feeds the neighbouring
       interrupt registers. It is another branch of the core reset tree,
       feeding configuration registers.
     - Low
     - Reworded. The function is right: both nets trace to the core reset
       synchronizer and the test-mode reset mux.
     - Sign-off equiv (resets) and crossings checks of run signoff-eco;
       core reset alone in the bench's lost run.
   * - E7
     - The plan called the first layout clean, which was the third, and no
       run row or layer comparison stood behind its figures and its mask
       statement.
     - Low
     - Section 6 names run eco-plan, which has a row and a record, and the
       changed masks come from the layer comparison of the two GDS files.
     - Run eco-plan; layer comparison of run signoff-eco.
   * - E8
     - The plan listed "spare cells used 30" as a goal of the sign-off
       configuration, which has none, and counted the 52 tie cells among
       the spares.
     - Low
     - The spare count is checked by the spare list's read-back, and the
       plan counts 28 of the 624 spare logic cells.
     - Spare list check (make views-check) of run views-1.2.
   * - E9
     - A TRACK_RESET write or TRACK_EN = 0 that lands after the solver's
       track step and before its LOST step leaves that fix's LOST decision
       standing, so LOST is set although the track was reset. The interface
       text did not give this outcome.
     - Low
     - The Ports and Registers document gives the outcome: a fix in progress
       completes with the track it started with, its report carries LOST,
       and IRQ_STATUS.LOST is set with it, as in release 1.1's report status.
     - Read from the RTL in release 1.2. From release 1.3 the unit bench
       track_reset_lost sweeps a TRACK_RESET over every cycle from four
       before the track step to the report (LOST 0 before the track step,
       1 from it on); TRACK_EN = 0 in that window is not swept.

The cases that the reviewer worked and found sound are listed below with
the evidence and the test or run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 6 30 38 26

   * - ID
     - Case
     - Result
     - Test or run
   * - E10
     - A LOST event in the same core cycle as a W1C clear of bit 4.
     - The bit ends set, stepped through the patched RTL and the mapped
       patch with its taps; the SAT check covers every other value.
     - The ECO unit bench regs_lost (``make eco-unit``), which sweeps the
       clear across the event and compares LOST with RESTART at each
       offset. The top-level bench cannot place the clear in the event's
       cycle, because the crossings' latency is only bounded.
   * - E11
     - A track loss with the report FIFO full.
     - The sticky bit's next state depends on 34 registers, none of the
       report FIFO, so LOST and OVERFLOW both end set.
     - Loss at a full FIFO in the bench's lost run.
   * - E12
     - A core reset alone in mid-traffic, with an access in the first cycle
       after it.
     - Both new flops reset from the core reset tree alone. Recovery and
       removal keep 4.94 and 3.93 ns at ss, 8.93 and 1.46 ns at ff.
     - Core reset in the bench's lost run; sign-off slack (recovery,
       removal) of run signoff-eco.
   * - E13
     - Hold at ff on the new flops in scan shift.
     - Every path into them launches from the core tree on scan_clk_core,
       none from the TDM or APB scan clocks, and the worst keeps 0.496 ns.
     - Sign-off slack, shift mode at ff, of run signoff-eco.
   * - E14
     - The wire from the solver's event to the register unit against the
       period.
     - 648 um of the changed nets' wire and five spare cells, with an
       inverter pair, keeping 4.87 ns of the 11.63 ns period at ss.
     - ECO slack table of run signoff-eco.
   * - E15
     - Clock leaves, cells and layout.
     - Both leaves are ungated branches of core_clk and their sinks clock
       13 to 29 ps later at ss. No cell is added, moved or resized, no used
       spare keeps a tied input or an open output, and the 57 routed nets
       leave no DRC marker, antenna or slew, load or fanout miss.
     - Sign-off frozen, drc, antenna and electrical checks and the clock
       report of run signoff-eco.

4 Release 1.3 Clock Gating Plan
===============================

The gating plan of release 1.3 (section 2.4 of the specification and
section 6.1 of the Floorplan and Clocking document, as first written) was
reviewed by a reviewer who had no part in it, before any layout of the gated
RTL. The reviewer read the plan, the RTL as it was being gated (two
snapshots), release 1.2's layout and its sign-off power table, and ran
timing on release 1.2's layout with placement parasitics. The faults found
are listed first. The fix of each stands in the plan, the RTL or the tree
stage named.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - C1
     - clkbuf_4 driving the plan's 0.10 to 0.15 pF leaf clusters gives 0.47
       to 0.69 ns of slew at ss, over the tree's 0.20 ns and sign-off's
       150 ps at tt. The 0.52 pF quoted is clkbuf_4's capacitance limit at
       tt. The five-leaf rule for a report FIFO entry fails with clkbuf_8
       too.
     - High
     - Each leaf takes the smallest of clkbuf_4, clkbuf_8 and clkbuf_16 that
       keeps its clock pins within 0.19 ns at ss on the estimate. The fixed
       rule is dropped.
     - Tree stage's slew rejection and leaf count (run cts-gating);
       sign-off clocks check and the clock report of run signoff-13.
   * - C2
     - The placer spreads a gated group by its data paths (a FIFO entry over
       about 700 by 750 um), so a gate among its registers with a few leaves
       below it does not exist.
     - Medium
     - Each gate is copied for every cluster of at most 20 of its clock pins
       within 100 um, and each copy drives its cluster through one leaf
       buffer beside it. Free registers get a clkbuf_4 and a leaf in the
       same way, so every register lies two cells below the tree.
     - Trials of run cts-gating (a gate on each whole group put core_clk at
       4.0 to 4.6 ns at ss); clock report of run signoff-13.
   * - C3
     - A detector gate on busy alone misses the restart that clears the
       noise floors and priming counts while the detector is idle.
     - High
     - A second gate, open on a floor update or a restart, was already in
       the RTL the reviewer read second.
     - Detector unit bench; project fault floor_gate_without_restart (the
       bench fails without the restart term).
   * - C4
     - Simulation applies an asynchronous reset only on its edge, so a
       gated register with a reset value behind a closed gate is not reset
       when the reset is held from time zero (xx in one simulator, 00 in
       another, where 5A is expected).
     - Medium
     - Every gate of registers with reset values is held open while its
       unit is in reset, in every unit.
     - Bench workload run (it failed on the register unit without the fix,
       run gating-rtl); four-state reset check; registers run with random
       start state.
   * - C5
     - The solver's start must also open the position gate, which loads
       START_XY and START_Z while the sequencer is idle.
     - Medium
     - The position gate's enable holds the start term.
     - Solver unit bench; project fault position_gate_without_start (the
       bench fails without the term).
   * - C6
     - A write-strobe gate on the CTRL block would hold TRACK_RESET and
       REPORT_POP, which clear in every cycle.
     - Low
     - The CTRL block stays on the free clock, as the plan now says.
     - Bench track and registers runs.
   * - C7
     - SRAM capture is 10 gates with registers and 320 flops, not 18 and
       about 500, and its enable is the read pending bit, one cycle after
       the read.
     - Low
     - Plan corrected.
     - Bench runs (back-to-back history and template reads); gate activity
       check.
   * - C8
     - The table summed to 6,325 flops where the text gave about 5,000, and
       the lanes (51%), detector (31%) and busy counter (52%) are not idle.
     - Low
     - The plan's table gives each group's open share on the workload and
       the estimate is weighted by it.
     - Gate activity check (make gate-activity).
   * - C9
     - The answer enable and the write strobe are not a decode of one or
       two registers; they pass 11 to 12 cells.
     - Low
     - The Floorplan and Clocking document names the deepest enables.
     - Sign-off slack (setup at the gates' enable pins) of run signoff-13.
   * - C10
     - The statement that a load in the first cycle after core reset opens
       its gate in that cycle cannot happen, since the request copies
       reset to 1.
     - Low
     - Reworded from the RTL.
     - First access after each reset in the bench's resets and apb_resets
       runs and in the unit benches lost_apb_reset and infra_apb.
   * - C11
     - The history frame register (96 flops, about 0.6 mW) and the bank's
       result register were missing from the plan.
     - Low
     - The result register is gated. The history frame register is not
       gated in this release and the plan says so.
     - Power by unit of run signoff-13.

The cases that the reviewer worked and found sound are listed below with
the evidence and the test or run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 30 44 26

   * - Case
     - Evidence
     - Test or run
   * - A register write in the first cycle after core reset, and the first
       APB access after presetn alone.
     - Every enable comes from a register that resets to a closed enable or
       is masked by one, and the first request needs at least three core
       edges after the release.
     - Bench resets and apb_resets runs; unit benches lost_apb_reset and
       infra_apb.
   * - Report FIFO, request, answer, counter and lane enables.
     - Each equals its registers' load condition; a push into a full FIFO
       opens nothing; each lane stage is read only behind its valid bit.
     - Bench runs; unit benches infra_report and bank; gate activity check.
   * - Enable setup at ss with the gate's clock ahead of its registers.
     - 2.7 ns or more of slack with up to 1.45 ns of lead on release 1.2's
       layout.
     - Sign-off slack of run signoff-13.
   * - Shift hold at ff with gated and free flops stitched by location.
     - No chain link fails below 0.2 ns of added skew, and the 8%
       hold-buffer budget is passed only above about 0.4 ns.
     - Sign-off slack (shift, ff) and the hold-buffer table of run
       signoff-13.
   * - The power target from the instance table.
     - 27.0 mW of 96.99 mW is the fixed SRAM allowance; the groups save
       22 to 35 mW weighted by their open shares, which reaches the target
       at about 61 to 74 mW.
     - Sign-off power and make power-groups of run signoff-13.
   * - The gates in scan shift and capture.
     - scan_en holds every gate open in shift; in capture the enables come
       from scan flops.
     - Scan flush (make scan-check) of run signoff-13.


5 Release 1.4 Timing Plan
=========================

The timing plan of release 1.4 (the 98.304 MHz speed grade: section 2.5 of
the specification, section 6.2 of the Floorplan and Clocking document and
run place-98m) was reviewed by a reviewer who had no part in it, after the
placement of release 1.3's RTL at 10.1725 ns and during the sign-off run of
the first layout at that period. The reviewer read the plan, the
constraints, the RTL, that layout and its sign-off reports, and timed the
gate enables, crossings and clock latencies on its parasitics. The faults
found are listed first, with the fix in the plan or the layout and the test
or run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - P1
     - The plan gave a gate's enable 0.3 ns less time than its registers,
       a leaf buffer. On the layout the worst gate check, from the
       picker's limit register into a copy of its peak gate (21 cells),
       loses 0.949 ns: 0.733 ns to the gate copy and its leaf, the rest to
       skew. It keeps 1.064 ns, against 1.544 ns in release 1.3.
     - Medium
     - The Floorplan and Clocking document gives the 0.7 to 0.95 ns and
       names the worst enable (sections 6.1 and 6.2).
     - Sign-off slack (gating checks, func, ss) of runs signoff-14 and
       release-1.4.
   * - P2
     - The reset release (recovery) paths were left out of the plan. The
       core reset reaches its pins through a string of 35 cells (8.8 ns)
       that the repairs built, and the worst recovery check keeps 0.650 ns
       at ss, against 3.421 ns in release 1.3.
     - Medium
     - The class is in the plan (Floorplan and Clocking document, section
       6.3). A trial that rebuilt each reset net as a tree after global
       placement was buffered into strings again by the placement repair,
       which treats the paths as uncritical (2.51 ns at placement against
       2.70 ns without it), and was not taken. The check passes at every
       corner.
     - Sign-off slack (recovery, func) of runs signoff-14 and release-1.4.
   * - P3
     - The Ports and Registers document, the integration notes and the
       README gave one core clock of 86.016 MHz and 448 cycles a sample.
     - Medium
     - Each gives the range of 86.016 to 98.304 MHz and 448 to 512 cycles
       a sample.
     - Reading of the three documents; the bench runs at both periods.
   * - P4
     - Stale figures: the setup uncertainty called 3% of the period, the
       SRAM capture's half period of 5.81 ns, the gates' open shares and
       the unit synthesis tables taken at 11.63 ns without saying so, and
       the overflow row of release 1.3.
     - Low
     - 0.349 ns stays as the locked least uncertainty, and the
       specification says so; the half period is 5.09 ns; the shares and
       unit tables name release 1.3's period; the overflow row has the
       release 1.4 figures.
     - Reading of the specification; run signoff-14 for the overflow.
   * - P5
     - The configuration's note on a power figure at 86.016 MHz from the
       workload run at 11.6257 ns cannot work, because the power check runs
       the workload at the constraints' period within 1%.
     - Low
     - The constraints take core_clk_period from a mode variable that the
       configuration sets from its own variable core_period, so that
       ``-D core_period=11.6257`` with the 86.016 MHz workload run times
       and measures the same layout at that clock.
     - Power check with those variables on the release 1.4 layout (run
       power-86m).
   * - P6
     - The specification pointed to synchronizer MTBF figures that the
       Known-Risk Analyses document did not have.
     - Low
     - The document has a synchronizer MTBF section, from
       scripts/sync_mtbf.py (``make sync-mtbf``). It finds the APB request
       synchronizer at about 50 years at 98.304 MHz and ss, with a
       set-type first stage (tau 243 ps against 180 ps for the reset-type
       cells) and the highest edge rate the handshake allows, and every
       other crossing at 10^6.1 years or more. The specification sets no
       MTBF limit, and release 1.4 changes nothing there; the document
       gives the options (a request carried inverted, 10^6.8 years; a
       third stage).
     - make sync-mtbf on the layout of run signoff-14.
   * - P7
     - The placement record named a sign-off that had not finished, and
       the record check would fail on release 1.3's recorded figures.
     - Medium
     - The record names the sign-off run once it ended, and its figures
       were recorded with ``--record``.
     - Record check of run release-1.4.
   * - P8
     - The bench stands at the sign-off's limit of twelve runs and above
       its 40 s guidance on a loaded machine; apb_resets, registers and
       lost ran only at 10.1725 ns, and the unit benches only at
       11.6257 ns.
     - Low
     - One apb_resets run moved to 11.6257 ns, so that the reset sweep
       over an APB transfer runs at both core to pclk ratios. registers and
       lost stay at 10.1725 ns, and the unit benches at 11.6257 ns, as the
       Top-Level Verification document says.
     - Bench check of run release-1.4.
   * - P9
     - The SRAM capture paths take half a core_clk period, and the
       specification did not state core_clk's duty cycle. At 45% the
       template's port 0 would keep about 1.08 ns (estimate).
     - Low
     - The specification asks the hub for a 50% duty cycle, as the
       constraints assume.
     - Sign-off slack of the SRAM capture paths (estimates) of run
       release-1.4.

The cases that the reviewer worked and found sound are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 44 26

   * - Case
     - Evidence
     - Test or run
   * - A pipeline stage's valid, stall and flush through TRACK_RESET and a
       stream restart.
     - No stage is added: the RTL equals release 1.3's, and it holds no
       constant of time or of 448 cycles a sample.
     - The twelve bench runs at both periods, block cycles 264 and
       turnaround 4 at both.
   * - The bank's load and turnaround at 448 and 512 cycles a sample.
     - 1,584 cycles in 2,240 (70.7%) and in 2,560 (61.9%) at L = 5; the
       solve and burst interval figures of section 2.5 hold.
     - Bench workload runs at both periods.
   * - Crossing bounds and the reset input at one period of the faster
       clock, in both modes.
     - Every bound reads core_clk_period. Worst slack against 10.1725 ns:
       tdm to core 6.014 ns, pclk to core 5.869, core to pclk 6.685, core
       to tdm 8.681, core_rst_n 5.014.
     - Sign-off crossings, constrained, exceptions and sdc checks of run
       signoff-14.
   * - Minimum reset lengths and APB transfer lengths at both ends.
     - None of the reset lengths rests on the core period; the transfers
       take 6 or 7 pclk cycles and a template read 8 at 98.304 MHz, as the
       interface gives.
     - Bench resets, apb_resets and registers runs; unit benches
       apb_write_reset and resets_lost.
   * - Hold at ff after the setup upsizing, against the 8% budget.
     - Worst hold 0.147 ns at ff in both modes; 33 hold cells, 293 um2,
       0.05%; SRAM pins 0.191 ns at ff (estimate).
     - Sign-off slack and the hold-buffer table of run signoff-14.
   * - Power at the faster clock.
     - The clock network and free flops scale with the clock, the gated
       flops and data with the work, about 66.5 mW estimated; 65.86 mW
       measured against 77.5 mW.
     - Sign-off power of run signoff-14.
   * - core_clk insertion and skew.
     - Latest sink 3.068 ns at ss (sign-off figure), skew 0.295 ns; two of
       the four tree candidates passed 3.5 ns on this placement, so the
       margin rests on the choice among them.
     - Sign-off clocks check and the clock report of run signoff-14.


6 Release 1.5 Crossings and Reset Plan
======================================

The crossings and reset plan of release 1.5 (sections 2.2, 7.2 to 7.5, 9,
10 and 11 of the specification, sections 6.3, 7 and 8 of the Floorplan and
Clocking document, the request carried active low in the RTL, and the
placement step's synchronizer pairs, scan order and reset trees) was
reviewed by a reviewer who had no part in it, after the first three
layouts of the release 1.5 flow had been routed. The reviewer read the
plan, the constraints, the RTL, the placement scripts and the three
layouts. The handshake was simulated against each reset with directed
benches, and the final layouts were timed at ss and ff in both modes with
parasitics extracted from their wiring. Those timing figures, and the MTBF
figures drawn from them, are estimates until the sign-off run of release
1.5 (run signoff-15) gives its own. The faults found are listed first, with
the fix and the test or run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - S1
     - In the second and third layouts the routing stage's hold repair put
       a clkbuf_1 between the first stage of u_sample_fifo.u_state_sync
       bit 0 and its second stage's D pin. The first stage then drives a
       second cell, and the floorplan rule script fails on both final DEFs
       (synchronizers, stage1 load). The link loses 0.147 ns of t_r at ss
       (8.416 to 8.269 ns, about 10^6.55 to 10^6.30 years) to gain
       0.043 ns of hold at ff, where the first layout met hold by 0.153 ns
       without the buffer. The two stages hang on different leaf pairs of
       the core_clk tree, whose clocks arrive 0.13 ns apart at ff.
     - Medium
     - Fixed in the flow. Each first stage's output net is marked
       dont_touch once the chains are stitched, and each second stage takes
       its first stage's clock net once the tree is built. On the next
       layout the floorplan rule script passes with no cell between the
       stages of any pair.
     - Floorplan rule script on the final DEF (make check-floorplan-final)
       and make sync-mtbf of run signoff-15.
   * - S2
     - The core reset's root buffer stands at (2,297, 583) um, beside the
       multiplexer of u_core_reset_sync, which the placer put in the east
       of the lower band. In the third layout the root net runs 2,837 um
       to the four buffers of the level below and carries 446 fF, of which
       24% couples to 605 neighbours, even with the tree nets at twice the
       spacing (2,938 um, 550 fF and 37% in the first layout, without it).
       The repair's estimate flags this net from placement to the ECO in
       every layout ("may move by 0.72 to 0.74 of the supply") and cannot
       act on a dont_touch net. No sign-off check measures such a glitch,
       so the premise that the tree is free of crosstalk is not shown, and
       a glitch that passed the tree would reset 2,102 registers.
     - Medium
     - Changed in the flow. The synchronizer, its multiplexer and the root
       now stand at the centre of the top level, and a repair of the tree
       nets alone, with the tree buffers held, puts repeaters into the long
       and flagged nets (12 repeaters in two nets). No later stage flags a
       tree net. The premise stays unshown, because no check of the project
       or the sign-off simulates a glitch on the extracted layout (open).
     - The router's estimate in the stage logs of run signoff-15. A glitch
       check of the reset tree nets is still missing (open).
   * - S3
     - Section 10 of the specification asks for a removal slack of 0 or
       more at ff in both modes, but shift mode has no removal check. The
       shift constraints leave the reset ports out of the hold checks and
       test_mode cuts the synchronizer's path, so the timer finds no
       removal path in shift mode. Recovery there is timed only against the
       50 ns bound (43.82 ns of slack at ss).
     - Low
     - Not changed. The resets stay released while the chains shift, and
       the shift constraints keep their ports out of the hold checks, so
       removal has no timed path in shift mode. The reset report marks it
       as not timed and quotes the constraint line, and the README lists
       it as open.
     - make reset-report of run signoff-15.
   * - S4
     - The placement step as first written named each reset tree net after
       the buffer that drives it. The extracted parasitics then map one name
       to both, and the timer reads the net's inner nodes as pins of the
       buffer and drops them (over 1,000 warnings, on at least 148 tree
       nets). On the first layout the core reset's recovery slack read
       7.419 ns at ss with those parasitics against 5.172 ns with the
       buffers renamed, 2.25 ns towards passing on a 3.0 ns limit.
     - Medium
     - The tree nets are named NAME_out. On the later layouts every
       parasitic node is read, and on the third the core reset keeps
       5.477 ns of recovery slack at ss and 0.835 ns of removal slack at
       ff.
     - Sign-off slack of run signoff-15, whose parasitics check passes:
       recovery 5.005 ns at ss and removal 0.524 ns at ff for the core
       reset (make reset-report on its parasitics).
   * - S5
     - Stale text. Section 2.2 of the specification joins the tree buffers
       in levels of at most eight, while the placement step joins four,
       and the request table of its section 7.2 loads the held registers
       "when req rises". Section 7 of the Floorplan and Clocking document
       still lists run signoff-5's chains (1,039 and 1,040 flops) rather
       than release 1.5's eight chains of 1,040. The edge rate table of the
       Known-Risk Analyses document lets ack fall "when req is seen low"
       and a request cut by presetn take 6 cycles, where it takes 8 or
       more.
     - Low
     - Fixed: the held registers load when req_n falls, the acknowledge
       falls when req_n is seen high, a request cut by presetn takes 8
       cycles or more, the trees join four buffers to a level, and section
       7 of the Floorplan and Clocking document lists release 1.5's
       chains.
     - Reading of the three documents.

The cases that the reviewer worked and found sound are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 44 26

   * - Case
     - Evidence
     - Test or run
   * - A request left asserted (req_n low) across a core reset, and the
       first request after it.
     - The synchronized request and its last value reset to the asserted
       state, so a level held through the reset shows no edge. In a sweep
       at the register unit, with the request asserted from 12 core cycles
       before the reset to one cycle after it, the reset at six phases of
       the core cycle, the request held 0 to 10 cycles after the release
       and withdrawn for 1 to 3 cycles, it was never executed and the next
       request was executed once (3,762 trials at 10.1725 ns, 4,389 at
       11.6257 ns). A request that falls 1 ns after the core edge at which
       core_in_reset falls is executed, and the pclk side raised none
       sooner than 40.19 ns after that edge. A copy of the register unit
       whose last value resets to the withdrawn state fails the sweep and
       the unit bench.
     - Unit bench req_held_reset; directed simulation of the review.
   * - presetn alone, core_rst_n alone and both, in each phase of a
       register read and write and a template read and write.
     - 5,604 trials at each core period, the resets falling every 0.61 ns
       from 38 ns before the setup phase to 260 ns after it. Every phase of
       the handshake was hit at least 103 times: raised and not yet seen,
       seen with ack low, ack high and not yet seen, ack seen, answered and
       withdrawn. Every transfer answered without pslverr was executed
       exactly once and read the old or the reset value as the order of
       access and reset gives. A refused or cut transfer was executed at
       most once, a refused one returned prdata 0, and none hung.
     - Unit benches infra_apb, apb_write_reset, lost_apb_reset and
       resets_lost; directed simulation of the review.
   * - The first access after each reset.
     - After presetn alone every first access was answered normally in 9 or
       10 cycles, because the acknowledge copy resets to 1 and holds the
       request until the core's acknowledge is seen low. After core_rst_n
       alone a transfer started up to 2 pclk cycles after the rise was
       refused in 2 cycles (the Ports and Registers document allows 4), and
       later ones read the reset value. After both, the first access
       completed, normally or with pslverr, and the next one normally.
     - Unit benches apb_write_reset, lost_apb_reset, resets_lost and
       infra_apb; directed simulation of the review.
   * - The request's edge rate of 16.67 M edges/s in the MTBF analysis.
     - A request is raised only with core_in_reset seen low and refused
       only with it seen high. core_in_reset stays high for at least 80 ns
       and two core cycles (100.35 ns), so it is sampled high at five pclk
       edges or more, and two request edges take at least 6 pclk cycles. A
       transfer back to back takes 8 cycles, and a request cut by presetn 8
       or more. With psel held high, the most edges in any 1.2 us were 18
       (15.0 M edges/s) under core resets of 80 ns with gaps of 0 to
       200 ns, 15 (12.5 M) back to back and 14 (11.7 M) under presetn.
     - Directed simulation of the review; make sync-mtbf of run
       signoff-15, which takes the same bound and passes.
   * - Scan shift with the new stitching.
     - In every layout eight chains hold 1,040 flops each, with two lockup
       latches (core_clk to pclk with GATE_N on a core_clk leaf, pclk to
       tdm_bclk on a pclk leaf). Every second stage follows its first
       stage, and no chain ends on a first stage. In the third layout hold
       at ff in shift mode is 0.167 ns at worst and 0.210 to 0.267 ns on
       the sixteen stage links, and 45 hold cells take 326.6 um2, 0.05% of
       602,463 um2 of cells.
     - Floorplan rule script (scan rules) on the placed and final DEF;
       in run signoff-15 hold in shift mode at ff is 0.151 ns, 47 hold
       cells take 0.05% of the cell area, and the scan check flushes all
       eight chains.
   * - The reset distribution and its release checks in both modes.
     - In functional mode the core reset crosses the multiplexer and five
       tree levels in 3.0 ns at ss, and keeps 5.477 ns of recovery slack at
       ss and 0.835 ns of removal slack at ff (third layout). The pclk and
       tdm_bclk trees keep 0.278 and 0.387 ns of removal slack at ff. In
       shift mode each port reaches the same tree through the multiplexer,
       with 43.82 ns of recovery slack at ss against the 50 ns bound.
       Removal is not timed there (S3).
     - Sign-off slack and make reset-report of run signoff-15: core
       recovery 5.005 ns at ss, removal 0.524 ns at ff, shift recovery
       43.18 ns, removal in shift not timed (S3).
   * - The core_clk tree and the core reset tree at the west edge.
     - They share no routing there. The core reset's synchronizer,
       multiplexer and root stand 2.1 to 2.3 mm east of the core_clk and
       core_rst_n pins, and core_rst_n reaches them as a buffered string
       along y = 589 um that couples at most 1.8 fF to clock nets in any
       segment. The root net couples 6.4 fF of its 446 fF to clock nets.
       The clock root (clkbuf_0_core_clk) stands within 25 um of its pin,
       and the nearest congested gcell edge lies 278 um from the pins and
       carries no clock trunk or reset net. The root net's own coupling is
       S2.
     - Review of the third layout only. On the release 1.5 layout of run
       signoff-15 the synchronizer and root moved to the centre of the
       tree, further from the west edge, and the case was not worked
       again.
   * - The MTBF derivation's numbers, as amended to ten synchronizers.
     - Ten synchronizers at 10^6 years each add up to one failure in
       10^5 years, so the per-synchronizer limit implies the block's. On
       the third layout, with the fitted tau and T_w of the Known-Risk
       Analyses document, u_req_sync (now a reset-type sdfrtp_1 first
       stage with 8.442 ns of t_r) reaches 10^6.98 years, the weakest is
       u_sample_fifo.u_state_sync at 10^6.30 years (10^6.55 without the
       buffer of S1), and the block adds up to one failure in 10^6.16
       years.
     - make sync-mtbf of run signoff-15: u_req_sync 10^7.5 years with
       8.437 ns of t_r, the weakest u_sample_fifo.u_state_sync at
       10^7.05 years, the block at 1.56e-7 failures a year.
   * - The synchronizer inputs and the 20 um rule.
     - Every first stage's D pin traces to a register of the launching
       domain through at most a repair inverter pair (core_in_reset,
       irq_level, write_gray bit 0) or a buffer, and the reset
       synchronizers' first stages to a tie cell. No gate stands between.
       The stages of a pair stand at most 16.9 um apart (u_tdm_reset_sync),
       and every unpadded core_clk link keeps 8.416 to 8.443 ns of t_r at
       ss in the three layouts. make sync-mtbf checks the input side from
       release 1.5 on.
     - Trace of the final DEF of the review; floorplan rule script on the
       final DEF of run signoff-15 (widest pair 19.3 um, u_tdm_reset_sync)
       and the input check of make sync-mtbf, which fails on a gate in a
       first stage's input cone.
   * - The acknowledge synchronizer, which still resets to 1.
     - Its first stage is a set-type sdfstp_1 (tau 243 ps at ss), but it
       captures at pclk with 18.088 ns of t_r, about 10^20 years. A copy
       that resets to 0 only shortened the first transfer after presetn to
       7 cycles, against the 9 or 10 of the Ports and Registers document,
       and lost or doubled no access at the minimum reset length.
     - Unit benches apb_write_reset and lost_apb_reset (first transfers 9
       to 10 cycles); make sync-mtbf of run signoff-15 (10^20.0 years).

7 Release 1.6 Signal Integrity Plan
===================================

The signal integrity plan of release 1.6 (section 12 of the specification,
section 6.4 of the Floorplan and Clocking document, the analysis scripts
and the layout of run xtalk-16d) was reviewed by a reviewer who had no part
in it. The reviewer timed the layout in both modes at every corner with the
sign-off parasitics, extracted copies at lower coupling thresholds, ran the
glitch estimate on them, measured the ruled wires on the routed DEF and
simulated glitches at scan_en and clock receivers in ngspice. The faults
found are listed first, with the fix and the test or run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - X1
     - The crosstalk bound was never applied on the late side. The timer
       ignores a coupling factor above one, so a probe net kept
       0.1397 pF at factors 2.0, 1.0 and 0.5 and only 0.0 changed it. The
       "bound" of run xtalk-16d was the quiet reading late and couplings
       at zero early. With every coupling doubled by hand the layout fails
       setup at ss by 1.77 ns (336 endpoints) and hold at ff by 0.093 ns
       (238 endpoints).
     - High
     - Fixed in the check. The late side reads a copy of the parasitics
       with every coupling written doubled, and a probe clock pin must
       arrive later on the late side and earlier on the early side, or the
       check fails. The layout misses the bound as specified (open,
       project row crosstalk_delay_bound).
     - make signal-integrity of run release-1.6; the check without
       couplings in its parasitics (run si-faults).
   * - X2
     - For setup, launch and capture are edges one period apart, at which
       a neighbour can switch differently, but the timer's clock
       reconvergence credit removes the crosstalk of the common clock path
       too, up to 0.31 ns on the worst setup path.
     - Medium
     - The specification, section 12.1, now states it. The credit stays
       in the check, so the setup figure under the bound is optimistic by
       up to the common path's crosstalk (open).
     - Timing of the worst setup path with and without the credit, in
       the review.
   * - X3
     - Couplings under the extraction's 0.1 fF threshold are not kept as
       couplings. An extraction at 0.01 fF finds 2.0% more capacitance and
       8% more coupling (686 to 742 pF at ss), and raises the glitch
       estimates by 5 to 27%. net194 then reaches 1.027 of its margin at
       ff. The simulated peaks rise by 16 to 21% and stay far under the
       margins.
     - Medium
     - The specification's sentence on the threshold is corrected. The
       check keeps the sign-off's extraction, so a net near its margin
       can pass at 0.1 fF and fail at 0.01 fF (open).
     - Extractions at 0.01 and 0.001 fF and the estimate on them, in the
       review.
   * - X4
     - The check read the DEF and the parasitics independently, so a
       rebuilt DEF could be timed against the parasitics of an earlier
       layout without any error.
     - Medium
     - Fixed in the check. The DEF must have the checksum that the
       sign-off report beside the parasitics records for the DEF that it
       extracted.
     - Seen to fail on release 1.5's DEF with release 1.6's parasitics,
       and on the DEF of the final stage's via fix against the parasitics
       of the layout before it (run si-faults).
   * - X5
     - The specification said twice the spacing for the clock nets and
       named no other group, while the floorplan document and the flow
       use three times the spacing on three groups. In the routed DEF,
       195 um of ruled wire in the 200 um square of the channel has a
       neighbour closer than the rule (3.5%), and 1.5 mm over the whole
       layout in runs of 1 um or more. Nothing checks the rule.
     - Low
     - The specification now names the rule and the groups as the flow
       does. The spacing of ruled wires is not checked on the routed
       layout (open). The parasitics hold the real geometry, so the
       figures of the check are not affected.
     - Measurement of the ruled wires on the DEF of run xtalk-16d, in
       the review.
   * - X6
     - The SRAM abstracts carry no internal metal, so 18.3 mm of wire
       within 1 um of an SRAM obstruction (278 um of it on 25
       glitch-critical nets) couples to nothing in the parasitics, and
       the SRAM clock pins take an assumed margin.
     - Low
     - None in this release. The leaf nets to the macro clock pins stand
       at 0.19 to 0.23 of their margin, so twice their coupling would
       still pass (open).
     - Measurement beside the SRAM obstructions, in the review.
   * - X7
     - The glitch check covers functional mode only, and the margins and
       simulations take ideal supplies, where section 10's 3% of static
       drop allows 48 mV at ss and 58 mV at ff between a driver's and a
       receiver's ground.
     - Low
     - None in this release (open).
     - None.

The cases below were worked through the plan and found sound.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Case
     - Finding
     - Test or run
   * - A hold path at ff whose capture trunk runs beside a switching
       data bus, and its common clock.
     - The clock reconvergence credit of 0.092 ns is right for a hold
       check, whose launch and capture are one edge. The path itself
       fails the bound once it is applied (X1).
     - Timing in the review.
   * - The core reset root net and its repeaters.
     - The root nets stand at 0.05 to 0.07 of their margin, and the worst
       repeater net simulates at 0.067 V at ff. Recovery under the
       doubled bound keeps 3.79 ns, over the 3.0 ns budget.
     - Timing and simulation in the review.
   * - A synchronizer's first-stage net beside a busy bus.
     - The first-stage nets stand at 0.084 of their margin at most. Three
       synchronizer inputs are driven by repair inverters of size 1 and 2,
       which the ECO's sizing of the source registers does not reach, and
       the worst of them stands at 0.71 of its margin.
     - make signal-integrity of run release-1.6.
   * - scan_en at the capture edge in functional mode.
     - A glitch at 95% of the DC margin at the capture edge never changed
       the captured value and added at most 13 ps of clock-to-output at
       ss. The clock gate and the clock pin held too.
     - ngspice on sdfxtp_1 and sdlclkp_4, in the review.
   * - The DC margins and the glitch estimate.
     - The margins are conservative for the receivers simulated. The
       simulated peaks were 0.22 to 0.70 of the estimate on 30 nets, and
       a deck checked by hand against the parasitics (net1385 at ss)
       matched the specification's method.
     - Review of run xtalk-16d.
   * - The clock rule's tracks in the channel between the template and
       the lanes.
     - The square holds 5.5 mm of ruled wire beside 127 mm of signal
       wire, in line with the Floorplan and Clocking document, section
       6.4. Its spacing is X5.
     - Measurement on the DEF, in the review.
   * - A change by the ECO stage after the analysis.
     - With X4, a DEF that differs from the one extracted fails the
       check.
     - Run si-faults.

8 Release 1.7 Crosstalk Closure Plan
====================================

The crosstalk closure plan of release 1.7 (sections 7.2 and 12 of the
specification, section 6.4.1 of the Floorplan and Clocking document, the
register unit's decode and gather steps, the windowed timing of the signal
integrity check, the hold repair stage after the ECO stage and the spacing
check of the ruled wires) was reviewed by a reviewer who had no part in
it. The reviewer worked the owner's cases through the plan and the code,
and timed the release 1.7 working layout of run regs-split in functional
mode at ss and ff with the check's own timing script, under the quiet, the
full and the windowed readings. The sign-off extraction of that layout, a
second extraction by the repair stage's rules and one at 0.01 fF were
compared, the glitch estimate was run on them, and victim edges against
coupled ramps were simulated in ngspice on the kit's models. Shift mode and
the tt corner were not timed. The faults found are listed first, with the
fix and the test or run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - Y1
     - The windowed reading differs little from the full reading. At func
       ss it counts 1,809,014 of the 2,020,224 couplings (621.3 pF), leaves
       3,444 apart (0.46 pF) and holds 18.4 pF still, and 97% of the
       counted capacitance takes a factor above 2. A data net's window runs
       from its earliest arrival to its latest under the full reading and
       covers most of the period, and each ratio sets the victim's slowest
       edge under the full reading against the neighbour's fastest. Setup
       under the bound is -3.849 ns over 1,837 endpoints (quiet +0.644 ns,
       full reading -4.204 ns). The worst paths are the bank's sample
       multiplexer (read_mic to sample) and a history select (corr_sched
       state to u_hist3 csb0, -3.802 ns), which nothing in the plan changes.
       Hold is -0.168 ns at ss and -0.155 ns at ff (360 endpoints).
     - High
     - None in this plan. A bound that can close needs windows of the
       victim's timed edge, ratios from a reading that is shown to contain
       its own result (a second windowed pass within the first), and a
       registered stage in the bank's sample multiplexer and the history
       select (open, project row crosstalk_delay_bound).
     - Timing of the working layout with the check's script, func ss and
       ff, in the review.
   * - Y2
     - The decode and gather steps still miss the bound. Under the windowed
       reading at ss the report part misses by 2.740 ns (+0.901 ns quiet),
       from report_fifo count to part_report through the FIFO's head
       multiplexer and two nets of 204 and 130 fF. The write strobe misses by
       0.590 ns, the gather step by 0.206 ns, the error by 0.179 ns and the
       solver part by 0.214 ns, before the common path's credit is taken
       off. The report part's register stands 910 um (Manhattan) from the
       count register that feeds it. The specification says that each part has
       its sources in one region of the core, but the status part gathers
       from the detector, the solver and both FIFOs, and no rule places a
       part register beside its sources.
     - High
     - Proposed: the report FIFO presents a registered head, so that the
       report part gathers from registers, and each part register with its
       gating is placed in the region of its sources by a floorplan rule
       that the placed DEF is checked against. The decode step's inputs and
       outputs are placed together (open).
     - Timing of the working layout at ss, quiet and windowed, in the
       review.
   * - Y3
     - On early arrivals a neighbour that switches with the victim and is
       faster than it advances the edge beyond the bound's zero coupling.
       The specification notes this and counts nothing for it. An inv_1
       victim driving a coupled ideal ramp, 101 alignments each way,
       reached its 50% point 37 ps earlier than with no coupling at ff
       (5 fF ground, 15 fF coupling, ratio 10), 54 ps earlier with 10 fF
       of each and 80 ps earlier at ss. At a ratio of 3 the advance was
       5 ps at ff. On the layout the net into the worst hold endpoint at ff
       (operand_pass to pass_1, -0.155 ns) has 8.0 of its 21.5 fF of
       coupling to neighbours faster than its own fastest edge, and
       u_sqrt.done has 27.8 of 46.3 fF. The repair aims at 0.03 ns only.
     - Medium
     - Proposed: the worst hold paths under the bound are simulated with
       every counted neighbour ramped in the victim's direction at its
       fastest edge, and the repair's aim is raised by the largest advance
       found beyond the bound (open).
     - ngspice on the kit's models, in the review.
   * - Y4
     - The late factor of 3 was exceeded in simulation by up to 2.3% of
       the stage's delay (0.3185 against 0.3114 ns at ff and 0.3549
       against 0.3506 ns at tt, ratio 3). The specification names a
       simulation of the worst paths that checks the factor, but section 7
       of the Known-Risk Analyses has none and still describes the doubled
       bound of release 1.6.
     - Low
     - Proposed: the delay simulation is recorded in the Known-Risk
       Analyses, and its largest excess is kept as a setup margin on
       coupled paths until it is (open).
     - ngspice on the kit's models, in the review.
   * - Y5
     - The macro Liberty gives the SRAM outputs edges of 1 to 16 ps, so a
       read data net as victim takes a ratio near zero and a factor near
       1. Of the 332 fF of coupling on the 576 nets that the macros drive,
       279 fF takes a factor under 1.5 at ss (median 1.04). These are the
       read paths of the known risks.
     - Medium
     - Proposed: a net driven by a macro output takes the factor 3 against
       every counted neighbour, and the bound's figures on macro paths are
       marked as estimates (open).
     - Factors of the windowed reading at func ss, in the review.
   * - Y6
     - The repair stage checks setup only for endpoints that also miss hold
       at ss, since only the ss listings carry setup slacks. At func ss
       5 endpoints are listed, at func ff 567 (536 of them scan data
       pins). Eight ff endpoints that the rule would leave as misses would
       take a cell, such as operand_b[5] (hold
       +0.016 ns at ff, setup -1.998 ns at ss, buf_1) and trigger_lag[4]
       (-0.029 ns, -0.960 ns, buf_1). The setup read is also the timer's,
       with the common path's credit (0.237 ns on the worst ss path), and
       the table rounds ff delays up and ss delays down (clkdlybuf4s25_1
       0.175 ns at ff, dlygate4sd3_1 falling in 1.149 ns at ss).
     - Medium
     - Proposed: setup at ss is read for every listed endpoint and taken
       without the common path's credit, and the table gives the faster
       edge at ff and the slower at ss, rounded to the safe side (0.06,
       0.12, 0.17 and 0.37 ns at ff, 0.18, 0.35, 0.48 and 1.15 ns at ss)
       (open).
     - Listings of the stage's timing at func ss and ff, and ss setup of
       the ff endpoints, in the review.
   * - Y7
     - A delay cell for a macro pin is placed at the macro's origin, not at
       the pin. u_tmpl's addr1[4] is listed at func ff (+0.025 ns) and
       would get a buf_1 at (1,349.0, 1,093.9) um, 813 um from the pin at
       (1,764.7, 1,490.9) um.
     - Medium
     - Fixed in the stage. Each cell is now placed at the centre of its
       pin. The stage has not been run on a layout since (open).
     - Listing at func ff and the macro's LEF, in the review.
   * - Y8
     - The spacing check can never use the glitch estimates of make
       signal-integrity, whose report records no SHA-256 of its DEF. Every
       net over the limit then fails, even where its estimate is far under
       its margin.
     - Medium
     - Proposed: the signal integrity report records the path and SHA-256
       of the DEF that it checked (open).
     - make spacing-check's script on release 1.6's own report fails with
       "records no sha256", in the review.
   * - Y9
     - At the 0.01 fF threshold the glitch check fails on the working
       layout. The scan_en port net reaches 0.758 V against a margin of
       0.706 V at ff (0.651 V at 0.1 fF), 79 estimates by net and level
       exceed half their margins (41 at 0.1 fF), and u_apb_slave.u_ack_sync's second stage
       is an sdfstp_2, whose D and SCD pins have no noise margin.
     - Medium
     - None in this plan. The receiver list needs the cells of the new
       layout, and the scan_en port net a stronger drive or less coupling.
       The check now extracts at 0.001 fF, which raises the estimates
       further (open).
     - The check's estimate on an extraction of the working layout at
       0.01 fF, with release 1.6's margins, in the review.
   * - Y10
     - The 4.5 um limit of the spacing check rests on net1385's estimate at
       the 0.1 fF threshold (0.492 V at ff). At 0.01 fF it is 0.622 V
       against 0.695 V, which would give 1.6 um. At 0.01 fF net194 reaches
       1.027 of its margin, so release 1.6 does not pass the spacing check
       with the estimates that the glitch check now uses.
     - Low
     - Proposed: the limit is derived again on the release 1.7 layout,
       from estimates at the threshold that the glitch check extracts at
       (open).
     - The check's estimate on extractions of release 1.6 at 0.1 and
       0.01 fF, in the review.
   * - Y11
     - Windows are compared at the 10.1725 ns period only, but one layout
       serves 86.016 MHz too. A victim window of 3.0 to 4.0 ns and a
       neighbour window of 14.9 to 15.2 ns are apart at 10.1725 ns, yet
       meet at 11.6257 ns (3.27 to 3.57 ns), and hold does not depend on
       the period otherwise. The fall edge of tdm_bclk is placed at 55% of
       the period only, while the codec may give 45%. On the working layout
       no coupling changes (0 of 2,304 apart couplings at ss, 0 of 25,266
       at ff).
     - Low
     - Proposed: two windows are apart only if they are apart at every
       period of the core clock range and at every tdm_bclk duty cycle
       that the codec gives (open).
     - Count over the period range on the working layout, in the review.
   * - Y12
     - The repair stage starts its three extractions at once, whatever
       thread count it is given.
     - Low
     - Proposed: the extractions run within the stage's thread count
       (open).
     - Reading of the stage, in the review.

The cases below were worked through the plan and found sound.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Case
     - Finding
     - Test or run
   * - A bus whose bits switch in one window in opposite directions.
     - Their windows overlap, so each coupling is counted at its factor,
       within the limits of Y4.
     - Windowed reading at func ss and ff, in the review.
   * - A neighbour of tdm_bclk or pclk beside a core_clk victim, and a
       clock net beside another clock's net.
     - Nets of different clocks are always counted. In shift mode the
       three scan clocks are counted as separate, which is conservative.
     - Reading of the check.
   * - A net whose window differs between functional and shift mode.
     - Each mode has its own windows, list of held nets and copies of the
       parasitics. In shift mode the scan_en tree counts as a net with no
       timed arrival.
     - Reading of the check.
   * - The scan_en and test_mode nets in functional mode.
     - They are held (750 nets at func ff) and stay at their extracted
       value on both sides, and test_mode is held in shift mode too.
     - Windowed reading at func ff, in the review.
   * - A neighbour that the ECO stage moves or adds after the windows are
       taken, and hold buffers that add coupling to their own neighbours.
     - The check reads the final DEF with the parasitics extracted from
       it, and takes its windows from the same layout. The repair stage's
       extraction of the working layout's final DEF matches the sign-off's
       (1,297.198 pF, 640.120 pF of coupling, 2,020,224 couplings at ss).
       A miss that the added cells cause stays listed, since the stage
       runs once.
     - Extraction by the stage's rules against the sign-off's, in the
       review.
   * - Setup without the common path's crosstalk credit.
     - The worst path's quiet credit matches the timer (0.118541 ns at ss,
       0.033473 ns at ff), and 0.237 ns of credit is taken off it at ss.
     - Windowed reading at func ss and ff, in the review.
   * - The read path's new stage with a core reset in the middle of an
       access.
     - The reset clears the decode, gather and answer steps and the write
       strobe, so a cut access writes nothing and is not answered. The
       unselected part registers need no reset.
     - Unit bench regs_stage in the four-state simulator (PASS).
   * - A read of the template memory and of the report FIFO through the
       changed path.
     - Both return the right data. A register access answers five core
       cycles after the first request sample, which gives 7 or 8 pclk
       cycles after idle at both ends of the core clock range, a template
       read 8 or 9 and a template write 7, as the Interface document's
       section 3.1 states. The report part's timing is Y2.
     - Unit bench regs_stage, transfer counts at both periods.
