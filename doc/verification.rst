.. ============================================================================
.. verification.rst : top-level testbench, runs and results
.. ============================================================================

==========================
Top-Level Verification
==========================

1 Testbench
===========

The top-level testbench ``springsnail_upt_tb`` holds one instance ``dut`` of
``springsnail_upt`` with its parameter defaults. It was written from the
specification alone, and every report that the block gives is compared with
the report that the reference model predicts for the same stimulus.

The bench drives core_clk at the period given by ``+period_ns`` (11.6257 ns
by default), tdm_bclk at 40.6901 ns with the high phase set by ``+duty``
(50% by default) and pclk at 20 ns, each from a random phase. Every reset is
applied at exactly its minimum length from the specification (section 2.2).
``scan_en`` and ``scan_in`` are held at 0, and so is ``test_mode`` except in
the last part of the registers run.

The TDM driver launches ``tdm_fsync`` and ``tdm_sdata`` from the falling bclk
edge, after a random delay of 2.0 to 9.0 ns at each edge. Each frame carries
the case's six samples in bits 31:16 of slots 0 to 2, random bits elsewhere,
and a frame sync of a random length from 1 to 32 cycles. The stream starts
only after the registers are set, so that the case's first frame is the first
one after the restart from BANK_EN.

The APB3 master changes its inputs 1.0 to 9.0 ns after the pclk edge and
gives up a transfer that sees ``presetn`` low. The bench's processes take the
bus in order of arrival. While a case runs, a reader waits for ``irq``, reads
IRQ_STATUS, REPORT0 to REPORT2 and writes REPORT_POP until the FIFO is empty.

At frame 272 of every case, after the first block and before priming is
over, the bench reads STATUS and expects the stream live and nothing primed
or armed. At frame 400, before the first trigger, it expects priming over,
nothing captured or solving, and armed equal to DET_EN. At the end it expects
the tracking bit that the model gives.

In the first_fix and track runs the bench also reads STATUS every 5 us from
frame 400. CAPTURING lasts until the picker has read the windows, and an idle
solver takes the arrivals at once, so after CAPTURING falls the bench expects
SOLVING or a new report within 1 us. That allows for the picker's last
interpolation and is a third of one window sweep. The workload is not polled,
to keep its activity, and a case with stream events is not, because a restart
abandons a capture.

A case can also stop core_clk for a whole number of frames while the TDM
stream goes on. The bench holds the APB bus during the stop, because a
transfer would time out while the core cannot answer it. A case can read
STATUS at a given frame and expect the stream live and not yet primed.

A run ends with the line ``BENCH PASS``. A failed check prints ``BENCH FAIL``
with the expected and received values and the time, and calls ``$error``. A
watchdog ends every run at 40 ms of simulated time unless ``+watchdog_ms``
sets another limit.

2 Cases
=======

The reference model writes each case as a template, register writes, per-frame
samples of the six microphones, stream events and the expected reports. The
pen sends a Hann-windowed chirp from 25 to 55 kHz. The model refuses a case
whose reports depend on the frame at which a disturbed stream restarts, or
on the lane count (4 or 5), so x, y, z, quality and status are compared
exactly. The trigger lag counts the frames written since the last core
reset, so it is checked within a range that takes each restart at its
earliest and latest frame. A restart loses the frame under way only when
its six samples were not yet complete.

The model also refuses a case whose reports stray from the true pen position.
Every report must lie within 5 mm of the pen in x, y and z, and a first fix
(status bit 6) within 1 mm in x and y.

A case ends 24 frames after its last capture can complete, which is STOP
lags after the correlation peak at the nearest microphone, since the trigger
comes no later than that peak. The cases program their own detector settings.
They are listed below.

=========  ======  =========  ========  ======  =======  ====  =======
Case       Frames  MAG_SHIFT  NF_SHIFT  THRESH  PRIME    STOP  HOLDOFF
=========  ======  =========  ========  ======  =======  ====  =======
workload   1064    21         4         3.0     32       128   700
first_fix  933     21         4         3.0     32       128   200
resets     1505    21         4         3.0     32 or 1  128   200
track      4836    21         4         3.0     32       128   200
stall      565     21         4         3.0     32       80    200
=========  ======  =========  ========  ======  =======  ====  =======

The stall case adds a 40 kHz tone of 3,000 LSB at microphone 2, inside the
template's band, which fades out by frame 150. Every lag of that microphone
stays above threshold through the others' priming, so its noise-floor
updates run from frame 330 to 361, while the other microphones finish at
frame 287. The model refuses the case unless the STATUS read at frame 346
falls at least 8 frames inside that span for every restart frame and lane
count. Its four core_clk stops of three frames each start at frames 200,
209, 218 and 227, at four successive values of the FIFO read pointer, and
each leaves three frames waiting in the four-frame FIFO. They come before
the first block, so the history only has to keep every frame. With the pen
near the centre of the tablet the arrivals spread over 50 lags, so STOP 80
suffices.

The reset values of DET_SCALE, DET_PRIME and DET_STOP are not used. In a
trial with them the model missed the second of two bursts 800 frames apart,
whose direct path was weaker than an echo, and a priming of 1,024 lags would
add 5 ms to every run.

3 Runs
======

The sign-off runs the bench once for each entry below. Each run covers the
findings of the design review named in the last column.

=========================================  ===========================================================  ==============
Plusargs                                   Checks                                                       Findings
=========================================  ===========================================================  ==============
+test=workload                             sustained traffic with a burst every 800 frames at most,     O4, R2, R3
                                           its report; an echo over a path 0.7 m longer
                                           gives no second report; PERF_SNAP, BUSY_SNAP,
                                           BLOCKS_SNAP, ``FIGURE block_cycles``, ``FIGURE
                                           lanes`` and ``FIGURE block_turnaround_cycles``, 0 to
                                           10 cycles of turnaround; no OVERRUN
+test=first_fix +duty=55                   first fix after reset at z = 0, then the pen at z = 1 mm     O2, R1, R2
                                           tracked, solved in x and y alone below the determinant
                                           floor (status bit 4); each capture held until the
                                           solver takes it; duty 55%
+test=resets +duty=45 +seed=2              a burst with detection off, core reset 1 ms after it         O1, L1, R4,
                                           and one-lag priming: no report; 24 resets (core, TDM,        R5
                                           all three) swept over the cycles of a frame transfer;
                                           core reset and early frame sync at seed offsets; TDM
                                           reset inside a burst: no report; first fix at z = 5 mm
                                           with all six arrivals and the direct path weaker than
                                           an echo 30 mm longer, tracker bypassed (TRACK_EN 0);
                                           duty 45%
+test=registers +seed=3                    ID, CAPS and every reset value; every read-write register    L2
+verilator+rand+reset+2                    both ways; write-only reads 0; read-only writes,
                                           unmapped addresses, template access with BANK_EN
                                           set and every access during core reset give pslverr;
                                           template load and read back; empty report FIFO;
                                           each reset alone and all three together in traffic,
                                           with an access in the first cycle after each; RESTART
                                           and ``irq`` masked, enabled and cleared; in test mode
                                           (``test_mode`` 1, ``scan_en`` 0) all three resets,
                                           register writes and reads, an APB reset that keeps
                                           them, a core reset that clears them and refuses
                                           access while it lasts, the stream live before and
                                           after a TDM reset; random start state
