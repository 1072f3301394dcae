.. ============================================================================
.. release-1.0.rst : make signoff from a fresh clone, release 1.0
.. ============================================================================

=====================================
Run release-1.0: Release Sign-off
=====================================

1 Run
=====

The repository was cloned afresh at commit 98ce616, with an empty build
folder, and ``make signoff`` ran there with eight jobs in 57 minutes. It
synthesized the frozen RTL, built every layout stage to the GDS, ran the
whole sign-off in both modes at every corner, and then the project's own
checks. The DEF and the GDS it built are identical, byte for byte, to those
of run signoff-4, and every sign-off figure but the bench's run time is the
same.

::

  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS springsnail_upt: 30 passed; not applicable: frozen, rebuilt, levels, faults
  clock_tree_report: PASS
  hold_table: PASS
  scan check: PASS
  reset check: PASS
  check_floorplan: PASS, 0 rules failed
  utilization: PASS
  check_floorplan: PASS, 0 rules failed
  signoff: 7 passed, 0 failed

  (--release, same clone)
  SIGNOFF PASS springsnail_upt: 30 passed; not applicable: frozen, rebuilt, levels, faults

2 Figures
=========

The main figures of the run are listed below.

=======================================  =========================================
Item                                     Value
=======================================  =========================================
Setup at ss, func / shift                +0.679 / +5.308 ns
Hold, worst (ff, both modes)             +0.126 ns
core_clk at ss                           3.009 to 3.461 ns, skew 0.452 ns
tdm_bclk / pclk at ss                    1.221 to 1.276 ns / 0.788 to 0.830 ns
Hold buffers                             38 cells, 330.3 um2, 0.06%
IR drop VDD / VSS                        0.92% / 0.86% (estimate)
Power                                    93.9 mW (estimate, macros 28.9 mW)
Cells placed and routed                  46,472
Die area                                 6,678,150 um2
Coverage, lines / branches               98.0% / 96.0%
Mutants, all / control                   28 of 30 / 16 of 20
Bench runs                               47 s (over the 40 s budget; a note)
=======================================  =========================================

3 Not met or not checked
========================

- The bench's runs took 47 s under the sign-off's load, over their 40 s
  budget, which the bench check notes without failing.
- core_clk keeps 0.039 ns of insertion in hand against the 0.2 ns aimed at.
- The release bars were run in the same clone afterwards with
  ``signoff run signoff/springsnail_upt.toml --release`` (26 minutes): SIGNOFF
  PASS, with the report marked as a release. ``make views`` and ``make -k
  views-check`` in the clone built every hand-off view and read it back; all
  checks pass except the slow and typical timing models (run views-release).
