.. ============================================================================
.. signoff-2.rst : second whole sign-off run, after the TDM pin fix
.. ============================================================================

=====================================
Run signoff-2: Sign-off After Pin Fix
=====================================

1 Run
=====

The layout was rebuilt from synthesis with the TDM pins 8.16 um apart, each
0.5 um short of the notch edge, in openings three tracks wide (commit
fe47493 onwards). The router ended with no marker and no antenna net. The
whole sign-off then ran in both modes at every corner with eight jobs and
--record, in 21 minutes, followed by the project's own checks.

2 Result
========

Twenty-eight checks passed, among them routing, antenna, drc and lvs, which
failed in run signoff-1. The one failing check is below.

::

  FAIL  electrical   17 of 19 items passed, 387 s
          fail slew/func/ss_100C_1v60: 7 pins over; worst u_regs.tmpl_en0$_DFF_PP0_/SCE
          1.508 ns (at most 1.5), u_history.frame[17]$_DFFE_PP_/SCE 1.506 ns (at most 1.5)
          fail slew/shift/ss_100C_1v60: 7 pins over; (the same pins)

The own checks gave the results below.

::

  func   core     7733    18   3.696   4.557   0.861   0.60   3.50  FAIL
  func   tdm       512     0   1.878   2.115   0.238   0.50   3.00  ok
  func   apb        89     0   1.167   1.176   0.009   0.50   3.00  ok
  hold buffers 91 cells, 673.1 um2, 0.12% of 551,252 um2 (budget 8%): PASS
  scan check on 6_final: 8 chains, every bit shifted through: PASS
  floorplan rules on 6_final: keep-out: signal wires FAIL (5 TDM pin jogs)

The figures of the run are compared with run signoff-1 below.

==============================  ============  ============
Figure                          signoff-1     signoff-2
==============================  ============  ============
Worst setup, func ss (ns)       +0.321        +0.384
Worst setup, shift ss (ns)      +5.535        +5.293
Worst hold, ff (ns)             +0.137        +0.141
Router markers                  8             0
Antenna nets                    2             0
LVS shorts                      1             0
Static IR drop                  0.93%         0.93%
Power (mW)                      95.7          94.6
Placed cells                    44,756        44,713
core_clk insertion at ss (ns)   2.90 to 3.44  3.70 to 4.56
==============================  ============  ============

3 Diagnosis
===========

The seven slew misses lie on the scan-enable tree, which the repair sees only
once, on global routes, because case analysis hides it from the later rounds.
A wider margin for that repair (run eco-margin25) buffered 611 nets across
the design and left 2,739 router markers, so it was reverted.

The core_clk tree came out one level deeper than in run eco-final on the
netlist that the picker's select change produced. Its latest sinks are the
window macros' clock pins behind their clock gates, the farthest from the
west-edge root. The tree was not rebuilt within this run.