+test=apb_resets +seed=1                   each reset at every core cycle (0 to 16) and pclk cycle      L2
                                           (0 to 8) of a read and of a write, two rounds: correct
                                           data or pslverr, no other register changed, a core
                                           reset leaves reset values
+test=apb_resets +seed=2                   the same with other phases                                   L2
+test=stall +seed=4                        four core_clk stops of three frames before the first block:  O1, L1
                                           no frame lost (report lag within its spread of 1);
                                           microphone 2 held above threshold through priming:
                                           STATUS live and not primed at frame 346; first fix
                                           at z = 0
=========================================  ===========================================================  ==============

The run below takes about as long as the seven above together. Up to
release 1.7 it was run apart. From release 1.8 it is one of the twelve, at
11.6257 ns in the place of first_fix there, because it alone fills the
report FIFO, which a mutant of the sign-off's draw in entry 12 needs, and
its first two bursts are first_fix's.

=========================================  ===========================================================  ==============
Plusargs                                   Checks                                                       Findings
=========================================  ===========================================================  ==============
+test=track                                17 bursts 260 frames apart, the pen tracked at z = 1 mm      O2, R1
                                           with the reader held off: 16 reports in order,
                                           OVERFLOW, the seventeenth dropped, the report count
                                           after every pop; then the empty
                                           FIFO reads 0 and a pop of it does nothing; each
                                           capture held until the solver takes it
=========================================  ===========================================================  ==============

4 Results
=========

Every run was made on the RTL with the kit's SRAM macro models and the
sky130_fd_sc_hd cell models, in Verilator 5.046 (``--binary --timing``, two
states) and in the four-state simulator (macros starting unknown). The
results are listed below. Before its test-mode part was added, the registers
run was also made in the four-state simulator from a random two-state start
of the design.

=========================================  =========  =========  =========  ==================
Run                                        Simulated  Verilator  4-state    Result
=========================================  =========  =========  =========  ==================
+test=workload                             5.6 ms     3.1 s      1.6 s      pass, 1 report
+test=first_fix +duty=55                   4.9 ms     3.3 s      1.4 s      pass, 2 reports
+test=resets +duty=45 +seed=2              7.9 ms     5.2 s      1.8 s      pass, 1 report
+test=registers +seed=3 ...                0.26 ms    0.2 s      0.3 s      pass
+test=apb_resets +seed=1                   0.33 ms    0.2 s      0.4 s      pass
+test=apb_resets +seed=2                   0.33 ms    0.3 s      0.5 s      pass
+test=stall +seed=4                        3.0 ms     1.9 s      1.2 s      pass, 1 report
+test=track                                25.6 ms    17.8 s     4.9 s      pass, 16 reports
=========================================  =========  =========  =========  ==================

The Verilator times come from the sign-off's bench check (``--only
design,bench``) of run bench-tickets, in which every check and run passed.
The check ran the seven runs side by side on a nearly idle machine (load
average about 1.3), and they add up to 14.2 s for 22.4 ms of simulated time,
at 1.3 to 1.8 ms of simulated time per second. With four cores for the check
and a load average of about 6, the same runs took 20.0 s. Run one after
another on the idle machine, they took 11.7 s. The track run was timed apart
from the same build at a load average of about 6. The four-state times come
from earlier runs at a load average of about 6 to 9. The seven runs of the
present bench were repeated in the four-state simulator in run bench-tickets,
and all pass. The workload prints block_cycles 264 with 5 lanes (LANES 5
since the first placement), a turnaround of 4 cycles.

Before run bench-tickets the seven runs took 41.2 s in the same check on the
same machine (44.3 s one after another), and 55 s in run bench-1.1, against
the sign-off's 40 s. About two thirds of that time went to the simulator's
handling of waits, not to the design. Verilator inlines every call of a task,
and the APB master waited for its turn with
``wait (ticket_serving == ticket)``, in which ``ticket`` is a variable of the
task. Each of the 183 calls of the transfer task and the 5 of the clock stop
therefore had a trigger of its own, and all 226 trigger queues were visited
at every time step, whether or not a process waited in them. The master now
waits on ``ticket_serving`` alone and compares after each change, which
leaves 39 queues. The logs of the seven runs and of the track run are the
same as before apart from the run times, and the coverage and mutant checks
give the same figures as before (98.0% of lines, 96.0% of branches, 28 of 30
and 16 of 20 mutants caught, with the same six survivors as run mutants-3).

5 Checks seen to fail
=====================

Each check was made to fail once on a changed copy of the RTL or of a case,
with the run named below. The copies were run in the four-state simulator and
not kept, except the rows that give a mutant number, which are mutants of the
sign-off's mutant check, run in Verilator on its mutated netlist.

=============================================================  ===================  ==========================================
Change                                                         Run                  Seen
=============================================================  ===================  ==========================================
DET_FLOOR reset to 0 (an earlier register block)               registers            read of 0x0a8 gave 0x00000000
held write data cleared by presetn                             apb_resets           register holds neither old nor new value
core acts on a request left asserted across its reset          apb_resets           registers changed after the core reset
template access allowed while BANK_EN is 1                     registers            write completed without pslverr
BANK_BUSY counts every cycle                                   workload             block takes 363 cycles for 4 lanes
report FIFO overflow flag never set                            track                no OVERFLOW after the seventeenth report
first block after a restart at write_lag + 8 (stale history)   resets               wrong and unexpected reports
hold-off a quarter of HOLDOFF                                  workload             unexpected second report from the echo
one more expected report in the case                           first_fix            2 reports read, 3 expected
watchdog at 1 ms                                               first_fix            watchdog expired
STATUS primed bit held at 0                                    first_fix            STATUS 0x00000005 at frame 400
STATUS tracking bit held at 0                                  first_fix            STATUS tracking 0 at the end
interrupt level ignores IRQ_ENABLE                             registers            irq high while RESTART is masked
interrupt level held at 0                                      registers            irq low with RESTART pending and enabled
BANK_BLOCKS bit 20 stuck at 1                                  workload             block takes 0 cycles for 5 lanes
no restart when the sample stream restarts                     resets               report of the burst cut by the TDM reset
priming count bit 14 inverted (primed after one lag)           first_fix            STATUS 0x00000007 at frame 272
core reset synchronizer bypass input inverted                  registers            read of 0x044 kept failing after a reset
rings released on complete, not on pick_done                   first_fix            capture released 5.1 us before the solver
                                                                                    took it
microphone 2 primed after one update (mutant 5)                stall                STATUS 0x00000007 at frame 346
FIFO read pointer seen by the writer, bit 2 inverted           stall                report lag 0x01b2, expected 0x01b4 (spread
(mutant 15)                                                                         1), two frames lost
report count bit 4 taken as 0 in the decrement (mutant 92)     track                report count 31 after 1 pops, expected 15
=============================================================  ===================  ==========================================

6 Open items
============

An asynchronous clear of the FIFO write pointer by tdm_rst_n (finding R4)
was not caught by the resets run. The frames that it repeats lie before the
restart that follows, so only the lag count moves, and by no more than the
lag spread that a restart allows. The sample FIFO's unit bench covers R4.

The report FIFO full and overflow, and the report count after a pop from a
full FIFO, are checked only in the track run, outside the sign-off list. The
six earlier sign-off runs also pass on the synthesized and
the routed netlists, from three random starts and from all ones, in the
sign-off's gate-level check (run signoff-2). The stall run has not been run
on the netlists.

