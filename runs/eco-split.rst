.. ============================================================================
.. eco-split.rst : leaf split for clock-pin slew on the routed layout
.. ============================================================================

=====================================
Run eco-split: Leaf Split
=====================================

Run signoff-3 failed the clocks check on 74 register clock pins at up to
155.85 ps against 150 ps at tt (0.238 to 0.247 ns at ss). The routed repair
stage now splits every core_clk leaf whose clock pins pass 0.22 ns at ss on
the extracted wires, with a copy of the leaf driver on the same input.

=================================  ==================  ==================
Item                               signoff-3           after the split
=================================  ==================  ==================
Leaves split                       0                   91
Worst clock-pin slew at ss         0.247 ns            0.221 ns
core_clk latest sink at ss         3.356 ns            3.461 ns
Slew / load misses after repair    0 / 0               3 / 1
=================================  ==================  ==================

The reroute of the split nets left one data net 16 ps over its slew limit
and 3 fF over its load limit, so the routed repair runs once more after the
split; it mended them in one round (0 / 0), and run signoff-4 passed the
clocks and electrical checks on that layout. The split costs about 0.1 ns
of insertion at the latest sink.
