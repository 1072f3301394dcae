.. ============================================================================
.. signoff-16.rst : sign-off of the release 1.6 layout
.. ============================================================================

=====================================
Run signoff-16: Release 1.6 Sign-off
=====================================

1 Run
=====

The whole sign-off ran with eight jobs and ``--record`` on the layout of
commit 5e37a72 (at commit 3e7a127) in 58 minutes, and ended in SIGNOFF
FAIL with 30 checks passed and one failed. The DRC found 12 edges of six
contacts, each 0.295 um long against the 0.17 um of rule ct.1_b, all at
the set pin of an sdfstp_1.

::

  FAIL  drc          3 of 4 items passed, 2528 s
        fail rule/ct.1_b: 12 of 'ct.1_b : maximum length of mcon : 0.17um'
        at (853.65, 673.12) in springsnail_upt ... and 9 more
  SIGNOFF FAIL springsnail_upt (not signed off): 30 passed; failed: drc

The set pin's LEF lists its left li1 shape and its met1 bar but not the
contact that joins them in the cell. On six pins the router reached the
pin on that li1 shape and put its own contact beside the cell's, and the
two merged. The final stage now moves each such via onto the cell's own
contact, with the met1 wire that ends on it, and keeps a met1 patch over
the router's original pad (scripts/set_pin_vias.py, commit b47af53).
Dropping the vias (run release-1.6a) and moving them without the patch
(run release-1.6b) both failed the sign-off's routing check on met1
spacing at the cell's met1 tab. The rebuilt DEF differs from this run's at
those six pins alone. Run release-1.6 signs off that layout.

2 Before and after
==================

The figures are listed below against release 1.5 (runs signoff-15 and
signoff-16, and run xtalk-16f for the bound). Slack is at ss for setup and
at ff for hold.

=================================  =====================  =====================
Figure                             Release 1.5            Release 1.6
=================================  =====================  =====================
Setup, func / shift                +0.806 / +5.971 ns     +0.604 / +5.827 ns
Hold, both modes                   +0.151 ns              +0.152 ns
Setup under the bound, func /      not checked            -1.769 / +5.361 ns
shift
Hold under the bound, ss / tt /    not checked            +0.057 / -0.073 /
ff                                                        -0.093 ns
core_clk at ss, skew               2.781 - 3.118 ns,      2.899 - 3.288 ns,
                                   0.337 ns               0.389 ns
tdm_bclk at ss, skew               1.015 - 1.131 ns,      1.109 - 1.220 ns,
                                   0.115 ns               0.111 ns
pclk at ss, skew                   0.839 - 0.865 ns,      0.983 - 1.013 ns,
                                   0.026 ns               0.030 ns
Clock rule above the leaves        builder's rule on 13   three times the
                                   root nets              spacing, 72.5 mm
Tracks taken by the rule           none                   608 mm at most, 9.9%
                                                          of the signal wire
Route-stage overflow               1,674 edges, 1,752     3,977 edges, 4,152
                                   tracks                 tracks
Placed cells                       53,067                 53,163
Cell area                          613,438 um2            620,264 um2
Power on the workload              66.79 mW               67.45 mW
Wire                               6.41 m                 6.58 m
Hold buffers                       47 cells, 310.3 um2    30 cells, 256.5 um2
Widest synchronizer pair           19.3 um                7.3 um
=================================  =====================  =====================

The placed cells by the step that added them are listed below (run
cell-steps, cells in the final layout as the sign-off counts them).

=====================================  ===========  ===========
Step                                   Release 1.5  Release 1.6
=====================================  ===========  ===========
Synthesized cells kept                 32,247       32,421
Tie cells and port buffers             119          119
Reset tree buffers and repeaters       239          239
Scan lockup latches                    2            2
Spare cells                            637          637
Clock tree buffers and inverters       116          127
Leaf pairs: gate copies, first         2,463        2,463
buffers, leaf buffers
Placement repair buffers               2,239        2,142
Tree stage repair buffers              72           72
Timing repair cells                    12,053       11,857
Hold buffers                           47           30
ECO slew and load repair buffers       256          258
Antenna diodes                         1,164        1,211
Antenna repeaters and loads            1,413        1,585
Placed cells                           53,067       53,163
=====================================  ===========  ===========

The worst glitch nets of release 1.6 are listed below, with the estimate
and the simulated peak at their worst receiver against its margin, all at
ff.

=================================  =====  ======  ============  =============  ===========
Net                                Kind   Held    Estimate (V)  Simulated (V)  Margin (V)
=================================  =====  ======  ============  =============  ===========
net194                             test   low     0.612         0.412          0.697
net300                             test   low     0.574         0.420          0.697
net1385                            sync   low     0.492         0.103          0.695
net1385                            sync   high    0.589         0.408          1.035
reset_tree_core_clk_l1_63_out      reset  high    0.577         0.276          1.036
reset_tree_core_clk_l4_2_out       reset  low     0.407         0.097          0.706
clknet_leaf_35_core_clk            clock  low     0.337         not simulated  0.712
=================================  =====  ======  ============  =============  ===========

The clock nets stand under half their margin (0.47 at the worst), so none
was simulated. The figures are those of run xtalk-16g, on this run's
layout and parasitics.

3 Not checked
=============

Run signoff-16's DRC ran on the DEF with the six vias. The DRC of the
rebuilt DEF is that of run release-1.6. Before it, a flat merge of the
rebuilt GDS's mcon layer in KLayout found no contact over 0.17 um, and the
routing check alone passed on it (run release-1.6b).