The sign-off's mutant check was last run on the seven sign-off runs with
four jobs, in 581 s (run mutants-3). It caught 28 of the 30 mutants drawn
over all modules (26 needed) and 16 of the 20 in control logic (14 needed),
so both draws pass. The draw was the same as in the run before, in which the
six earlier runs caught 26 and 16. The stall run catches the two more
(mutants 5 and 15). Two more mutants of the first draw were proved
equivalent.

Mutant 0 (``u_corr_sched.tmpl_addr1`` without reset) was set aside by the
command's rule on a RAM's pins while idle. The register is loaded from
``tap_count``, which has a reset, at every core_clk edge, and the template
macro uses it only while ``tmpl_en1`` is high. ``tmpl_en1`` is reset, so the
missing reset changes only the address pins of an idle port 1 before the
first edge. It is neither an address bit inverted at every access nor a read
that no output uses.

The six survivors of run mutants-3 are listed below with the reason each
escapes the sign-off runs. Mutants 23, 29, 92 and 97 fail a unit bench or
the track run, neither of which the sign-off runs. The unit benches failed
them in both simulators, each with a changed copy of its RTL unit made as
the mutated netlist has it, and pass with the unmodified units.

==================================  ==============================================  ==========================================
Survivor                            Why the sign-off runs miss it                   Caught by
==================================  ==============================================  ==========================================
23: done flag of microphone 3       the flag toggles at every lag before the stop   detector unit bench, microphone 4 one lag
inverted at lags before the stop    lag. In every run the six microphones are in    behind the others: "0 captures with lag
lag                                 step, so microphones 4 and 5 toggle it an       2000, expected one at 2000"
                                    even number of times after 3 sets it. A
                                    trigger on 4 or 5 can only complete the
                                    capture one block early, and microphone 3
                                    still writes the stop lag before the picker
                                    reads its ring
29: overrun check in IDLE           overruns are handled in PICK, LOAD, TAP and     bank unit bench, frames faster than the
inverted                            DONE as well. No run makes the bank fall 256    bank: "overrun while a block of mic 2 is
                                    lags behind, which needs frames faster than     held"
                                    the bank, and what follows an overrun
                                    depends on the cycle that handles it, which
                                    the model does not follow
92: report count bit 4 taken as 0   only a pop from a full FIFO shows it, and       track run (report count 31 after 1 pops,
in the decrement                    only the track run fills the FIFO               expected 15); report FIFO unit bench
                                                                                    ("count 31, model 15")
93: half_valid of lane 1 without    equivalent at the ports. It is loaded from a    none
reset                               reset register at every edge, and the reset
                                    synchronizer holds the lanes in reset for two
                                    edges after each release. A start value can
                                    only enable one accumulation before the first
                                    block, whose first tap overwrites it
97: template read after tap 255     the extra reads at taps 256 to 254 + L change   bank unit bench, every template read
                                    only the template macro's port 1 and its        checked: "template read en 1
                                    capture register. Those words reach no lane     addr 0, expected en 0" (specification
                                    while its tap is valid, so no port changes      5.4)
104: picker first lag reloaded in   it follows ``cap_lag`` and STOP while the       none
every cycle                         picker scans. ``cap_lag`` is held until the
                                    next ``cap_valid``, no capture comes before
                                    ``pick_done``, and STOP must not change until
                                    ``pick_done`` (specification 13.4), so under
                                    specified use nothing changes
==================================  ==============================================  ==========================================

On the current cases the resets, workload and first_fix runs also passed
in the four-state simulator with seeds 1 to 7, 2 to 4 and 2 to 4, at duty
cycles of 45, 50 and 55%, registers with seeds 1, 2 and 4, track with seed
2, and apb_resets with seeds 3 to 5.

7 Running
=========

The cases are written by ``python3 model/upt_model.py`` from the project's
root. A Verilator run from the root takes the form below.

