.. ============================================================================
.. signoff-17.rst : sign-off of the release 1.7 layout
.. ============================================================================

=====================================
Run signoff-17: Release 1.7 Sign-off
=====================================

1 Run
=====

The whole sign-off ran with eight jobs and ``--record`` on the main
folder's build of the release 1.7 layout (commit 47fa3db, whose layout
inputs equal those of commit f76ed9f) in 62 minutes, and ended in
SIGNOFF PASS with 31 checks passed and the record written.

::

  PASS  drc          3 of 3 items passed, 2467 s
  PASS  faults       37 of 37 items passed, 463 s
  figures: ... cell_area_um2=6.2047e+05 wire_length_um=6.365e+06
  power_mw=66.525 period_ns=10.172 setup_slack_ns=0.6424 hold_slack_ns=0.15488
  SIGNOFF PASS springsnail_upt: 31 passed; not applicable: rebuilt, levels, record

A first run on the layout before the via fix failed DRC at one contact,
0.26 um long against the 0.17 um of rule ct.1_b, at the set pin of
u_corr_sched.pointer[1][3]. That net reaches three sdfstp set pins. The
final stage's script had reported that via moved, but a flag named like
the loop's end index had emptied the loop after the first move in the net,
so the DEF kept it. The script now moves every via of such a net and stops
on a via that it reports but did not rewrite.

2 Before and after
==================

The figures are listed below against release 1.6 (runs signoff-16 and
release-1.6; the bound of release 1.6 is its doubled reading with the
reconvergence credit, that of release 1.7 the windowed reading without
the common path's credit, run si-17). Slack is in ns.

==================================  ===========================  ===========================
Figure                              Release 1.6                  Release 1.7
==================================  ===========================  ===========================
Setup quiet, func / shift, ss       +0.604 / +5.827              +0.642 / +4.783
Hold quiet, worst (ff)              +0.152                       +0.155
Setup under the bound, func ss      -1.769 (336 endpoints)       -3.876 (1,844 endpoints)
Hold under the bound, ss / tt / ff  +0.057 / -0.073 / -0.093     +0.220 / -0.020 / -0.066
Register read path under the bound  -1.769 (ack_rdata)           report part about -2.7,
                                                                 other parts over +0.5 on
                                                                 the doubled bound
Hold repair cells under the bound   none                         665 (397 buf_1, 228
                                                                 clkdlybuf4s15_1, 36 s25, 4
                                                                 dlygate4sd3_1)
Worst glitch estimate / threshold   0.88 of margin at 0.1 fF     see run si-17 (0.001 fF)
Ruled wire closer than the rule     1,750.9 um of 304 mm         see run si-17
Route-stage overflow                3,977 edges, 4,152 tracks    2,372 edges, 2,916 tracks
core_clk at ss, skew                2.899 to 3.288, 0.389        2.908 to 3.227, 0.320
tdm_bclk at ss, skew                1.109 to 1.220, 0.111        1.112 to 1.207, 0.095
pclk at ss, skew                    0.983 to 1.013, 0.030        1.300 to 1.355, 0.055
Core reset recovery ss / removal ff 4.845 / 0.541                4.377 / 0.638
Placed cells, cell area             53,163, 620,264 um2          51,800, 620,470 um2
Synthesized cells                   35,163                       34,647
Power on the workload               67.45 mW                     66.53 mW
Wire                                6.58 m                       6.37 m
==================================  ===========================  ===========================

Placed cells by the step that added them (scripts/cell_steps.py) are 34,647
synthesized, 11,449 at placement, 3,410 at the tree, 3,072 at routing, 254
at the ECO stage and 673 at the antenna stage, counting the 665 delay
cells of the hold repair, which the script does not know as a kind.

3 Not run
=========

The fresh-clone ``make signoff``, ``signoff run --release``, ``make
views`` and ``make views-check`` were not run for release 1.7. The own
checks were run in the main folder on this layout, the signal integrity
check with the parasitics of a sign-off run of slack and electrical
checks on the same DEF (build/signoff/quick).
