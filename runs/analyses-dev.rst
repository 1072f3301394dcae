.. ============================================================================
.. analyses-dev.rst : known-risk analyses on the signoff-2 layout
.. ============================================================================

==========================================
Run analyses-dev: Known-Risk Analyses
==========================================

1 Run
=====

scripts/analyses.py timed the routed layout of commit fe47493 (the layout of
run signoff-2, ``6_final.def``) with that run's scan chain list, SRAM views
and the parasitics that its sign-off extracted at ss_100C_1v60, tt_025C_1v80
and ff_n40C_1v95. The script ran one OpenROAD session for each mode, side by
side with two threads each, in 85 s. The tables of the Known-Risk Analyses
document were then rewritten from the run's dumps with ``--reuse --doc``.
scripts/hold_table.py and scripts/pin_order.py ran on the same layout for the
integration notes.

2 Result
========

All four reports passed. Their closing lines are below.

::

  analyses: sram_read: worst slack 0.853 ns: PASS
  analyses: accumulator: worst slack 0.426 ns: PASS
  analyses: scan_crossings: worst slack 0.333 ns: PASS
  analyses: sram_hold: worst slack 0.207 ns: PASS
  analyses: PASS

The worst paths named in the reports include these lines.

::

  u_tmpl.u_sram port 1: next stage worst u_tmpl.rdata1[13]$_DFFE_PP_/Q ->
    u_corr_bank.g_lane[0].u_lane.half_q_high[22]$_DFF_P_/D
  lane 1: worst u_corr_bank.g_lane[1].u_lane.product_q[0]$_DFF_P_/Q ->
    u_corr_bank.g_lane[1].u_lane.acc_q[37]$_DFFE_PP_/D
  7  531  apb->tdm  u_apb_slave.prdata[15]$_DFFE_PP0P_  scan_lockup_7_528  dlxtn_4  0.333  24.681
  u_tmpl.u_sram: worst u_corr_sched.tmpl_addr1[6]$_DFF_PP0_/Q -> u_tmpl.u_sram/addr1[6]

The figures that the sign-off run of signoff-2 also reports agree with it,
as compared below.

====================================  ==============  ==============
Figure                                signoff-2       analyses-dev
====================================  ==============  ==============
Hold, func ss, at u_tmpl addr1[6]     0.532 ns        0.532 ns
Hold buffers (hold table)             91, 673.1 um2   91, 673.1 um2
Inner-edge pin order                  5 pins          same 5 pins
====================================  ==============  ==============

3 Observations
==============

The capture registers of the read ports are not all beside the macro pins.
The farthest lies 989 um from the read pins at u_hist2 and 1,119 um at the
template's port 0, and the half-period read path still keeps 1.847 ns or
more at ss. Only chain 7 crosses domains, through two lockup latches, with
no hold cell on those paths.

4 Bad inputs
============

The script was run on four changed copies, each in a folder of its own, and
failed on each as below.

::

  == cut chain list
  analyses: FAIL: .../scan_chains_cut.txt:8: not a chain line
  == stray dump line
  analyses: FAIL: func: unparsed line 5 of .../stray/work/func.txt: ACC 2 loop 1.037 ...
  == no accumulator lines
  analyses: FAIL: accumulator: lane 0 has no any path
  == negative loop slack
  analyses: accumulator: worst slack -0.100 ns: FAIL
  analyses: FAIL

5 Not checked
=============

The make targets ``analyses`` and ``analyses-doc`` were not run, because the
build folder belongs to the layout runs. The script was called with the same
arguments on the snapshot instead. Every SRAM figure rests on the typical
Liberty and is an estimate. Scan hold was timed at ff only, and the read
paths at ss and ff only.