.. code-block:: sh

   LIB=$PDK_ROOT/sky130A/libs.ref
   verilator --binary --timing -DFUNCTIONAL -DUNIT_DELAY= --top-module springsnail_upt_tb \
     -Mdir build/tb/obj -o sim \
     $LIB/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v \
     $LIB/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v \
     $LIB/sky130_fd_sc_hd/verilog/primitives.v $LIB/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
     rtl/*.sv tb/springsnail_upt_tb.sv
   build/tb/obj/sim +test=resets +duty=45 +seed=2

8 Own checks
============

The sign-off command does not trace scan chains, check resets in four
states, hold the layout to the floorplan rules or measure current in the
supply grid, so the checks below are the project's own. Each was seen to fail on the bad input named.

==========================  ===============================================  ==========================================
Check                       What it holds                                    Seen to fail on
==========================  ===============================================  ==========================================
make reset-check            in four states, with registers and SRAMs         a copy of the RTL without the reset of
                            unknown, every control output and read value     bank_enable, and one without that of
                            known after each reset, alone and together       irq_enable
make scan-check             a pattern, a walking one and a random tail       a cut link, swapped links or ports, a
                            through all eight chains of the placed or        misclocked lockup latch, a wrong chain
                            routed netlist, lengths from the chain list      list, a compile error, a time-out
make check-place            no constraint that matches nothing, no           a constraint naming a missing pin, and
                            unconstrained endpoint, no open supply pin,      constraints without the pclk clock
                            nine fixed macros inside the die
make check-floorplan        outline, keep-out, pins, macros, rows and        a cell and a tap in the notch, a strap in
                            taps, layers, chains, synchronizer pairs         the keep-out, a cut chain, pclk off its
                            within 15 um, utilization over the L             edge, a floorplan of macros alone,
                                                                             release 1.4's layout (pairs up to 43 um
                                                                             apart, none chained), release 1.5's
                                                                             layout (pairs up to 19.3 um), a pair
                                                                             moved apart, a first stage with an
                                                                             extra load
make clock-report           skew and insertion per domain at ss, macro       the placed layout without a tree, a
                            clock pins included, both modes, core_clk        missing DEF, release 1.4's routed
                            insertion at most 3.30 ns                        layout (core_clk 3.322 ns)
make reset-report           each reset tree's cells and levels from every    release 1.4's layout (strings of 10 to
                            set and reset pin, insertion, recovery at ss     36 repair cells), a tree level skipped,
                            and removal at ff in both modes, core recovery   a recovery limit above the slack,
                            at least 3.0 ns                                  parasitics that can't be read
make hold-table             hold-buffer area by corner, mode and domain      a DEF cut short
                            pair against 8% of the cell area
make supply-current         supply current of every grid wire and via        currents doubled, a current file cut
                            array, from the sign-off run's static            short, a missing current folder, the
                            analysis, against the LEF's DC average limits    via4 limit removed from the LEF, no
                                                                             macro LEFs, an unreadable value
make sync-mtbf              each synchronizer's MTBF and their summed        release 1.4's layout (request
                            failure rate at 98.304 MHz, against the          synchronizer at 10^1.74 years), a first
                            specification's bounds                           stage fed through gates, a missing
                                                                             synchronizer
make signal-integrity       timing in both modes at every corner under the   release 1.5's DEF with release 1.6's
                            crosstalk bound, the glitch estimate of every    parasitics, release 1.6's DEF with the
                            clock, reset, synchronizer and test tree net     parasitics of its earlier build, a copy
                            against its receivers' margins, ngspice          of the parasitics without couplings;
                            simulations of the worst, parasitics tied to     release 1.6's layout misses the bound
                            the DEF                                          (listed miss)
make noise-margin           each receiver pin's DC noise margins at ss, tt   a pin that the cell lacks, a cell not in
                            and ff from the kit's cells                      the kit, models without the corner
==========================  ===============================================  ==========================================

On the layout of run signoff-5 the reset check, the scan check on the
routed netlist, the placement checks, the hold table, the clock report, the
floorplan rules on the routed layout and the supply current check pass. The
supply current check reads the DC average current of met1, met4, met5 and the
vias from met1 to met5, since the static analysis writes no current for li1,
mcon or the met2 and met3 wiring. Its limits are the LEF's, given at 90 C and
not derated to the 100 C of the slow corner.

9 Release 1.2
=============

Release 1.2 adds IRQ_STATUS bit 4 (LOST) and IRQ_ENABLE bit 4 as a
metal-only change. The testbench of release 1.1 stays as it is, and the
tests of the new bit are the patch ``eco/tb.patch``, applied with the RTL
patch to copies under ``build/springsnail_upt_eco/src``. They were written
from the Ports and Registers document. The ECO's sign-off configuration runs
the patched bench on the patched RTL and, in its gate simulation, on the
synthesized patched netlist and the ECO's final netlist.

The patch adds these checks to the runs of section 3:

- registers: IRQ_ENABLE keeps bits 4:0, and IRQ_STATUS and IRQ_ENABLE read 0
  after reset in bits 4:0.
- workload: LOST is 0 at the end, and a TRACK_RESET then drops the track
  without setting it.
- first_fix and stall: LOST is 0 at the end, and clearing TRACK_EN drops the
  held track without setting it.
- track (run apart): TRACK_CFG.LOST is written to 0 after the sixteenth
  report, so the seventeenth fix is a loss that finds the FIFO full, and
  both LOST and OVERFLOW are expected.

It also adds the run ``+test=lost +seed=5``, the first_fix case with
TRACK_CFG.LOST at 1 mm. The first fix is loaded without setting LOST, and
the second is a loss, whose report is checked exactly against values worked
out from the case's own expected reports. With the bit masked, LOST does not
drive ``irq`` and a clear of the other bits leaves it set. With it enabled,
the bench reads ``irq`` high as the enabling write completes, which the RTL
gives in simulation, while the Ports and Registers document, section 4,
promises it only up to two ``pclk`` cycles later. After the W1C clear the
bit reads 0 and ``irq`` is low. Clearing TRACK_EN, fixes on
captured noise with TRACK_EN at 0 and a TRACK_RESET do not set it. A loss
with the FIFO full sets LOST and OVERFLOW. A core reset alone during traffic,
with an access right after it, leaves LOST, IRQ_ENABLE and ``irq`` at 0. The
run passes with seeds 1 to 9 at duty 45 to 55%.

The top-level bench cannot place a loss in the core cycle of a clear,
because the crossings' latency is only bounded. A unit bench of the register
unit alone, created in the patched copy by ``eco/unit.patch`` and run in both
simulators by ``make eco-unit``, drives upt_regs cycle by cycle. It finds the
write cycle of a W1C write, then sweeps the clear of bits 3 and 4 across
their events from 6 cycles before to 8 after, and checks at every offset that
LOST equals RESTART (the behaviour of release 1.1) and that IRQ_STATUS is
0x04 before the write cycle and 0x1C from it on, with ``irq_level`` at each.
It also checks IRQ_ENABLE bit 4 and a core reset alone with an access in the
first cycle after it.

The results are listed below (run signoff-eco unless named).

=====================================  ==========================================================
Check                                  Result
=====================================  ==========================================================
Bench, 8 runs on the patched RTL       PASS, 13 of 13 items
Gate simulation                        PASS, 16 of 16 items, the ECO's final netlist included
Coverage                               98.38% of lines, 96.73% of branches (bar 90%)
Mutants, all and control               28 of 30 and 16 of 20 (bars 26 and 14)
Faults in the new logic                9 of 9 caught by the bench
Patched bench on the release 1.1 RTL   fails: registers, lost and track (run eco-tb)
Unit bench regs_lost                   PASS in both simulators; fails on a clear that wins, on
                                       bit 4 left out of the irq OR and on an unwritten enable
                                       (run eco-unit)
=====================================  ==========================================================

The nine faults of the ECO configuration each damage one term of the
patched RTL: the set, the clear, the enable write, the OR onto ``irq``, the
read of each register, the reset of each new flop and the event's qualifier.
One mutant of the sign-off's draw lies in the new logic (the ``active &&
!issue`` term of ``track_drop``) and is caught by the lost run. The
six survivors are the same mutations as those of section 6, where the
overrun check in IDLE is number 29 and here number 30.

These cases are not simulated. The TDM and APB resets alone are not checked
against LOST, which they leave alone by the design of the reset domains. A
TRACK_RESET that lands during a solve between the track step and the LOST
step was found by reading the RTL (Design Review document, row E9), and the
interface gives its outcome. The loss at a full FIFO in the lost run comes
from captured noise, and the burst-based one is in the track run, outside
the sign-off's list. From release 1.3 the first two cases have unit
benches of their own (section 10.2).

10 Release 1.3
==============

Release 1.3 takes release 1.2's change into the sources and gates the
registers of the core domain (section 2.4 of the specification). The
testbench of release 1.2 is kept unchanged and is compared with its locked
copy by the sign-off's lock check, so that it judges the gated RTL exactly
as it judged release 1.2. Every new test stands outside it.

10.1 Gating
-----------

The gated RTL keeps each register's load condition, so a gate whose enable
is narrower than its registers' loads changes the function, which the bench
and the unit benches see, while one held open changes only power. The
function was checked by these runs, all passing on the gated RTL.

- The bench's eight sign-off runs, and the gate simulation of the
  synthesized and final netlists (run signoff-13).
- The unit benches of the units gated (bank, detect, solver, infra_apb,
  infra_report, regs_lost) in both simulators.
- A lockstep comparison, run once outside the repository, of the gated
  solver and picker against their ungated release 1.2 RTL on every output
  and every cycle under random traffic (about 1.7 million cycles and 233
  reports for the solver, 941 picks for the picker), with no mismatch in
  either simulator. It caught injected enable faults except two whose
  effect cannot reach an output.
- The four-state reset check (make reset-check). A first version of the
  register unit's gates failed the workload run, because its configuration
  registers were never reset in simulation behind a closed gate; every gate
  of registers with reset values is now held open during reset (Design
  Review document, row C4).

A gate held open is caught by the gate activity check (``make
gate-activity``). A monitor bound to every upt_clock_gate counts its
clock edges and open edges on the bench's workload run, and
scripts/gate_activity.py holds each gate's open share to its row in
tests/gate_activity/limits.txt, set halfway between the measured share and
1, so that a gate open in every cycle fails whatever its normal activity.
The table is generated by ``make gate-activity GATE_ACTIVITY_WRITE=1`` and
committed with its header. The check failed on each of the 41 gate
instances of the source forced open, one at a time, and on a cut log, a
missing gate, an extra row and an unparsed line. The sign-off's faults
check plants one such fault in each gate group (13 entries). A gate open
only part of the time, above its normal share but below its limit, passes
the check; the power figure then shows it.

Two project faults narrow an enable: the solver's position gate without
its start term, and the detector's noise floor gate without its restart
term. The solver and detect unit benches fail on them.

10.2 LOST against resets and TRACK_RESET
----------------------------------------

Three unit benches place the cases that the top-level bench cannot. Each
was seen to fail on planted faults in a copy of the RTL.

- track_reset_lost (upt_solver with upt_regs) builds a track from the
  solver's cases, loses it, and sweeps a one-cycle TRACK_RESET over every
  cycle from four before the solver's track step to its report. LOST is 0
  for a reset before the track step and 1 from it on, one report is given
  in every case, and the next burst shows whether a track is held. A
  TRACK_RESET between the track step and the load ends with the lost fix
  held as the new track, which the interface allows. TRACK_EN = 0 in the
  same window is not swept.
- lost_tdm_reset (the whole block) holds LOST set and enabled through a
  TDM reset of its minimum length at four points of a frame, and places a
  loss event in each core cycle around it. LOST stays set and ``irq``
  stays high, and IRQ_STATUS reads LOST and RESTART afterwards.
- lost_apb_reset (the whole block) cuts an IRQ_STATUS read with presetn at
  each of its cycles. The APB outputs and ``irq`` are low during the reset,
  ``irq`` returns on the fifth pclk edge after it, and the first access
  after it (a read, or a W1C of LOST) behaves as the interface says. A loss
  event during the reset is not lost. A presetn that cuts a write, and
  resets asserted together, are not placed here.

The loss event in both whole-block benches is forced onto the solver's
output for one cycle, because a real loss needs a full burst.

10.3 Results
------------

The results of the release 1.3 sign-off are listed below (run signoff-13).

=====================================  ==========================================================
Check                                  Result
=====================================  ==========================================================
Bench, 8 runs on the gated RTL         PASS, 13 of 13 items
Gate simulation                        PASS, 16 of 16 items
Coverage                               98.31% of lines, 94.27% of branches (bar 90%)
Mutants, all and control               26 of 30 and 18 of 20 (bars 26 and 14), with 4 and 1
                                       proved equivalent
Faults                                 24 of 24 caught (9 LOST, 13 gates held open, 2 enables)
Gate activity check                    PASS, 99 gates within their limits
Unit benches                           PASS in both simulators, the three of section 10.2 included
=====================================  ==========================================================

Six mutants of the draws survive the sign-off's runs. A bit of report FIFO
entry 12 stuck at 1 is caught by the infra_report unit bench, since the
workload writes only the first entries. The overrun check in IDLE, the
done flag of microphone 3 and the report count bit 4 are the survivors of
section 6 and are caught as given there. A lane's half_valid without reset
is equivalent at the ports. The position clamp with its ``pc == P_ZLIM``
term inverted survives the solver unit bench too: it clamps the position
only when its z lies below ZMIN at another step, which no case reaches.
The mutant proofs ran only once the report FIFO's entries were registers of
their own; with one array written on sixteen clocks the prover could not
model the design, and 22 of 30 were caught.


11 Release 1.4
==============

Release 1.4 times the same RTL at 98.304 MHz (section 2.5 of the
specification). The testbench of release 1.2 stays unchanged, and the
bench takes the core period from ``+period_ns``, so the sign-off runs it at
both ends of the range. Every new test stands outside it.

11.1 Runs at both periods
-------------------------

The sign-off appends the design's core period (10.1725 ns) to every run,
and the bench takes the first ``+period_ns`` it is given, so a run that
names 11.6257 ns runs at 86.016 MHz. The twelve runs are listed below; the
sign-off allows no more.

=============================================  ==========  ==================================
Plusargs                                       Period ns   Why at this period
=============================================  ==========  ==================================
+test=workload                                 10.1725     throughput and power at 512 cycles
+test=first_fix +duty=55                       10.1725
+test=resets +duty=45 +seed=2                  10.1725
+test=registers +seed=3 +verilator+rand...     10.1725
+test=apb_resets +seed=1                       10.1725     core to pclk ratio 1.97
+test=apb_resets +seed=2 +period_ns=11.6257    11.6257     core to pclk ratio 1.72
+test=stall +seed=4                            10.1725
+test=lost +seed=5                             10.1725
+test=workload +period_ns=11.6257              11.6257     throughput at 448 cycles
+test=track +duty=45 +period_ns=11.6257        11.6257     report FIFO full (from release 1.8)
+test=resets +duty=55 +seed=6 +period_ns=...   11.6257     resets swept over a frame
+test=stall +seed=7 +period_ns=11.6257         11.6257     clock stops
=============================================  ==========  ==================================

The registers and lost runs run at 10.1725 ns only, and the unit benches
at 11.6257 ns only. In run signoff-14, on a machine at a load average of
about 13, the twelve runs took 84.6 s in all, of which the four added at
11.6257 ns took 36.8 s, against the sign-off's guidance of 40 s; the check
notes it and passes. The workload gives block_cycles 264 and a turnaround
of 4 cycles at both periods.

11.2 Unit benches of release 1.4
--------------------------------

Four unit benches place the cases that release 1.3 left unsimulated. Each
passes in both simulators and was seen to fail on every fault planted in a
copy of the RTL; the sign-off's faults check plants nine of them.

- solver_zmin (upt_solver) starts the first-fix cases from z0 below ZMIN
  (ZMIN-1, 0, -ZMIN, -32768), and each report must equal the one from
  z0 = ZMIN. A solve skipped for too few microphones must report its start
  point with z raised to ZMIN. ZMIN is then raised above the fix in each of
  the last 24 cycles before the report of a lost and of a filtered burst,
  after the last iteration, and the report must not change, because ZMIN
  is read only at the start point and in the iterations. The bench
  catches mutant 27 of the sign-off's draw (the position clamp with its
  ``pc == P_ZLIM`` term inverted), which clamps one cycle late and differs
  only when ZMIN changes during a solve.
- track_enable_lost (upt_solver with upt_regs) holds TRACK_EN low from
  every cycle between four before the track step and three after the report
  of a lost burst. Every offset gives one report of the same fix. From the
  track step on, the report is lost and loaded, and IRQ_STATUS.LOST is set
  exactly with the report's LOST bit. BYPASS marks every report written
  with TRACK_EN low, and no track is held afterwards.
- apb_write_reset (the whole block) cuts a write with presetn in each of its
  pclk cycles at two phases, with the master dropping the transfer or
  holding its access phase through the reset, which lies outside the limit
  of the Ports and Registers document, section 8.3, and is kept as a case in
  which the register must hold the old or the new value. The APB outputs and ``irq``
  are 0 in reset, the register holds the old or the new value and no other
  register changes, a cut in the setup phase leaves the old value and one
  from cycle 7 on the new, and the first access after presetn is answered
  in 10 or 11 cycles (9 or 10 up to release 1.6).
- resets_lost (the whole block) asserts the three resets together, at their
  minimum lengths or with core_rst_n held to 163 ns, in each pclk cycle of a
  read, a LOST clear and a register write, from a random state and with a
  loss event during the reset. LOST, IRQ_ENABLE and the report count are 0
  afterwards, IRQ_STATUS ends at RESTART alone and ``irq`` stays low.
  Transfers started while the core is in reset are refused with
  ``prdata`` = 0, and the first answered one is correct. It also passed
  from five random start states in each simulator, run by hand, since the
  make targets take none.

The faults and what each bench printed are listed below.

=============================================  =================  ==========================================
Change                                         Bench              Seen
=============================================  =================  ==========================================
position clamp with pc == P_ZLIM inverted      solver_zmin        report z 0x0153 for 0x0053, ZMIN raised
(mutant 27)                                                       2 cycles before the report
position clamp at P_ZLIM removed               solver_zmin        skipped solve from z0 = -16 reports z
                                                                  below ZMIN
track drop only with TRACK_EN set              track_enable_lost  0 track drops with report LOST 1
tracking kept with TRACK_EN low                track_enable_lost  track held with TRACK_EN low
held write data cleared by presetn             apb_write_reset    register holds neither old nor new value
acknowledge copy resets to 0                   apb_write_reset    first transfer after presetn took 7 cycles
LOST without reset                             resets_lost        IRQ_STATUS 0x00000018 after the resets
report count without reset                     resets_lost        read of 0x0c8 gave xxxxxxxx
irq register kept in presetn                   resets_lost        irq 1 in presetn
=============================================  =================  ==========================================

The cases below were found by writing these benches, and are not swept.

- A TRACK_EN fall during the tracker step of a filtered (not lost) burst
  gives that burst's filtered fix with BYPASS set, because BYPASS is taken
  when the report is written. The Ports and Registers document now gives
  that outcome (section 5.3); no bench sweeps it.
- With presetn and core_rst_n released together, the first transfer is
  answered normally, not refused, because the pclk side's own reset covers
  the window. resets_lost accepts either, as the interface now allows.
- A write cut by presetn takes effect when the core had seen its request,
  which it does within the 80 ns reset for every cut from cycle 2 on, as
  the interface allows.
- track_enable_lost reads the solver's step register to find its sweep
  bounds, and the whole-block benches force the solver's loss and report
  outputs, as the release 1.3 benches do.

11.3 Results
------------

The results of the release 1.4 sign-off are listed below (run signoff-14,
and run release-1.4 from a fresh clone of the release commit, which gave the
same layout byte for byte).

=====================================  ==========================================================
Check                                  Result
=====================================  ==========================================================
Bench, 12 runs at both periods         PASS, 17 of 17 items
Gate simulation                        PASS, 24 of 24 items
Coverage                               98.18% of lines, 94.01% of branches (bar 90%)
Mutants, all and control               26 of 30 and 18 of 20 (bars 26 and 14)
Faults                                 33 of 33 caught (9 LOST, 13 gates held open, 2 enables,
                                       9 of section 11.2)
Gate activity check                    PASS, 99 gates within their limits at 10.1725 ns
Unit benches                           PASS in both simulators, the four of section 11.2
                                       included
=====================================  ==========================================================

The mutant draw is the same as release 1.3's, since the RTL is the same.
Six mutants survive the sign-off's runs: a report FIFO bit of entry 12
(caught by infra_report), the overrun check in IDLE, the done flag of
microphone 3 and the report count bit 4 (section 6), a lane's half_valid
without reset (equivalent at the ports), and the position clamp with its
``pc == P_ZLIM`` term inverted, mutant 27, which solver_zmin now catches.
The unit benches are not extra benches of the sign-off, so its mutant
check does not count them.


12 Release 1.5
==============

Release 1.5 carries the APB request active low (``req_n``, section 7.2 of
the specification), so that the request synchronizer of the core domain
resets to 0 and its first stage is a reset-type register. The function at
the pins is unchanged, and the testbench of release 1.2 passes on the new
RTL as it stands. The unit benches that drive the request take the new
polarity, one new unit bench holds a request across a core reset, and every
unit bench takes its common parts from one shared harness.

12.1 Shared harness
-------------------

``tests/unit/common/unit_harness.svh`` is included inside each unit bench
module, and each file list names its folder with ``+incdir``. A bench
defines the parts it takes before the include. The whole-block benches
also share the RTL file list ``tests/unit/common/block.f``. The parts are
listed below.

=============  ==============================================================  ====================================
Define         Contents                                                        Benches
=============  ==============================================================  ====================================
none           error count and report, register addresses, fields, masks and   all
               reset values
UNIT_WATCHDOG  time limit of a run                                             all but bank, detect and solver,
                                                                               which have limits of their own
UNIT_BLOCK     the three clocks at their phases, minimum-length resets,        apb_write_reset, resets_lost,
               springsnail_upt, TDM frames, APB master with cut and held       lost_apb_reset, lost_tdm_reset
               transfers, outputs in presetn, irq monitor, forced loss event
UNIT_CORE      core_clk and a core reset as the reset synchronizer drives it   solver, solver_zmin, regs_lost,
                                                                               track_enable_lost, track_reset_lost,
                                                                               req_held_reset
UNIT_SOLVER    upt_solver, the solver case reader, the burst offer             solver, solver_zmin,
                                                                               track_enable_lost, track_reset_lost
UNIT_REGS      upt_regs and the request master on ``req_n``                    regs_lost, track_enable_lost,
                                                                               track_reset_lost, req_held_reset
UNIT_TRACK     step trace, bursts with a sweep hook, track build, sweep        track_enable_lost, track_reset_lost
               bounds
=============  ==============================================================  ====================================

Moving the shared processes changed the order in which the benches draw
random numbers, so the sweep counts printed by infra_apb, infra_report,
infra_stream and resets_lost moved. The detector bench now ends with the
common error count, so the sign-off fault on its noise floor gate looks
for its ``mismatch:`` lines.

12.2 Request held across a core reset
-------------------------------------

req_held_reset drives ``upt_regs`` alone. A CTRL write, a template write, a
REPORT_POP and an ID read are each asserted on ``req_n`` 1 ns after a core
edge, and the reset falls 0 to 8 edges later, so the sweep runs from a
request that the core never saw before the reset to one that it had
executed and answered (19 of the 36 trials). The request stays asserted
through the reset and for 24 cycles after it, then is withdrawn for 1 to 3
cycles. In that time ``ack``, the template port, ``rep_pop`` and the CTRL
outputs must keep their reset values. The same request asserted again must
then be executed. The bench passes in both simulators, and in four states
from five random start states of ``upt_regs``. The faults below each make
the core run the held request at the release, and the sign-off's faults
check plants both.

============================================  ======================================  ==========================================
Change                                        Sign-off fault                          Seen
============================================  ======================================  ==========================================
last request value reset to the withdrawn     held_request_executed                   CTRL write asserted 0 edges before the
level (``req_last`` 0)                                                                reset: held request executed after the
                                                                                      reset, 26 cycles with ack 1
request copy reset to the withdrawn level     request_copy_resets_withdrawn           the same, 24 cycles with ack 1
(``u_req_sync`` RESET_VALUE 1)
============================================  ======================================  ==========================================

12.3 Unit benches and their faults
----------------------------------

Every unit bench passes in both simulators with the shared harness, and in
four states for seeds 1 to 8. Each was seen to fail, in both simulators, on
every fault below, planted in a copy of the RTL. A fault with a name is one
that the sign-off's faults check plants.

==================  ==============================  ==============================================================
Bench               Drives                          Faults
==================  ==============================  ==============================================================
infra_stream        upt_tdm_rx, upt_sample_fifo     write pointer cleared by the TDM reset, no full check, frame
                                                    sync registers reset low
infra_apb           upt_apb_slave, upt_regs,        template access allowed with the bank on, a slave that starts
                    upt_report_fifo, template       only in a setup phase, a template write answered at decode
infra_report        upt_report_fifo                 a push accepted while full with a pop, count bit 4 taken as 0
                                                    in the decrement (mutant 92)
bank                history, scheduler, lanes       overrun check in IDLE inverted (mutant 29), template read after
                                                    tap 255 (mutant 97)
detect              upt_detector, upt_picker        done flag of microphone 3 toggled before the stop lag (mutant
                                                    23), floor_gate_without_restart
solver              upt_solver                      position_gate_without_start
solver_zmin         upt_solver                      position_clamp_start_inverted, position_clamp_removed
regs_lost           upt_regs                        a clear that wins over its event, bit 4 left out of the irq OR,
                                                    IRQ_ENABLE bit 4 not written
track_enable_lost   upt_solver, upt_regs            track_drop_needs_track_enable,
                                                    tracking_kept_with_track_enable_low
track_reset_lost    upt_solver, upt_regs            TRACK_RESET ignored by the tracker, LOST never set
apb_write_reset     whole block                     held_write_data_cleared_by_presetn, ack_copy_resets_to_0
resets_lost         whole block                     lost_kept_by_resets_together, report_count_without_reset,
                                                    irq_kept_in_presetn
lost_tdm_reset      whole block                     LOST cleared by the stream restart, LOST never set
lost_apb_reset      whole block                     irq register kept in presetn, the slave's irq and core-in-reset
                                                    copies reset to 1
req_held_reset      upt_regs                        held_request_executed, request_copy_resets_withdrawn
regs_stage          upt_regs, upt_apb_slave,        the twelve faults of section 13.2
                    upt_report_fifo, template
==================  ==============================  ==============================================================

12.4 Results
------------

The results on the release 1.5 RTL are listed below.

=====================================  ==========================================================
Check                                  Result
=====================================  ==========================================================
Lock, design and bench                 PASS, 3 of 3, 14 of 14 and 17 of 17 items (12 runs,
                                       56 s in all)
Unit benches                           PASS, 15 benches in both simulators, and 105 more
                                       four-state runs for seeds 2 to 8
Faults of the unit benches             20 faults, each failing its bench in both simulators;
                                       the 13 sign-off faults run by unit benches fail with
                                       their text
Clock-domain crossings                 PASS, 11 of 11 items on the release 1.5 layout, with
                                       the crossing list naming u_apb_slave.req_n (run
                                       signoff-15)
Coverage, lines and branches           98.18% and 94.01% (run signoff-15)
Mutants, all and control               26 of 30 and 18 of 20 caught, as in release 1.4 (run
                                       signoff-15)
Gate simulation                        PASS, 24 of 24 items (run signoff-15)
Sign-off faults                        35 of 35 caught, the two faults of req_held_reset
                                       among them (run signoff-15)
=====================================  ==========================================================

The first four rows were run on the RTL alone before the layout, and the
rest in the whole sign-off of the release 1.5 layout, whose bench took 70 s
for its twelve runs.


13 Release 1.7
==============

Release 1.7 carries a register access through three registered steps after
the request edge, decode, gather and answer (section 7.2 of the
specification). A register write takes effect one core cycle later than in
release 1.6, and a register access is answered two core cycles later.
Template reads and writes keep their timing. The testbench of release 1.2
is unchanged and passes on the new RTL.

13.1 Access steps
-----------------

The unit bench regs_stage drives upt_regs together with the report FIFO,
the template macro and the APB slave. In its first part the bench raises
the request itself, 1 ns after a core edge, and samples the unit's outputs
1 ns after every edge. Edges are counted from the edge after which req_n
falls. The synchronizer takes edges 1 and 2, edge 3 is the request edge, and
the decode, gather and answer steps are the three cycles after it. The
checks of each kind of access are listed below.

==========================  ===============================================================
Access                      Expected
==========================  ===============================================================
register read               ack at edge 6 with the register's value
register write              configuration outputs at the old value up to edge 4 and at the
                            new one from edge 5, ack at edge 6, TRACK_RESET and rep_pop
                            high in the cycle after edge 5 alone, irq_level from edge 6
                            after an IRQ_ENABLE write
refused access              ack at edge 6 with ack_error and data 0, template port idle
template write              tmpl_en0 in the gather step alone, ack at edge 5
template read               tmpl_en0 in the gather step alone, ack at edge 7
STATUS                      the inputs of the gather step, not those of the decode or
                            answer step
REPORT0 to REPORT2          a push in the decode step is read, and one in the gather step
                            is not (0 from an empty FIFO)
PERF_SNAP                   a busy cycle in the decode step is counted, and one in the
                            gather step is not
OVERRUN clear               an event in the decode step is cleared, and one in the gather
                            step is kept
==========================  ===============================================================

Every register is read after the reset and after the writes, and all 256
template words are written and read back. The refused accesses are writes
to each read-only register, reads and writes of six unmapped addresses, and
template reads and writes with BANK_EN set.

A core reset then falls 3 ns after edge k of a DET_PRIME write, a template
write, a DET_PRIME read and a template read, for every k from 0 to one past
the answer edge (32 trials, four in each of the decode, gather and answer
steps). An access is answered only when the reset falls after its answer
edge. A register write reaches the outputs, and a template word changes,
only when the reset falls after edge 5. The request stays asserted to edge
24 and is not executed. The next access of the same kind and an ID read are
answered at their usual edges, with the reset value or the template word
that the cut left. A register write cut in the answer step has taken effect
at edge 5 before the reset returns the register to its reset value, so its
new value is seen on the outputs for one cycle.

In its second part the APB slave drives the request, and the bench counts
the ``pclk`` cycles of 120 pairs of transfers at each core period, a
transfer after idle followed by one back to back, 30 pairs of each kind.
The counts of the run in Verilator are listed below as transfers x cycles.

================  ================  ================  ================  ================
Transfer          10.1725 ns,       10.1725 ns,       11.6257 ns,       11.6257 ns,
                  after idle        back to back      after idle        back to back
================  ================  ================  ================  ================
register read     27 x 7, 3 x 8     28 x 9, 2 x 10    4 x 7, 26 x 8     2 x 9, 28 x 10
register write    30 x 7            29 x 9, 1 x 10    5 x 7, 25 x 8     4 x 9, 26 x 10
template read     30 x 8            30 x 10           25 x 8, 5 x 9     27 x 10, 3 x 11
template write    30 x 7            30 x 9            30 x 7            30 x 9
================  ================  ================  ================  ================

The bench fails when a count lies outside the range of its row in section
3.1 of the Ports and Registers document, or when an end of a row's ranges
is never seen. A sweep of nine core periods from 10.1725 to 11.6257 ns, with
400 pairs at each, was run once outside the repository and gave the same
ranges. The same count on the release 1.6 RTL gave 6 or 7 cycles after idle
and 8 or 9 back to back for register transfers, and the template figures
above.

13.2 Faults
-----------

Each fault below was planted in a copy of upt_regs and failed regs_stage in
both simulators. The first failure that Verilator printed is given.

=============================================  =============================================================
Change                                         Seen
=============================================  =============================================================
release 1.6 RTL                                read of 0x000 answered at edge 4, expected 6
release 1.7 RTL with the decode step alone     read of 0x000 answered at edge 5, expected 6
STATUS inputs registered ahead of the gather   STATUS 0x0000011c, expected 0x00000100 (inputs 0x1c, 0x00,
                                               0x3f by step)
report head registered ahead of the gather     REPORT0 with a push in the decode step gave 0
writes at the decode step edge                 write of 0x040: outputs new after edge 4
writes at the answer edge                      write of 0x040: outputs old after edge 5
template port enable without reset             template write cut in the gather step changed the word
template port enable and decode step without   template write cut in the decode step changed the word
reset
error taken from the decode step               read-only write answered without error
template read answered one edge early          template read answered at edge 6, expected 7
template write answered at the decode step     template write answered at edge 4, expected 5
edge
held_request_executed                          read of 0x000 answered at edge 3 after the reset, expected 6
=============================================  =============================================================

The checks of the transfer cycles were seen to fail on their own, in a
copy of the bench without its first part. On the release 1.6 RTL a register
read after idle took 6 cycles at 10.1725 ns. On the RTL with the decode step
alone every register transfer took 7 cycles after idle and 9 back to back,
so the upper ends of the row were never seen. With the row widened to 6 to
8 cycles after idle and 8 to 10 back to back, the present RTL never showed
the lower ends.

13.3 Benches that follow the timing
-----------------------------------

A register write after idle takes 7 or 8 cycles, so apb_write_reset now
expects that range, and a cut from cycle 7 on finds the write done. The
first transfer after presetn took 10 or 11 cycles at both core periods in
apb_write_reset and lost_apb_reset (9 or 10 in release 1.6), and the shared
harness now expects that range. The periods other than 11.6257 ns were
taken with a copy of the harness outside the repository, since the unit
benches run at 11.6257 ns. In req_held_reset, 13 of the 36 trials were
answered before the reset (19 in release 1.5).

13.4 Results
------------

The results on the release 1.7 RTL are listed below.

=====================================  ==========================================================
Check                                  Result
=====================================  ==========================================================
Lock, design and bench                 PASS, 3 of 3, 14 of 14 and 17 of 17 items (12 runs,
                                       80 s in all)
Unit benches                           PASS, 16 benches in both simulators, and regs_stage in
                                       four states for seeds 2 to 8
Faults of regs_stage                   12 of 12 fail it in both simulators
Coverage, lines and branches           98.19% (1463 of 1490) and 93.89% (753 of 802), run
                                       coverage-17, against 98.18% (1455 of 1482) and 94.01%
                                       (738 of 785) in release 1.6
Mutants, all and control               26 of 30 and 18 of 20 caught (bars 26 and 14), run
                                       mutants-17, as in release 1.6
=====================================  ==========================================================

The two branches that are newly not covered are the else arms of the
decode and gather registers. Their gated clocks run only while the enable
is high, as for the request and answer registers of release 1.6, so no
input reaches them.

The mutant check ran with three jobs in 1,190 s. Eight of its mutants lie
in the register unit, two of them in the enable of the gather step, and the
registers and workload runs catch all eight. The six survivors are the same
mutations as in release 1.6 (a report FIFO bit of entry 12, the done flag of
microphone 3, the position clamp with ``pc == P_ZLIM`` inverted, the
overrun check in IDLE, the report count bit 4 in the decrement and a lane's
half_valid without reset), so none lies in the register unit and no new
test is needed for the sign-off's draw. The sign-off's faults check was not
run. Its fault ack_copy_resets_to_0 was planted by hand and failed
apb_write_reset in the four-state simulator with "first transfer after
presetn took 9 cycles", which the range of release 1.6 would have passed.


14 Release 1.8
==============

Release 1.8 keeps every capture window to lags s-255 to s processed since
the last restart (section 4.4 of the specification, Detector section 13.4).
The testbench of release 1.2 is unchanged and passes on the new RTL, and
the top-level model gives the expected reports of its cases unchanged. Its
track run, which fills the report FIFO, is one of the twelve from this
release (section 3).

14.1 Capture windows
--------------------

The detector benches run four folders that the detector model writes,
each at four lanes (detect) and again at five (detect_l5). The bench checks
every magnitude, every ring and staging write, every staging read and
copied word, the status after every block, and at each capture all 1,536
ring slots and the six arrivals against the model. ``+only=NAME`` runs one
folder alone. The folders are listed below.

==============  =================================================  ===========================================
Folder          Stimulus                                           Expected by the model
==============  =================================================  ===========================================
detect          the chirp stream of earlier releases, with a       two captures, as before; 18 lags (23 at
                restart that abandons a capture and one while      five lanes) staged and copied
                the picker reads
detect_stop     STOP 0, HOLDOFF 300, DET_PRIME 16: twelve pulses   two captures, those of microphone 0; the
                of 3,000 at a round's first lag, microphone a in   ten others refused, because earlier
                turn, weak samples of 340 to 460 at the others'    microphones of the round stored lags after
                next L - 1 lags                                    s
detect_restart  DET_PRIME 0, STOP 10: pulses of 9,000 every 16     the first pulse refused; one capture at the
                lags with detection off, a restart, a pulse of     second with microphone 3 alone found
                3,000 at microphone 3 in the second round after
                the restart and another 300 lags later
detect_soon     STOP 20, HOLDOFF 0: five pairs of triggers on      ten captures; in each second one,
                microphone 0, the second 40 lags after the first   microphone b found at lag s1 + 2
                capture's stop lag s1, microphone b with 2,600 at
                s1 + 2
==============  =================================================  ===========================================

14.2 Faults
-----------

Each change below was planted in a copy of the RTL and failed both
detector benches in both simulators. The previous detector ran with its
two new ports tied off.

==========================================  ================================================================
Change                                      Seen
==========================================  ================================================================
previous detector, detect_stop              3 captures seen where the model has 2
previous detector, detect_restart           capture at lag 078b with every microphone found, where the model
                                            captures at 08af with microphone 3 alone
previous detector, detect_soon              microphone 1 arrival 0 (not found) in capture 1, model -608
detector_window_test_removed                extra captures in detect_stop and detect_restart, wrong arrivals
                                            in detect_soon
detector_staging_off                        staged writes missing; microphone b missing in detect_soon
detector_copy_skipped                       staging reads and copies missing; captures missing
staging count written for every microphone  copied words beyond a microphone's staged lags
(mutant 2 of the sign-off's draw)
a staging count bit stuck at 1 (mutant 32)  copied words beyond the staged lags
copy end clearing the other microphones     staged lags never copied, captures missing
(control mutant 101)
==========================================  ================================================================

The three named faults are in the sign-off's faults check. The three
mutants survive the sign-off's draw, whose runs are the top-level bench's
alone: there they change only ring slots that a later block writes again
before any window reads them.

14.3 Results
------------

The results on the release 1.8 RTL are listed below.

=====================================  ==========================================================
Check                                  Result
=====================================  ==========================================================
Lock, design and bench                 PASS, 3 of 3, 14 of 14 and 17 of 17 items (12 runs, 87 s
                                       in all, run signoff-18b; 70 s in run release-1.8)
Unit benches                           PASS, 17 benches in both simulators, and detect and
                                       detect_l5 in four states for seeds 1 to 8
Faults of the detector benches         9 of 9 fail both benches in both simulators
Coverage, lines and branches           98.93% and 94.71% (run signoff-18b), against 98.19%
                                       and 93.89% in release 1.7
Mutants, all and control               26 of 30 and 18 of 20 caught (run signoff-18b); with
                                       the runs of release 1.7, 25 of 30 (run signoff-18)
Sign-off faults                        40 of 40 caught (runs signoff-18b and release-1.8)
=====================================  ==========================================================

The mutant draw of release 1.8 has two mutants in the staging count and
one in the copy's end among its survivors, which the detector benches
catch (section 14.2). The track run catches the draw's report FIFO
mutant in entry 12 and the control mutant of the FIFO count's bit 4 in the
decrement, both survivors in releases 1.6 and 1.7.
