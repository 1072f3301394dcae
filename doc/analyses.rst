.. ============================================================================
.. analyses.rst : timing of the known risks on the routed layout
.. ============================================================================

===================================
Springsnail-UPT Known-Risk Analyses
===================================

1 Design
========

The specification names four risks that the sign-off summary does not show
directly, and release 1.4's shorter core period adds the synchronizers'
mean time between failures (section 6). The lanes read a history or template macro every cycle, with the
read data arriving after the falling edge and the six histories spread around
the L. The accumulator loop is fixed at one cycle. In scan shift the chains
cross clock domains whose trees differ by nanoseconds. Hold at the SRAM pins
rests on a typical-only Liberty. Each risk is timed on the routed layout by
scripts/analyses.py, which ``make analyses`` runs, and each has a report in
``build/springsnail_upt/analyses``.

The script times the final DEF in OpenROAD, once for each mode, with the
functional or shift constraints and the parasitics that the sign-off run
extracted at each corner. The reports are listed below.

==================  =====  ==========  ==============================================
Report              Mode   Corners     Figures
==================  =====  ==========  ==============================================
sram_read.rpt       func   ss, ff      setup and hold of each read capture register,
                                       distances to the lanes
accumulator.rpt     func   ss          setup into each lane's accumulators
scan_crossings.rpt  shift  ff          hold at each change of clock domain along a
                                       chain, lockup latches, hold cells
sram_hold.rpt       both   ss, tt, ff  hold at the SRAM input pins
==================  =====  ==========  ==============================================

The figures of sections 2 to 5 come from the release 1.6 layout of run
signoff-16 at 10.1725 ns, timed with the parasitics of that run (``make
analyses``, then ``make analyses-doc ANALYSES_RUN=signoff-16``). Section 6
keeps the MTBF figures of release 1.5 (run signoff-15) where it says so,
and section 7 gives those of release 1.6.
Release 1.4's figures (run signoff-14), release 1.3's (run signoff-13) and
release 1.1's (run signoff-5) stand in the repository's history.

Every figure that rests on an SRAM pin is an estimate, because the SRAM
Liberty is characterized at TT, 1.8 V and 25 C only and stands in at every
corner. The read paths of section 2 and the hold figures of section 5 are
such figures.

2 History and Template Read Paths
=================================

The seven 256x32 macros (u_hist0 to u_hist5 and u_tmpl) drive their read
data after the falling edge of the port clock, and a capture register in
the macro's wrapper takes it at the next rising edge of core_clk. The path
therefore has half a period, less the delay of the port clock gate. The
capture registers feed the bank's sample register (histories) or lane 0 and
the template delay line (template port 1). The template's port 0 is the APB
read-back path into u_regs.

The read paths are given below. Slacks are in ns and distances in um,
Manhattan. "Next stage ss" is the worst setup from the capture registers to
the registers they feed. "Pins to capture" runs from the centre of the
port's dout pins to the farthest capture register, "Centre to lanes" from
the macro centre to the centroid of all lane cells, and "Centre to consumer"
from the macro centre to the farthest register fed.

.. analyses: sram_read

=======  ====  ========  ========  =======  =======  =============  ===============  ===============  ==================
Macro    Port  Setup ss  Setup ff  Hold ss  Hold ff  Next stage ss  Pins to capture  Centre to lanes  Centre to consumer
=======  ====  ========  ========  =======  =======  =============  ===============  ===============  ==================
u_hist0  1     2.912     3.928     6.005    5.545    3.179          364              772              1193
u_hist1  1     3.106     3.997     5.517    5.375    2.986          148              1259             1023
u_hist2  1     2.315     3.727     6.058    5.579    2.231          753              1798             1563
u_hist3  1     3.070     3.971     5.584    5.401    2.926          148              848              1498
u_hist4  1     3.050     3.958     5.588    5.403    2.736          140              1334             1261
u_hist5  1     2.726     3.854     5.839    5.488    3.639          347              1874             1800
u_tmpl   0     1.601     3.464     6.219    5.615    5.354          559              1452             1006
u_tmpl   1     1.496     3.374     6.335    5.643    0.907          971              1452             1397
=======  ====  ========  ========  =======  =======  =============  ===============  ===============  ==================

Generated by scripts/analyses.py from run signoff-16.

.. analyses end

