.. ============================================================================
.. power-86m.rst : power of the release 1.4 layout at 86.016 MHz
.. ============================================================================

=====================================
Run power-86m: Power at 86.016 MHz
=====================================

1 Run
=====

Release 1.4 serves hubs that clock core_clk at 86.016 or at 98.304 MHz, and
its power goal (at most 77.5 mW) is judged at 98.304 MHz. The figure at the
slower end was measured on the same layout (run signoff-14, final DEF
sha256 0251131a...) by the sign-off's power check alone, with the
configuration's variables set to the slower clock, at commit a1194cf:

.. code-block:: sh

   signoff run signoff/springsnail_upt.toml --only power -D core_period=11.6257 \
     -D power_run=test=workload,period_ns=11.6257 -j 4 --out build/signoff/power86

The constraints then set core_clk to 11.6257 ns (``create_clock -name
core_clk -period 11.625699997`` in the check's mode constraints), and the
workload run on the final netlist printed ``core period 11.6257 ns``. The
check passed in 576 s:

.. code-block:: text

   PASS  power        5 of 5 items passed, 576 s
   figures: power_mw=63.924

2 Result
========

The figures by class are those of ``python3 scripts/power_groups.py
build/signoff/power86 build/signoff/full``, which sums each run's instance
table to its power figure within 0.1%.

=============  ==========  ==========
Class          86.016 MHz  98.304 MHz
=============  ==========  ==========
Clock network  13.78 mW    15.31 mW
Registers      10.02 mW    10.43 mW
Combinational  11.22 mW    11.22 mW
Macros         28.91 mW    28.91 mW
Total          63.92 mW    65.86 mW
=============  ==========  ==========

The clock network and the free registers switch with the clock, 14% more
often at 98.304 MHz. The combinational logic and the macros switch with the
work, which is the same for each sample at both clocks, so their power does
not change. The workload simulated the same 5.62 ms at both clocks.

The groups by unit are listed below at both clocks, each unit's total
holding its registers, its macros with their allowance and the few other
cells that keep its name. The tree cells and gates are counted apart.

==============================  ==========  ==========
Group                           86.016 MHz  98.304 MHz
==============================  ==========  ==========
u_corr_bank                     5.818 mW    5.883 mW
u_detector                      1.036 mW    1.104 mW
u_corr_sched                    0.716 mW    0.815 mW
u_sample_fifo                   0.554 mW    0.563 mW
u_history                       0.484 mW    0.553 mW
u_solver                        0.315 mW    0.356 mW
u_picker                        0.197 mW    0.225 mW
u_apb_slave                     0.208 mW    0.208 mW
u_regs                          0.179 mW    0.194 mW
u_tdm_rx                        0.158 mW    0.158 mW
u_report_fifo                   0.057 mW    0.065 mW
u_tmpl (with its macro)         4.012 mW    4.013 mW
u_hist0 to u_hist5, each        3.18 mW     3.18 mW
u_win0, u_win1, each            3.04 mW     3.04 mW
clock tree cells                10.493 mW   11.646 mW
clock gates                     3.291 mW    3.668 mW
logic named by synthesis        5.087 mW    5.087 mW
cells added by the layout flow  6.129 mW    6.129 mW
==============================  ==========  ==========
