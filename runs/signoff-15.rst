.. ============================================================================
.. signoff-15.rst : first full sign-off of the release 1.5 layout
.. ============================================================================

=====================================
Run signoff-15: Release 1.5 Sign-off
=====================================

1 Run
=====

The whole sign-off ran with eight jobs and ``--record`` on the layout of
commit 5b5abe7 in 46 minutes, and ended in SIGNOFF PASS with 31 checks, the
period goal (10.1725 ns), the power goal (66.79 mW against 77.5 mW), the
frozen frame of release 1.2 and 35 faults among them. The RTL is that of
commit 701f729, where the APB request is carried active low. The layout
comes from the release 1.5 flow: synchronizer stages side by side and
chained as scan neighbours, first-stage nets held from repair, and a
dont_touch buffer tree for each reset with its root at the centre (run
reset-trees). Every own check of ``make signoff`` then passed on the same
layout and parasitics: clock skew and insertion, reset distribution,
hold-buffer table, scan shift through all eight chains, the four-state
reset check, the floorplan rules on the placed and routed layouts, the
supply current and the synchronizer MTBF.

::

  PASS  faults       35 of 35 items passed, 291 s
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF PASS springsnail_upt: 31 passed; not applicable: rebuilt, levels, record
  sync_mtbf: lowest synchronizer MTBF 10^7.05 years (u_sample_fifo.u_state_sync) at 98.304 MHz, bound 10^6.00
  sync_mtbf: summed failure rate 1.56e-07 per year at 98.304 MHz, bound 1e-05
  reset_tree_report: PASS
  clock_tree_report: PASS

2 Before and after
==================

The figures are listed below against release 1.4 (run signoff-14). Slack
is at ss for setup and recovery and at ff for hold and removal. The reset
insertion runs from the second stage's clock pin to the set and reset pins.

===================================  =====================  =====================
Figure                               Release 1.4            Release 1.5
===================================  =====================  =====================
Setup, func / shift                  +0.440 / +5.869 ns     +0.806 / +5.971 ns
Worst setup path                     access_addr to         access_addr to
                                     ack_rdata              ack_rdata
Hold, func / shift                   +0.147 / +0.147 ns     +0.151 / +0.151 ns
Core reset recovery, func            +0.650 ns              +5.005 ns
Core reset removal, func             not reported           +0.524 ns
Core reset distribution              35 repair cells in     tree of 5 levels: 148
                                     series, 8.8 ns         buf_8, 73 buf_16, 12
                                                            repeaters
Core reset insertion                 not reported           2.752 to 4.881 ns
tdm_bclk and pclk resets             driven by the          trees of 2 levels,
                                     multiplexer            1.87 and 1.76 ns
core_clk at ss, skew                 3.012 - 3.322 ns,      2.781 - 3.118 ns,
                                     0.309 ns               0.337 ns
tdm_bclk at ss, skew                 1.107 - 1.210 ns       1.015 - 1.131 ns
pclk at ss, skew                     1.024 - 1.073 ns       0.839 - 0.865 ns
Register clock-pin slew at tt        119 ps                 118 ps
Power on the workload                65.86 mW               66.79 mW
Clock network                        15.31 mW               15.36 mW
Registers                            10.43 mW               10.58 mW
Combinational                        11.22 mW               11.94 mW
Macros                               28.91 mW               28.90 mW
Hold buffers                         33 cells, 292.8 um2,   47 cells, 310.3 um2,
                                     0.05%                  0.05%
Static IR drop, worst rail           0.66%                  0.64%
Cells synthesized, placed            34,915, 50,088         35,163, 53,067
Cell area                            593,405 um2            613,438 um2
Routed wire                          5.94 m                 6.41 m
Route-stage overflow at 80%          2,664 edges,           1,674 edges,
                                     3,530 tracks           1,752 tracks
Coverage, lines and branches         98.18%, 94.01%         98.18%, 94.01%
Mutants, all and control             26 of 30, 18 of 20     26 of 30, 18 of 20
===================================  =====================  =====================

The MTBF of each synchronizer that captures on core_clk is listed below in
years as a power of ten, at ss with the highest edge rate of each handshake
(``make sync-mtbf`` on each run's layout and parasitics). The captures on
pclk and tdm_bclk keep 10^20 years or more in both releases.

==========================  ==========  ==========  ==========  ==========
Synchronizer                1.4 at      1.5 at      1.4 at      1.5 at
                            98.304 MHz  98.304 MHz  86.016 MHz  86.016 MHz
==========================  ==========  ==========  ==========  ==========
u_regs.u_req_sync           1.7         7.5         4.4         10.9
u_sample_fifo.u_state_sync  6.1         7.0         9.6         10.5
u_core_reset_sync           6.3         7.5         9.8         11.0
u_sample_fifo.u_write_sync  7.6         8.4         11.1        11.9
Summed failure rate         0.0184      1.56e-7     4.07e-5     5.66e-11
(per year)
==========================  ==========  ==========  ==========  ==========

3 Notes
=======

The request synchronizer gained at both of its causes. Its first stage is
now a reset-type sdfrtp_1 (tau 180 to 187 ps at ss against 243 ps), and it
drives only its second stage, which follows it in the scan chain, so its
resolution time grew from 8.035 to 8.437 ns. Every core_clk capture gained
about 0.4 to 0.6 ns of resolution time for the same reason.

The setup slack grew because the reset trees took the 2,102 reset pins off
the placer's timing-driven buffering, and the worst path is again the
register unit's read data. Combinational power rose by 0.72 mW with 2,979
more placed cells, and the routed wire by 0.48 m. Release 1.4's stage
databases were not kept, so the 2,979 cells cannot be split by step. Of
release 1.5's 53,067 placed cells, 2,239 are placement repair buffers
(1,826 of the 2,258 that the stage added drive scan data pins alone),
12,053 timing repair cells, 1,413 antenna repeaters and 1,164 diodes, 239
reset tree cells and 2,579 clock tree and leaf pair cells (run cell-steps,
run record signal-integrity section 5). The overflow against the route stage's planning
capacity fell to about two thirds of release 1.4's edges, and detailed
routing ended without a marker.

The bench's twelve runs took 70 s in all, over the 40 s that the check
gives as guidance (a note, not a failure). In shift mode the resets come
from their ports and the constraints keep them out of the hold checks, so
removal has no timed path there. The router's estimate of coupling on the
reset tree nets is the only view of crosstalk; no glitch was simulated.