The history read paths keep at least 2.315 ns of setup at ss (u_hist2).
The tightest read path is the template's port 1 (1.496 ns), then its port 0
(1.601 ns), inside the half period of 5.09 ns. Hold has about half a period
in hand on every path. The capture registers do not all stand beside the
macro pins. The placer put some of them away from the pins, up to 753 um at
u_hist2 and 971 um at the template's port 1, and the half-period path
absorbs that wire. In release 1.4 (run signoff-14) u_hist2's capture
registers stood within 169 um of its pins and kept 2.902 ns. The stage after
the capture registers has a full period and keeps 2.231 ns or more for the
histories. The template's port 1 feeds lane 0's first multiplier stage
directly, so its next stage (0.907 ns) is a multiplier path rather than a
wire.

3 Accumulator Loop
==================

Each lane adds its 32-bit product to a 40-bit accumulator every cycle, and
the first tap of a block adds to zero through an AND gate on the
accumulator's output. The setup slack at ss into each lane's acc_i and acc_q
registers is given below in ns, for every path ("Any path"), for the
accumulator feedback alone ("Loop") and for paths from product_first through
the clear select. "Loop stages" counts the cells on the worst loop path.

.. analyses: accumulator

====  =========  ========  =====  ============  ===========
Lane  Registers  Any path  Loop   Clear select  Loop stages
====  =========  ========  =====  ============  ===========
0     80         1.063     1.182  1.297         22
1     80         1.126     1.204  1.172         20
2     80         0.974     1.670  1.251         23
3     80         1.115     1.115  1.239         23
4     80         1.162     1.276  1.162         20
====  =========  ========  =====  ============  ===========

Generated by scripts/analyses.py from run signoff-16.

.. analyses end

The loop closes in every lane with at least 1.115 ns (lane 3), against
1.211 ns in release 1.5 (run signoff-15) and 0.735 ns in release 1.4 (run
signoff-14) at the same period. The worst path into the accumulators keeps
0.974 ns (lane 2). It lies on the loop only in lane 3. In lanes 0 to 2 it
starts at a product register, and in lane 4 it runs through the clear
select. The paths through the clear select from product_first keep
1.162 ns or more (lane 4).

4 Scan Shift Across Domains
===========================

The chains are ordered by domain, so only chain 7 changes domain: from the
core registers to the APB registers and from those to the TDM registers, each
through a lockup latch on the launching clock. Its last flop is a TDM
register that drives ``scan_out[7]``, which is timed against
``scan_clk_core``. The hold slacks in shift mode at ff are given below in ns.
"Position" counts the chain's cells from ``scan_in``, lockup latches
included, up to the capturing flop or port. "Hold in" runs from the launching flop to the latch's D input (or to the port),
and "Hold out" from the latch to the next flop's scan input. "Hold cells"
counts hold buffers and delay cells on both paths.

.. analyses: scan_crossings

=====  ========  ===========  =================  =======  =======  ========  ==========
Chain  Position  Domains      Lockup latch       Cell     Hold in  Hold out  Hold cells
=====  ========  ===========  =================  =======  =======  ========  ==========
7      442       core to apb  scan_lockup_7_440  dlxtn_2  0.562    25.779    0
7      531       apb to tdm   scan_lockup_7_528  dlxtn_4  0.368    24.973    0
7      1043      tdm to core  none               -        0.645    -         0
=====  ========  ===========  =================  =======  =======  ========  ==========

Generated by scripts/analyses.py from run signoff-16.

.. analyses end

The chains took two lockup latches and no hold cell at the changes of
domain. "Hold out" is about half a scan period, because the latch opens only
on the low phase of the launching clock. The tightest figure is therefore a
path into a latch, within one domain. It is the path from the APB registers
into scan_lockup_7_528 (0.368 ns), where run signoff-15 had 0.328 ns. The
hold-buffer table of run signoff-16 places 23 cells in shift mode between
core registers (22 in run signoff-15), on paths that stay in one domain.

5 Hold at the SRAM Pins
=======================

The SRAM hold checks take the SRAM's typical hold times at every corner. The
derates below come from the environment constraints and apply in both modes.

===========  ==========  ==========
Cells        Early       Late
===========  ==========  ==========
Library      0.95        1.05
SRAM macros  0.90        1.10
===========  ==========  ==========

The worst hold slack at the address, data, mask and select pins of each
macro is given below in ns. All of these figures are estimates.

.. analyses: sram_hold

