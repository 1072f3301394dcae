.. ============================================================================
.. route-v3.rst : first routed layout and its sign-off timing
.. ============================================================================

=====================================
Run route-v3: First Routed Layout
=====================================

1 Run
=====

The tree stage repaired slew and load with 20% of each limit in hand. The
routing stage then routed globally, repaired antennas and, after a second
global route, setup and hold on the global routes, routed a third time
globally and then in detail. The finishing stage added fillers and wrote the
first 6_final database. The sign-off command was run on it with the slack,
electrical and clocks groups only.

2 Result
========

Each global route left 2 to 3 gcell edges short by 0.2 tracks, at a local
demand of 136 to 138%. Detailed routing ended with 9 markers, all shorts on
met3 at the five TDM pins:

::

  5 at ( 1888.38 1183.39 ) - ( 1899.00 1191.85 ): an obstruction takes the tracks
  [WARNING DRT-9950] 5 violations lie between ports or fixed metal and a notch of the die,
  which counts as an obstruction (first: tdm_bclk). No wire mends them.

Because markers were left, the router skipped its antenna cure, and 2,014
nets broke the side-area ratio of met2 to met4 (median 1.6 times the limit).

The sign-off run gave the figures below.

==================================  ============================================
Check                               Result
==================================  ============================================
slack                               fail: setup -0.126 ns at func ss, one
                                    endpoint (u_report_fifo.count[3] to
                                    u_regs.ack_rdata[25]); hold +0.148 ns
clocks                              pass, 16 of 16
electrical                          fail: 2,986 pins over the 1.5 ns slew limit
                                    at ss (worst 7.03 ns), 999 over their load
                                    limit; 47 ports with no buffer
==================================  ============================================

On the sign-off parasitics the project's clock report gave core_clk 2.915 to
3.432 ns at ss (skew 0.517 ns), tdm_bclk 1.805 to 1.983 ns and pclk 1.460 to
1.552 ns, the same in both modes. The hold table counted 50 hold buffers,
371.6 um2, 0.07% of the standard-cell area of 531,196 um2.

3 Diagnosis and fix
===================

The slew and load misses are those that the repair on global routes had been
taken out for (run route-first): long nets and the repair's own rebuffered
nets, which the extracted wires load beyond the limits. They are now mended
on the routed layout in an ECO stage, which repairs slew, load, setup and hold
on extracted wires, routes the changed nets and undoes a round that makes
things worse. The same stage takes the setup miss.

A second antenna repair on the detailed routes, followed by one more detailed
route, took the antenna nets from 2,014 to 9 in a trial on this layout, so it
now ends the routing stage. The ports get buffers before the tree.

The TDM pin markers come from the pins, which end on the notch edge, and from
the one-track openings of the keep-out. They were not mended here, because
the pins and the keep-out are placed by the floorplan.
