.. ============================================================================
.. eco-plan.rst : first layouts of the release 1.2 ECO
.. ============================================================================

=====================================
Run eco-plan: First ECO Layouts
=====================================

1 Run
=====

``make metal-eco`` at commit 96eb966 took release 1.1's routed database
(run signoff-5) and the synthesized patched RTL, derived the patch, mapped it
onto the spare types, put it on spares, routed the 57 changed nets with every
other net held, and wrote the ECO database and GDS in about 90 s. The ECO
plan (Release 1.2 Metal-Only Change document) takes its figures from this
run. Two earlier layouts, built while the placement step was written, decided
its two rules, and are recorded here. Their scripts were not committed.

2 Findings
==========

The first layout put each patch gate at the centroid of what it connects to,
tapped each net where it was found, and gave no net a repeater. The flow's
timing at ss showed core_clk setup at -1.38 ns in the func mode, and 21 slew
and 7 load misses, as in these lines of its report:

.. code-block:: text

   Pin                                    Limit    Slew   Slack
   _51769_/Y                               1.50    3.48   -1.98 (VIOLATED)
   spare_g019_inv0/A                       1.50    3.48   -1.98 (VIOLATED)
   u_solver.flag_lost$_DFFE_PP0P_/D        1.50    3.48   -1.98 (VIOLATED)
   u_regs.access_wdata[4]$_DFFE_PP_/Q      1.50    2.57   -1.07 (VIOLATED)

The patch had tapped the input net of the solver's LOST flag, whose driver
(o41ai_1) may take only 0.018 pF, and the nearest spare inverter stood
120 um away. Other taps and the patch's own nets ran 300 to 700 um from weak
drivers, because the register unit's logic is spread over about 400 by
1,000 um.

Two rules followed. A net whose driver may take less than 0.05 pF is never
tapped, so the sticky bit's set term is built from the solver's step decode
instead. A net of the patch or a tap that would run farther than 200 um from
its driver gets an inverter pair, one inverter beside the driver and one
beside the loads. The second layout had the pairs on the taps alone, and left
-0.19 ns of slew margin on one patch gate driving 320 um. The third, run
eco-plan, puts the pairs on the patch's own nets too.

3 Before and after
==================

The flow's timing is on the layout tool's extraction with the kit's maximum
rules, so the figures are estimates of the sign-off's.

==========================  ===========  ===========  ===========
Figure                      First        Second       eco-plan
==========================  ===========  ===========  ===========
Spare cells used            15           21           28
Inverters in pairs          none         6            10
Nets routed                 39           45           57
func ss setup, core_clk     -1.38 ns     +0.36 ns     +0.84 ns
Slew / load misses          21 / 7       5 / 2        0 / 0
DRC markers, antennas       0, 0         0, 0         0, 0
==========================  ===========  ===========  ===========

The +0.84 ns of run eco-plan is the worst path of release 1.1 in the same
report, in the correlation bank, so the patch's own paths keep more: 1.33 ns
at ss into the read data register and 2.19 ns into the new flops (Release
1.2 Metal-Only Change document, section 5).

4 Not checked
=============

The three layouts were judged on the flow's timing and checks alone. The
sign-off of the ECO ran on run eco-plan's layout afterwards and is recorded
with the release.