=======  =======  =======  =======  ========  ========  ========
Macro    func ss  func tt  func ff  shift ss  shift tt  shift ff
=======  =======  =======  =======  ========  ========  ========
u_hist0  1.017    0.554    0.366    1.017     0.554     0.366
u_hist1  1.146    0.619    0.413    1.146     0.619     0.413
u_hist2  1.154    0.589    0.382    1.154     0.589     0.382
u_hist3  2.160    1.138    0.723    2.160     1.138     0.723
u_hist4  1.254    0.700    0.463    1.254     0.700     0.463
u_hist5  1.352    0.742    0.482    1.352     0.742     0.482
u_tmpl   0.747    0.392    0.256    0.747     0.392     0.256
u_win0   0.985    0.485    0.316    0.985     0.485     0.316
u_win1   0.981    0.483    0.314    0.981     0.483     0.314
=======  =======  =======  =======  ========  ========  ========

Generated by scripts/analyses.py from run signoff-16.

.. analyses end

The tightest pin is ``u_tmpl.u_sram/addr1[0]`` at ff (0.256 ns), driven by
the scheduler's template address, and the tightest history pin is
``u_hist0.u_sram/addr0[6]`` at ff (0.366 ns), driven by the history's write
lag. In run signoff-15 they were ``u_tmpl.u_sram/addr1[0]`` (0.268 ns) and
``u_hist0.u_sram/addr1[3]`` (0.377 ns). The two modes give the same
figures, because the macro inputs are launched and captured on the same
tree in both.

6 Synchronizer MTBF
===================

Every crossing of the specification's crossing list passes through a
two-stage synchronizer (upt_sync), and every reset port through a reset
synchronizer (upt_reset_sync). After scan insertion both stages are scan
flops. A first stage that captures a changing input resolves in the time
that its path to the second stage leaves, and its mean time between
failures is

::

   MTBF = exp(t_r / tau) / (T_w * f_clk * f_data)

with ``tau`` and ``T_w`` the resolution time constant and capture window of
the first-stage cell, ``f_clk`` the capturing clock and ``f_data`` the
highest average edge rate of the synchronized signal. The failure rates of a
synchronizer's bits are added. ``t_r`` is the setup slack of the path from
the first to the second stage on the routed layout, at each corner with its
extracted parasitics, plus the difference between the constraint period and
the core period evaluated. The slack already takes off the clock-to-output
and setup times, the wire, the skew after pessimism removal, the derates and
the setup uncertainty.

6.1 Cell characterization
-------------------------

The Liberty gives neither ``tau`` nor ``T_w``. Each first-stage cell is
extracted from the kit's layout with all its capacitance, checked to have
the ports, in order, and the transistors, on the same nets, of the kit's
netlist, and simulated with the kit's transistor models. The kit's netlist
itself is not used, because it has no parasitics and switches 1.3 to 2.0
times faster than the Liberty. A bisection on the data-to-clock offset finds
the metastable point, and the clock-to-output at distances ``d`` of 0.3 to
100 fs from it is fitted to ``t_cq = t_0 - tau * ln(d)``. The window is
``T_w = 2 * exp((t_0 - t_cq0) / tau)``, where ``t_cq0`` is the
clock-to-output of a capture well before the edge. The clock slew is
0.079 ns and the load 4.6 fF, both Liberty table points.

In the release 1.5 layout the first stage of every synchronizer is the cell
sdfrtp_1, except that of u_apb_slave.u_ack_sync, which resets to 1 and uses
sdfstp_1. The sdfrtp_2 and sdfstp_2 cells of release 1.4 are no longer first
stages, so only these two cells are characterized. The fitted figures are
given below for each cell and corner, as the larger ``tau`` and the larger
``T_w`` of the rising and falling captures. "Ratio" is the Liberty
clock-to-output over the extracted cell's at the same slew and load, over
both captures.

=========  ======  ========  =========  ============
Cell       Corner  tau (ps)  T_w (ps)   Ratio
=========  ======  ========  =========  ============
sdfrtp_1   ss      186.5     91.9       1.10 to 1.15
sdfrtp_1   tt      74.4      36.1       0.92 to 0.94
sdfrtp_1   ff      38.2      16.0       0.83 to 0.85
sdfstp_1   ss      243.3     80.3       1.12 to 1.13
sdfstp_1   tt      78.3      82.6       0.95 to 0.99
sdfstp_1   ff      38.9      63.9       0.89
=========  ======  ========  =========  ============

Corners are ss at 1.60 V and 100 C, tt at 1.80 V and 25 C, and ff at
1.95 V and -40 C. The Liberty is up to 15% slower than the extracted cells
at ss and up to 17% faster at ff. Stretching ``tau`` and ``T_w`` by the ss
ratio lowers the ss figures of section 6.3 by 1.8 to 8.6 decades (its
"Stretched" column). The set-type cell resolves about 30% more slowly at ss
than the reset-type cell.

6.2 Edge rates
--------------

