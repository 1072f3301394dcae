.. ============================================================================
.. signoff-18.rst : first sign-off of the release 1.8 layout
.. ============================================================================

=======================================
Run signoff-18: First 1.8 Sign-off
=======================================

The whole sign-off ran with eight jobs and ``--record`` on the main
folder's first layout of the release 1.8 RTL (commit 528d942, flow of
release 1.7, 17.5 minutes to GDS with 1,222 delay cells of the hold repair
under the crosstalk bound) in 45 minutes. Every check passed but the
mutants, and the record was written.

::

  FAIL  mutants      1 of 2 items passed, 2423 s
        fail all: 83.333 % (at least 85), 25 of 30 caught
  PASS  faults       40 of 40 items passed, 287 s
  figures: synth_cells=36849 cell_area_um2=6.5197e+05 wire_length_um=7.0666e+06
  power_mw=68.523 period_ns=10.172 setup_slack_ns=0.12187 hold_slack_ns=0.14794
  SIGNOFF FAIL springsnail_upt (not signed off): 30 passed; failed: mutants

The draw's five survivors over all modules were a report FIFO bit of
entry 12, the done flag of microphone 3, the position clamp's
``pc == P_ZLIM`` inverted, and two mutants of the new staging count:
every microphone's count written at each staged lag (survivor 2) and one
count bit stuck at 1 (survivor 32). The detector benches catch both
staging mutants and the control survivor of the copy's end (101), each
planted by hand in a copy of the RTL. In the top-level bench they change
only ring slots that a later block writes again. The bench's twelve runs
never filled the report FIFO, because the track run stood apart, so the
first survivor needed only a run that reaches entry 12. The track run
replaced first_fix at 11.6257 ns (commit 0044850, its first two bursts are
first_fix's), and the mutant check alone then passed: 26 of 30 and 18 of
20 caught, survivors 2, 25, 30 and 32 and control 94 and 101 left (657 s
with six jobs).

The project's clock report on this run's parasitics failed: core_clk
reached its sinks 3.125 to 3.478 ns after its port, over the 3.30 ns limit
(run cts-18). The reset report, the hold-buffer table (1,260 cells,
1.28% of the cell area), the supply current, scan, four-state reset and
floorplan checks passed. The layout was built again from the tree stage,
so this run's figures are not those of the release.
