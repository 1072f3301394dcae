.. ============================================================================
.. signoff-1.rst : first whole sign-off run of the routed block
.. ============================================================================

===============================
Run signoff-1: First Sign-off
===============================

1 Run
=====

The whole sign-off ran once on the routed database of run eco-final
(6_final, streamed again to GDS before the run), in both modes at every
corner, with six jobs. It took 24 minutes. The RTL and the bench were those
of commit 70e40a3 and later, which differ from the layout's RTL only in the
picker's arrival select (functionally the same; the rtl check passed).

2 Result
========

Twenty-six checks passed. The verdict lines of the four that did not are
below.

::

  FAIL  antenna      0 of 1 items passed, 156 s
          fail nets: 2 nets break an antenna rule: net3794 on met3 at u_win1.u_sram/addr0[8]
          (ratio 524.27, at most 400.00), net4418 on met3 at u_hist1.u_sram/addr1[3]
          (ratio 3658.27, at most 400.00)
  FAIL  routing      4 of 7 items passed, 716 s
          fail rules/Short/met3: 6 ... tdm_rst_n and tdm_sdata[0] at 1888.530 1183.600 um
          fail shorts: 1 shorts: tdm_rst_n to tdm_sdata[0] on met3 at 1888.530 1183.600 um
  FAIL  lvs          10 of 11 items passed, 1017 s
          fail shorts: 1 shorts: tdm_sdata[0] [input8230/A] with tdm_rst_n [load_slew4483/A]
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for springsnail_upt

The main figures of the run are listed below.

==============================  ===================
Figure                          Value
==============================  ===================
Worst setup, func ss            +0.321 ns
Worst setup, shift ss           +5.535 ns
Worst hold (ff, both modes)     +0.137 ns
core_clk latency at ss          3.133 ns
Clock skew (sign-off's figure)  0.330 ns
Static IR drop                  0.93% (16.8 mV)
Power (workload)                95.7 mW
Placed cells                    44,756
Coverage, lines and branches    98.0%, 96.0%
Mutants, all and control        86.7%, 80.0%
DRC markers                     0
==============================  ===================

3 Diagnosis and fix
===================

The TDM pins stood 2.72 um apart on met3 and touched the notch edge, which
the router takes as an obstruction. Each pin's wire crossed the keep-out in
an opening one track wide, and tdm_rst_n's wire jogged into the opening of
tdm_sdata[0]. The pins now stand 8.16 um apart, each opening is three tracks
wide on either side of its pin, and each pin stops 0.5 um short of the notch
edge, past the 0.4 um spacing that met3 keeps to wide metal. A first trial at
0.3 um left five spacing markers of exactly that kind, which set the 0.5 um.

The two antenna nets end on SRAM address pins. The router's own antenna check
found one net on this layout, so the check at the end of routing does not
see every net that sign-off sees. They are taken up again on the next routed
database.