The edge rates are bounds that the RTL and the handshakes of the
specification give for any input sequence, at the 98.304 MHz core clock,
and they hold at 86.016 MHz as well. They are listed below.

=================  ==========  ===========================================================
Signal             Edges/s     Bound
=================  ==========  ===========================================================
write_gray, each   614.4 k     a step takes a whole frame (80 bclk cycles at least), and a
bit                            restart clears the pointer at most once between steps
read_gray, each    614.4 k     as the write pointer, because no frame is read before it
bit                            is written
wr_live            24.58 M     falls on a frame sync edge out of place, possible every
                               second bclk cycle, and rises in the next cycle
wr_clear           16.38 M     rises after the hold is seen at two bclk edges and falls
                               after one
rd_hold            44.51 M     one edge for each edge of wr_live, and two per core reset
req_n              16.67 M     two edges per 6 pclk cycles: a transfer back to back takes
                               8, a request refused at a core reset 6, and one cut by
                               presetn 8 or more
ack                16.67 M     rises once per request and falls when req_n is seen high
core_in_reset      19.93 M     two edges per core reset, which holds it for 80 ns and two
                               core cycles
irq_level          36.60 M     falls only after an executed transfer or a core reset
core_rst_n         12.50 M     one release per minimum reset of 80 ns
presetn            12.50 M     one release per minimum reset of 80 ns
tdm_rst_n          6.14 M      one release per minimum reset of 162.76 ns
=================  ==========  ===========================================================

In streaming the pointers change far more slowly, at 96 kHz for bit 0 and
48 kHz for bits 1 and 2, and the stream levels change only at a restart.

6.3 Results
-----------

The specification (section 7.5) requires an MTBF of at least 10^6 years for
each synchronizer and a summed failure rate of at most 1e-5 per year for all
of them, both at 98.304 MHz and ss. The MTBF of each synchronizer at its
worst corner, which is ss for every one, is given below in years as a power
of ten. The core-clock captures are given at both core clocks. The figures
come from the release 1.5 layout of run signoff-15, timed with the
parasitics of that run. "Stretched" repeats the MTBF with ``tau`` and
``T_w`` multiplied by the Liberty ratio at ss (section 6.1). No path here
ends at an SRAM pin.

==========================  ====  ==========  ========  ======  ========  ========  =========
Synchronizer                Bits  From        To        Clock   t_r (ns)  MTBF      Stretched
                                                        (MHz)
==========================  ====  ==========  ========  ======  ========  ========  =========
u_sample_fifo.u_state_sync  2     tdm_bclk    core_clk  98.304  8.420     10^7.0    10^4.7
u_sample_fifo.u_state_sync  2     tdm_bclk    core_clk  86.016  9.873     10^10.5   10^7.8
u_regs.u_req_sync           1     pclk        core_clk  98.304  8.437     10^7.5    10^5.1
u_regs.u_req_sync           1     pclk        core_clk  86.016  9.890     10^10.9   10^8.3
u_core_reset_sync           1     core_rst_n  core_clk  98.304  8.416     10^7.5    10^5.7
u_core_reset_sync           1     core_rst_n  core_clk  86.016  9.869     10^11.0   10^8.8
u_sample_fifo.u_write_sync  3     tdm_bclk    core_clk  98.304  8.425     10^8.4    10^6.1
u_sample_fifo.u_write_sync  3     tdm_bclk    core_clk  86.016  9.878     10^11.9   10^9.2
u_apb_slave.u_ack_sync      1     core_clk    pclk      50.000  18.083    10^20.0   10^16.2
u_apb_slave.u_state_sync    2     core_clk    pclk      50.000  18.015    10^29.5   10^25.2
u_apb_reset_sync            1     presetn     pclk      50.000  18.015    10^30.2   10^26.2
u_sample_fifo.u_hold_sync   1     core_clk    tdm_bclk  24.576  38.075    10^76.6   10^68.0
u_tdm_reset_sync            1     tdm_rst_n   tdm_bclk  24.576  38.069    10^77.5   10^69.2
u_sample_fifo.u_read_sync   3     core_clk    tdm_bclk  24.576  38.076    10^78.0   10^69.4
==========================  ====  ==========  ========  ======  ========  ========  =========

The layout meets both bounds. At 98.304 MHz the lowest MTBF is 10^7.05
years (u_sample_fifo.u_state_sync) and the summed failure rate is 1.56e-7
per year. At 86.016 MHz, which is not judged, the lowest is 10^10.49 years
for the same synchronizer and the summed rate is 5.66e-11 per year.

