.. ============================================================================
.. place-98m.rst : release 1.3's RTL placed at the 10.1725 ns core period
.. ============================================================================

==========================================
Run place-98m: Placement at 98.304 MHz
==========================================

1 Cause
=======

Release 1.4 clocks core_clk at 98.304 MHz (10.1725 ns), 1.4532 ns shorter
than release 1.3's 11.6257 ns. Release 1.3's layout was mapped and repaired
for the longer period. Its own sign-off timing (func mode, ss, run
signoff-13) has 488 core_clk endpoints whose setup slack is under 1.4532 ns,
so that layout would miss on all of them at the new period. They are listed
below by unit, counted from the sign-off's endpoint table.

========================  =========  ================  ==============================================
Unit                      Endpoints  Worst slack (ns)  Registers
========================  =========  ================  ==============================================
Correlation lanes         319        0.441             half products, products, accumulators
Solver                    89         0.640             position, u_vec, multiplier part_high/low
Detector                  32         0.614             vector_x/y, difference, since_trigger
Picker                    24         0.423             curvature, rise_right, remainder
Register unit             15         1.064             ack_rdata, counters
Scheduler                 9          0.622             ready, pointer
========================  =========  ================  ==============================================

2 Run
=====

Release 1.3's RTL (commit 2e18162, unchanged) was synthesized and placed
at commit 08865aa, whose constraints set the 10.1725 ns period, with
``make place`` and then the tree stage (``make cts``), each on 8 threads.
Synthesis then gave 34,924 cells in 2,319,274 um2, against 33,704 cells in
2,315,310 um2 at 11.6257 ns, and estimated the clock met with 0.02 ns to
spare. Placement repaired 379 endpoints that its first estimate saw failing
and ended at +0.350 ns with ideal clocks. The tree stage built release
1.3's leaf pairs and ended at +0.341 ns with the tree:

::

  [INFO CTS-0901]  Latency 2935.6 - 3153.8 ps, skew 218.3 ps, largest slew at a register 180.5 ps, wire 193619 um
      final |       0 |    5780 |       85 |      0 |    99 |    +0.0% |    0.341 |        0.0 |      0 | u_corr_bank.g_lane\[2\].u_lane.product_q\[20\]$_DFFE_PP_/D

The endpoints of the tree-stage database were timed at ss on placement
estimates from the kit's maximum rules, with the tree propagated, and
grouped by unit. No endpoint fails. The table gives the endpoints under
0.5, 1.0 and 1.4532 ns of slack and, for the worst path of each unit, its
cell count and the share of its data delay that lies in wires.

========================  =====  =====  ======  =====  =====  =====  ===============================
Unit                      <0.5   <1.0   <1.453  Worst  Cells  Wire   Worst path
========================  =====  =====  ======  =====  =====  =====  ===============================
Correlation bank          2      3      8       0.326  14     3%     read_half to sample
Correlation lanes         57     341    433     0.328  19     0%     half_q_low to product_q
Register unit             20     34     49      0.332  18     1%     access_addr to ack_rdata
Solver                    30     214    355     0.341  21     1%     pc to operand_b
Detector                  7      59     216     0.359  22     0%     mic to count_next
Picker                    4      64     109     0.457  23     0%     curvature to remainder
Scheduler                 1      15     18      0.463  21     0%     pointer to ready
History writer            0      1      4       0.978  20     3%     write_lag to write_lag
========================  =====  =====  ======  =====  =====  =====  ===============================

The worst lane path launches at 3.216 ns from a leaf of its gate copy and
captures at 3.100 ns, so it loses 0.116 ns to skew, and the scan flop
with enable (sedfxtp) takes 0.91 ns of setup. Every worst path is logic,
not wire, and stays inside its unit.

3 Decision
==========

Each class of release 1.3's misses came from a netlist mapped for 11.63 ns,
and the same RTL mapped and repaired for 10.17 ns meets on every class
with at least 0.326 ns at the tree stage. The plan of release 1.4
(Floorplan and Clocking document, section 6.2) therefore changes no RTL:
synthesis, placement, tree and repair run at the new period in release
1.3's frame, and the ECO stage repairs what the routed database misses on
the maximum rules. The route stage's global route left 2,591 gcell edges
over its 80% planning capacity by 3,442 tracks (release 1.3: 2,815 by
3,046) and the routed flow ended at +0.383 ns setup and +0.142 ns hold,
so the layout was routed and signed off (run signoff-14).

The grouping above was read with a short timer script on the tree-stage
database (endpoint, start, slack and path pins for every core_clk endpoint
under 1.5 ns). It is not part of the flow.
