.. ============================================================================
.. cts-gating.rst : core_clk tree trials with the gated registers
.. ============================================================================

=====================================
Run cts-gating: Gated core_clk Tree
=====================================

1 Cause
=======

Release 1.3 clocks about 7,000 of the 7,739 core_clk register pins through
73 register clock gates (section 2.4 of the specification). The trials
below were built by the tree stage's commands on one placement of the gated
RTL of commit 84fa7a0, at 3 threads each, and timed at ss
on estimates from the kit's maximum extraction rules. The figures are the
builder's own report of its register clock pins (latency and skew), which
leaves the gates' own clock pins out. Release 1.2's settings on release
1.2's placement give 2.50 to 2.65 ns in the same terms.

The first tree kept the gates as synthesis left them. The builder then
built a subtree below each gate across its whole group, and padded the free
registers by whole stages to match the gated ones. The placer lays a gated
group out by its data paths, bit by bit, so that a report FIFO entry spans
about 700 by 750 um. A trial that copied the gates before placement, by
register name, did not draw the copies' registers together (381 of 467
copies kept their pins over more than 150 um).

=========================================  ======  ===========  =========  =========  ============
Tree                                       Gates   Latency ns   Skew ns    Slew ns    Result
=========================================  ======  ===========  =========  =========  ============
gates as synthesized, subtrees below       73      4.27 - 4.47  0.20       0.19       over 3.5 ns
gates copied for 48 pins, subtrees below   168     3.62 - 3.79  0.17       0.19       over 3.5 ns
copies for 64 pins within 200 um           451     3.44 - 3.79  0.35       0.20       over 3.5 ns
copies for 10 pins within 40 um, no leaf   2,529   3.11 - 3.41  0.29       0.25       slew, cells
copies for 12 pins within 50 um, no leaf   2,037   3.14 - 3.43  0.29       0.37       slew, cells
gated leaf pairs, free leaves by builder   1,059   3.05 - 3.29  0.24       0.21       free padded
leaf pairs for every register              1,211   2.94 - 3.23  0.29       0.21       taken up
leaf pairs, pair inputs balanced alone     1,211   2.36 - 3.12  0.76       0.21       SRAM early
leaf pairs, SRAM gates behind a buffer     1,211   2.73 - 3.44  0.24-0.29  0.21-0.24  by setting
=========================================  ======  ===========  =========  =========  ============

2 Fix
=====

Every core_clk register is driven by a pair of cells beside it: a copy of
its clock gate, or a clkbuf_4 for a free register, then a leaf buffer for at
most 16 clock pins within 100 um. The SRAM port gates are driven through a
clkbuf_4 of their own. Gated and free registers then lie equally deep, and
the builder balances the pair inputs alone (their inputs spread by 50 to
75 ps). Each leaf takes the smallest of clkbuf_4, clkbuf_8 and clkbuf_16
that keeps its clock pins within 0.19 ns at ss. The builder's latest pair
input still moves by up to 0.5 ns between its settings, so the four
candidate settings are built in trials and the earliest latest register pin
with skew and slew within their aims is kept, as for release 1.1.

On the layout of the first full flow with this stage (commit 1c170ca), the
tree stage reported::

  gates: 73 register clock gates, 1278 leaf pairs (152 free), 18 SRAM gates behind a buffer, at most 16 clock pins within 100 um each
  clock: tree sky130_fd_sc_hd__inv_16 900 120 16: core_clk sinks 2.882 to 3.214 ns, clock pins up to 0.190 ns
  clock:   399 leaf buffers sky130_fd_sc_hd__clkbuf_8
  clock:   787 leaf buffers sky130_fd_sc_hd__clkbuf_4
  clock:    92 leaf buffers sky130_fd_sc_hd__clkbuf_16

3 Result
========

The routed layout of that flow was timed on the sign-off's parasitics by a
partial sign-off run (power, slack, clocks and electrical, all passing) and
the clock report. The table compares it with release 1.2 (run signoff-eco).

==========================  ==============  ==============
Figure                      Release 1.2     Leaf pairs
==========================  ==============  ==============
core_clk at ss, ns          2.593 - 2.879   2.897 - 3.264
core_clk skew, ns           0.287           0.366
Power on the workload, mW   96.99           63.64
Clock network, mW           23.51           13.75
Registers, mW               34.32           10.07
Setup slack at ss, ns       1.025           0.423
Hold slack at ff, ns        0.159           0.144
==========================  ==============  ==============

The gates add their own power (3.34 mW for 1,144 sdlclkp_4, mostly the
clock pins of closed gates), which the smaller leaf buffers and the idle
registers more than repay. The route stage's global route leaves 2,815
gcell edges over the 80% planning capacity by 3,046 tracks, against 988 by
1,017 in release 1.2, with all edges within the full track count. Detailed
routing ended without a marker. Not checked in this run: DRC, LVS,
equivalence, gate simulation and the rest of the sign-off, which run
signoff-13 covers.