The APB request synchronizer was the weakest crossing of release 1.4, at
10^1.7 years at 98.304 MHz. Its first stage was a set-type cell (sdfstp_2),
because the request copy reset to 1, and its output also drove the scan
input of a report FIFO flop 348 um away (0.089 pF), which took its
clock-to-output at ss to 1.050 ns. In release 1.5 the first stage is a
reset-type sdfrtp_1 and its scan successor is its own second stage, so
``t_r`` grows by 0.40 ns and the synchronizer reaches 10^7.5 years. Its
figures at ss are compared below.

==========================  ============================  ============================
Figure                      Release 1.4 (run signoff-14)  Release 1.5 (run signoff-15)
==========================  ============================  ============================
First-stage cell            sdfstp_2 (set type)           sdfrtp_1 (reset type)
Scan successor              report FIFO flop, 348 um      second stage
t_r at 98.304 MHz (ns)      8.035                         8.437
MTBF at 98.304 MHz          10^1.7                        10^7.5
MTBF at 86.016 MHz          10^4.4                        10^10.9
==========================  ============================  ============================

Release 1.5 changes the crossings in three ways. The request is carried
active low (req_n), so that the core's synchronizer resets to 0 and its
first stage is a reset-type cell. The two stages of every synchronizer are
placed side by side and chained as scan neighbours, with the second stage
as the first stage's scan successor (Floorplan and Clocking, sections 7
and 8). Each first stage's net is held from repair once the chains exist,
so that no buffer is put between the stages.

The stretched figures are a bound on the model and not the result. At
98.304 MHz they put three core-clock captures below 10^6 years:
u_sample_fifo.u_state_sync at 10^4.7, u_regs.u_req_sync at 10^5.1 and
u_core_reset_sync at 10^5.7. u_sample_fifo.u_write_sync stays just above,
at 10^6.1. The check judges the fitted figures, as the specification
defines the MTBF, so the layout meets the bound only on the fitted ``tau``
and ``T_w``. The three stretched misses are a known weakness of the model,
listed here, and they are not a pass.

6.4 Checks
----------

``make sync-mtbf`` runs scripts/sync_mtbf.py on
``build/springsnail_upt/6_final.def`` with the parasitics of the full
sign-off run, and writes ``build/springsnail_upt/sync_mtbf/sync_mtbf.rpt``.
It holds the layout to the two MTBF bounds of the specification (section
7.5), which the make target passes as ``--min-years 1e6 --max-rate 1e-5``.
The check fails when a synchronizer lies below the first bound, or when the
failure rates of all synchronizers add up to more than the second. Both are
judged at 98.304 MHz, with captures on pclk and tdm_bclk at their own
clocks. Each synchronizer is taken at its worst corner, which has been ss
for every one, so the check is never looser than a judgement at ss alone.
The report is still written when a bound fails. Its crossing table marks
each synchronizer as met, FAIL or not judged, and a table of the two bounds
precedes the closing verdict line. The figures at 86.016 MHz stay beside
them and are not judged.

``make signoff`` runs the check as its last step, after the sign-off run
whose parasitics it reads, with as many simulator runs at a time as the
sign-off run has jobs (8 by default). The cell characterization does not
depend on the layout, and each simulator run takes one thread. On the
release 1.4 layout the check took 7.3 to 9.4 minutes at 8 runs at a time,
depending on the machine's other load (66 s of layout timing, then 27
decks of about 95 s each), against about 25 minutes at 3, with the same
figures in the report. On the release 1.5 layout of run signoff-15, with
two first-stage cells, it took 8.3 minutes at 4 runs at a time, alongside
that sign-off run at 8 jobs (86 s of layout timing, then 15 decks in
409 s). Nothing is cached, so every run extracts and simulates its cells
again.

The first stages are found by their register names inside upt_sync and
upt_reset_sync, and each source by the timing path into the first stage.
The edge rates of section 6.2 are kept by signal name. Release 1.4 names
the request register req, which the script reads as req_n with the same
bound, so the layouts of both releases can be checked. The script fails,
and writes no report, in the cases below:

- a synchronized signal without an edge rate, or a signal of section 6.2
  that reaches no synchronizer;
- a first stage whose input comes from more than one startpoint, through a
  cell other than a buffer or an inverter, or from a register on its own
  capturing clock;
- an extraction that does not end normally or writes no extraction file in
  the work folder, or an extracted cell that differs from the kit netlist in
  its ports, their order or its transistors, or holds no capacitance;
- an extracted clock-to-output outside 0.8 to 1.25 times the Liberty;
- a simulator deck that does not run to its end, or a run that ends with
  the output unresolved;
- a fit with too few points, or one that is not logarithmic or bends.

