.. ============================================================================
.. signal-integrity.rst : layouts and checks of release 1.6's signal integrity
.. ============================================================================

============================================
Runs xtalk-15 to xtalk-16f: Signal Integrity
============================================

1 Baseline on release 1.5
=========================

Run xtalk-15 timed the release 1.5 layout with its sign-off parasitics
(run signoff-15), with every coupling capacitance grounded at zero on
early arrivals and, as then believed, doubled on late ones. The timer
ignores a coupling factor above one, so the late side of runs xtalk-15 to
xtalk-16d was the quiet reading (section 3). Setup held at ss and hold
held in functional mode, but shift-mode hold failed at tt and ff. Both misses run from a scan input port
to the first register of its chain, whose capture clock has no common path
with the port.

==========  ===============  ===============  ===============  ===============
Mode        Setup ss quiet   Setup ss, early  Hold ff quiet    Hold ff, early
                             at zero                           at zero
==========  ===============  ===============  ===============  ===============
func        +0.806 ns        +0.680 ns        +0.151 ns        +0.011 ns
shift       +5.971 ns        +5.965 ns        +0.151 ns        -0.123 ns
==========  ===============  ===============  ===============  ===============

::

  Startpoint: scan_in[5] (input port clocked by scan_clk_core)
  Endpoint: u_corr_sched.read_lag[6]$_DFFE_PP0P_
     1.1310   ^ u_corr_sched.read_lag[6]$_DFFE_PP0P_/CLK (sky130_fd_sc_hd__sdfrtp_1)
    -0.1234   slack (VIOLATED)

The synchronizer pair rule held there with 0.7 um to spare: the stages of
u_tdm_reset_sync stood 19.3 um apart, and four pairs were over 15 um.

2 Layout trials
===============

A hold repair in the ECO stage on the router's own extraction, read with the
same factors, found 4,522 endpoints under its 0.05 ns margin and inserted
6,162 buffers (1.7% of the area) against two failing endpoints in the
sign-off reading. The reading of the two tools differs too far for that
repair, so it was dropped (run xtalk-eco).

Each later trial changed the layout as listed below. The figures are from
``signoff run --only slack,electrical`` and the analysis on its parasitics.

=========  ===========================================  ==========  ===========  ==========
Run        Change                                       core_clk    Hold ff,     Overflow
                                                        last (ns)   early side   (edges)
                                                                    at zero
                                                                    (ns)
=========  ===========================================  ==========  ===========  ==========
xtalk-16a  pairs stacked and locked, clock nets above   3.310       +0.040       1,472
           the leaves at twice the spacing
xtalk-16b  repair buffers redone, no locks in the tree  3.348       not run      3,977
           stage, three times the spacing on clock,
           test and synchronizer nets
xtalk-16c  leaf pairs join their registers' region      3.288       +0.021       3,977
xtalk-16d  test tree drivers at least size 8,           3.288       +0.020       3,977
           synchronizer sources size 4
=========  ===========================================  ==========  ===========  ==========

Locking the stage pairs through the tree stage's legalizations moved the
tree builder's candidates by 0.15 to 0.35 ns on one placement (run
cts-locks), since the pair cells then legalized differently. The pairs are
therefore locked in the placement stage only, and drift by under 1 um in
the later stages. In run xtalk-16b the latest core_clk sinks were the
sample FIFO's synchronizer registers in the TDM region, whose leaf pairs
the legalizer had put 120 um outside the region. The first cell of each
drove that wire at 0.50 ns at ss. With the pairs in the region, the
latest sink is a lane register at 3.288 ns.

The glitch estimate of run xtalk-16c passed every net but one. An inv_1
that the setup repair had put into the scan_en tree held a 500 um branch to
two clock gates, at 0.791 V against the 0.697 V margin of their SCE pins
at ff. With every buffer and inverter of the test trees at size 8 or more,
and the registers that feed synchronizers at size 4, the highest estimate
fell to 0.878 of its margin (run xtalk-16d).

3 The bound as specified
========================

The review of the plan (Design Review section 7, X1) found that a probe
net kept the same capacitance at coupling factors of 2.0, 1.0 and 0.5, so
the late side had never been doubled. The check now reads a copy of the
parasitics with every coupling written doubled, and fails unless a probe
clock pin moves. On the layout of run xtalk-16d (run xtalk-16f):

======  ======  ============  ============  ============  ============  ==========
Mode    Corner  Setup quiet   Setup bound   Hold quiet    Hold bound    Failing
======  ======  ============  ============  ============  ============  ==========
func    ss      +0.604        -1.769        +0.618        +0.057        336 setup
func    tt      +2.824        +2.161        +0.278        -0.073        50 hold
func    ff      +3.374        +2.966        +0.152        -0.093        238 hold
shift   ss      +5.827        +5.361        +0.618        +0.057        none
shift   tt      +8.073        +7.810        +0.278        -0.073        50 hold
shift   ff      +9.015        +8.785        +0.152        -0.093        239 hold
======  ======  ============  ============  ============  ============  ==========

The probe, the clock pin of scan_lockup_7_440, arrives 0.34 ns later and
0.31 ns earlier at ss under the bound, with the clock nets above the
leaves at three times the spacing. The layout misses the bound by far more
than a repair could take back in this release, and the miss stays open
(project row crosstalk_delay_bound).

4 Simulated against estimated
==============================

The estimates bound the simulated peaks by far, as below (run xtalk-16c,
ss, the neighbours' own RC networks driven at their driver pins).

==============  =====  =============  ==============
Net             Held   Estimate (V)   Simulated (V)
==============  =====  =============  ==============
net428          low    0.600          0.219
net22043        low    0.499          0.162
net21994        low    0.495          0.247
==============  =====  =============  ==============

A simulation with its neighbours' networks took a median 113 s and up to
672 s of one core. Driving every coupled node of a neighbour straight by
its driver pin's ramp gave up to twice those peaks (0.176 V for 0.088 V on
a scan_en branch of run xtalk-16d), a further bound, and a 10 ps step
limit with the simulator's own tolerances cut the time to a fifth with the
same peaks to 0.1 mV. Both are in scripts/glitch_sim.py.

5 Cells by step
===============

scripts/cell_steps.py counts the placed cells, as the sign-off counts them,
by the step that added them (run cell-steps). It reproduces the sign-off's
53,067 placed cells and 613,438 um2 of release 1.5. Of its 2,258 placement
repair buffers, 1,826 drive scan data pins alone, on scan links of 385 to
750 um, and 118 served no limit or margin once timing repair had sized
their drivers. The placement stage now takes its repair buffers out after
timing repair and repairs again, which kept 2,142.

6 Not checked
=============

The ECO crosstalk repair was judged on its counts alone, and not on a
routed result, and it ran on the same misread factor. The effect of the
locks was measured on one placement.