Earlier versions were seen to fail on a kit netlist with a transistor
removed, on one with two ports swapped, on a cut cell layout, on a Liberty
ratio limit set below the ss figures, and on simulator outputs whose runs
ended before the cell resolved. The present version was seen to fail on a
copy of the release 1.4 layout with the request synchronizer's first stage
moved to the request register's input net (6 startpoints and 7 gates in its
input cone), and on stage dumps with a gate added to that cone, without the
wr_clear synchronizer, with the request register renamed, and with a source
moved to the capturing clock.

The bounds were run on the release 1.4 layout of run signoff-14, whose
request synchronizer has a set-type first stage. The runs are listed
below. The last one passes only because its bounds are far looser than the
specification's, and shows the passing path.

==============  ==============  ===========  ===============  ========================
MTBF bound      Rate bound      Lowest MTBF  Summed rate      Result
(years)         (per year)      (years)      (per year)
==============  ==============  ===========  ===============  ========================
10^6            1e-5            10^1.74      0.0184           FAIL on both bounds
10              0.01            10^1.74      0.0184           FAIL on the summed rate
10              0.1             10^1.74      0.0184           PASS
==============  ==============  ===========  ===============  ========================

The first run, with the specification's bounds, ends as follows::

   sync_mtbf: lowest synchronizer MTBF 10^1.74 years (u_regs.u_req_sync) at 98.304 MHz, bound 10^6.00
   sync_mtbf: summed failure rate 0.0184 per year at 98.304 MHz, bound 1e-05
   sync_mtbf: FAIL: u_regs.u_req_sync below 10^6.00 years; summed failure rate 0.0184 per year above 1e-05

In its report the request synchronizer's line at 98.304 MHz is marked
FAIL and every other judged line is met. A copy of the same layout and
parasitics with the request register renamed req_n gave the same figures.

On the release 1.5 layout of run signoff-15 the check passes with the
specification's bounds, and every judged line of its crossing table is met.
It ends as follows::

   sync_mtbf: lowest synchronizer MTBF 10^7.05 years (u_sample_fifo.u_state_sync) at 98.304 MHz, bound 10^6.00
   sync_mtbf: summed failure rate 1.56e-07 per year at 98.304 MHz, bound 1e-05
   sync_mtbf: PASS

7 Crosstalk and Glitch
======================

From release 1.6 the specification bounds crosstalk delay and glitch
(section 12 there), and ``make signal-integrity`` checks both on the final
DEF (scripts/signal_integrity.py). It is a step of ``make signoff``. The
figures of sections 7.1 to 7.3 are from run si-17, on the release 1.7
layout of run signoff-17 with the parasitics of a sign-off run of the same
DEF, and those of release 1.8 are given in section 7.4.

7.1 Crosstalk delay
-------------------

Each mode and corner is timed three ways: quiet, with the couplings
grounded as the sign-off reads them; under the full reading, with every
coupling at a factor of 3 on late arrivals and 0 on early ones; and under
the windowed reading of the specification, section 12.1, which counts a
neighbour only where its switching window under the full reading can meet
the victim's, at 1 + min(victim's slowest ramp over the neighbour's
fastest, 2) late and 0 early. Setup under both readings leaves out the
crosstalk of the common clock path from the reconvergence credit. The
worst slacks are listed below (ns), with the endpoints that fail under the
windowed reading.

======  ======  ======  =======  =======  =====  ======  =======  ==========
Mode    Corner  Setup   Setup    Setup    Hold   Hold    Hold     Failing
                quiet   full     bound    quiet  full    bound
======  ======  ======  =======  =======  =====  ======  =======  ==========
func    ss      +0.642  -4.241   -3.876   0.635  +0.054  +0.255   1,844 setup
func    tt      +2.774  +1.442   +1.732   0.287  -0.069  -0.004   1 hold
func    ff      +3.334  +2.527   +2.857   0.155  -0.091  -0.054   4 hold
shift   ss      +4.783  +2.305   +2.324   0.635  +0.054  +0.220   none
shift   tt      +7.516  +6.103   +6.111   0.287  -0.069  -0.020   1 hold
shift   ff      +8.709  +7.815   +7.819   0.155  -0.091  -0.066   4 hold
======  ======  ======  =======  =======  =====  ======  =======  ==========

The layout misses the bound on setup by far. The windows leave 0.46 pF of
622 pF of counted coupling apart at func ss, because a data net's window
runs from its earliest to its latest arrival and spans most of the
period, and 93% of the counted couplings take a factor above 2, because
fast drivers sit beside slow long wires. The worst paths are the bank's
sample multiplexer (read_mic to sample) and a history memory select
(corr_sched state to u_hist3 csb0), both long wires across the core. The
reconvergence credit taken off on the worst setup path is 0.237 ns.

The register unit's read path is no longer the worst. With its decode and
gather steps (specification, section 7.2), every read part but the report
head keeps more than 0.5 ns under the doubled bound on the layout of run
regs-split. The report part, which gathers the FIFO's head multiplexer
into a register 910 um away, still misses the windowed bound by 2.7 ns
(Design Review section 8, Y2).

Hold under the bound is repaired by the stage of the specification,
section 12.6. Before it the ECO stage's layout missed hold by 0.155 to
0.202 ns at 665 endpoints, nearly all scan inputs of chain hops whose
capture clock runs far from their launch. The stage put one delay cell at
each (397 buf_1, 228 clkdlybuf4s15_1, 36 clkdlybuf4s25_1 and 4
dlygate4sd3_1). On the final layout up to four endpoints a mode and corner miss,
by up to 0.066 ns, from the new cells' own coupling and the wires that the
router moved for them.
The stage runs once.

7.1.1 Simulated crosstalk delay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bound was checked against ngspice on release 1.6's layout, on every
stage of its ten worst setup paths at ss and ten worst hold paths at ff
under the doubled bound of that release, functional mode
(scripts/xtalk_delay_sim.py, run xtalk-delay-16). A stage runs from its
driver's input pin through the extracted net to the next cell's input,
with the kit's driver netlist and each coupled neighbour as an ideal ramp
at its fastest edge, swept across the edge in steps of a quarter of the
victim's transition. 104 of 167 stages at ss and 69 of 114 at ff agree
with the timer's quiet delay within 15%, and all within 35%. The slack
that each path loses is listed below (ns, reconvergence credit left out).

=====  =====  ==============  ==============  ============
Check  Paths  Doubled bound   Simulated       Ratio
=====  =====  ==============  ==============  ============
Setup  10     1.981 to 2.593  3.189 to 4.298  1.59 to 1.74
Hold   10     0.294 to 0.411  0.374 to 0.614  1.27 to 1.50
=====  =====  ==============  ==============  ============

Every path loses more than the doubled bound counts, from neighbours faster
than the victim. The late factor of the windowed reading covers the setup
paths by a linear estimate (0.84 to 0.95 of it), but the early factor of 0
does not cover a faster neighbour switching with the victim, and the hold
paths come to 0.88 to 1.14 of the bound. The simulation takes every
neighbour at once at its fastest edge, so its figures are upper bounds. It
was not run on the windowed reading or on the release 1.7 layout.

7.2 Glitch
----------

The glitch-critical nets of the specification, section 12.2, number 2,684
clock nets (1,317 of them the leaves that reach register clock pins), 283
reset nets, 30 synchronizer nets and 560 nets of the scan_en and test_mode
trees.
The highest estimate of each kind is listed below against the margin of the
receiver that it reaches, at ff, where every kind is worst.

==============  ======================================  =====  ============  ==========  ======
Kind            Net                                     Held   Estimate (V)  Margin (V)  Share
==============  ======================================  =====  ============  ==========  ======
Clock tree      clknet_leaf_35_core_clk                 low    0.337         0.712       0.47
Clock leaf      u_report_fifo.g_entry[6].u_gate_entry   high   0.468         1.009       0.46
                _1_leaf_clk
Reset tree      reset_tree_core_clk_l4_2_out            low    0.407         0.706       0.58
Synchronizer    net1385 (u_apb_slave.u_state_sync       low    0.492         0.695       0.71
                input)
Test trees      net194 (scan_en to report FIFO clock    low    0.612         0.697       0.88
                gates)
==============  ======================================  =====  ============  ==========  ======

Every estimate stays under its margin, and 118 nets, the ten highest and
every one over half its margin (87 at ff, 31 at ss), were simulated in
ngspice with each neighbour driven at its coupled nodes by its driver
pin's ramp. The ten highest estimates are listed below, all scan_en
branches to clock gate and register SCE pins at ff, held low against a
margin of 0.688 to 0.706 V.

==========  ============  =============  ===========
Net         Estimate (V)  Simulated (V)  Margin (V)
==========  ============  =============  ===========
net194      0.612         0.412          0.697
net146      0.592         0.290          0.697
net22004    0.587         0.334          0.697
net3        0.581         0.303          0.706
net22003    0.580         0.281          0.697
net438      0.578         0.323          0.688
net300      0.574         0.420          0.697
net21994    0.574         0.234          0.697
net195      0.572         0.318          0.697
net302      0.570         0.330          0.697
==========  ============  =============  ===========

The highest simulated peak is 0.420 V (net300), 0.60 of its margin, and
the simulated peaks are 0.18 to 0.73 of their estimates. No receiver output
flipped in any simulation.

7.3 What the method leaves out
------------------------------

- Couplings under the extraction's threshold of 0.1 fF are not kept as
  couplings, so they are never doubled or counted as neighbours. An extraction at 0.01 fF
  finds 8% more coupling and raises the glitch estimates by 5 to 27%,
  which takes net194 to 1.027 of its margin at ff (Design Review section
  7, X3).
- A neighbour whose edge is much faster than the victim's can push the
  victim's edge by more than a doubled coupling counts.
- The SRAM macros' pins have no cell netlist, so their margin is taken from
  the standard cells, and the macros' own wiring under their obstructions is
  not in the parasitics.
- The glitch estimate and the simulations take every neighbour at its
  fastest edge, all at once, with no timing windows. Supply noise is left
  out, and so is noise arriving at the driver's own input.
- The DC noise margin ignores a glitch's width, which is conservative for
  glitches shorter than the receiver's delay.

7.4 Release 1.8
---------------

The step of ``make signoff`` in the fresh clone of run release-1.8 read the
release 1.8 layout with that run's sign-off parasitics. Its timing is
listed below (ns), as in section 7.1.

======  ======  ======  =======  =======  =====  ======  =======  ==========
Mode    Corner  Setup   Setup    Setup    Hold   Hold    Hold     Failing
                quiet   full     bound    quiet  full    bound
======  ======  ======  =======  =======  =====  ======  =======  ==========
func    ss      +0.808  -4.076   -3.779   0.530  +0.031  +0.182   3,463 setup
func    tt      +2.616  +1.175   +1.571   0.283  -0.118  -0.054   1 hold
func    ff      +3.280  +2.402   +2.811   0.152  -0.109  -0.071   8 hold
shift   ss      +4.094  +1.031   +1.071   0.530  +0.031  +0.132   none
shift   tt      +7.172  +5.438   +5.458   0.283  -0.118  -0.085   4 hold
shift   ff      +8.493  +7.457   +7.464   0.152  -0.109  -0.092   14 hold
======  ======  ======  =======  =======  =====  ======  =======  ==========

The windows leave 0.76 pF of 729 pF of counted coupling apart at func ss,
94% of the counted couplings take a factor above 2, and the reconvergence
credit taken off the worst setup path is 0.526 ns. The hold repair put
1,324 delay cells in, and up to 14 endpoints a mode and corner miss
afterwards, by up to 0.092 ns.

The glitch check read 3,853 glitch-critical nets at 0.001 fF. Every
estimate stays under its margin but those of ten scan_en branches held low
at ff, which reach clock gate and register SCE pins: 0.702 to 0.801 V
against margins of 0.688 and 0.697 V (net334 at 1.16 of its margin). Of
the 211 nets simulated, the highest peak is 0.505 V (net254), 0.72 of its
margin, and the ten whose estimates miss peak at 0.327 to 0.505 V.
The spacing check fails on five of those nets (net334 with 209 um of wire
closer than the wide rule), and 78 nets over its limit are excused by
their estimates.

8 Checks
========

The script fails, and writes no report, when a file, a dump line or a figure
cannot be read. This covers a chain list that does not run from ``scan_in[i]``
to ``scan_out[i]`` with its stated flop count, an OpenROAD session that ends
in error or times out, a dump line that no reader takes, a dump without its
closing line, a macro or lane without one of its figures, a count of macros
other than seven and nine, and an SRAM derate missing from the environment
constraints. A report whose worst slack is negative fails too, and is still
written.

It was seen to fail on four bad inputs, each a changed copy in a folder of
its own:

- a chain list whose last line was cut short (``scan_chains.txt:8: not a
  chain line``);
- a timing dump with a stray accumulator line (``unparsed line 5``);
- a timing dump without its accumulator lines (``lane 0 has no any path``);
- a timing dump with lane 3's loop slack set to -0.100 ns (the accumulator
  report ends in ``FAIL``, the others pass, and the exit status is 1).

9 Refreshing
============

``make analyses`` times ``build/springsnail_upt/6_final.def`` with the
parasitics of the full sign-off run, and with a placement estimate when
there are none, which every report then states. ``make analyses-doc
ANALYSES_RUN=NAME`` rewrites the tables above from the dumps of the last
analyses run and names the run under each one. The sentences between the
tables are written by hand and must be checked against the new figures.
