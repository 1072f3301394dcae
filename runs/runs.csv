run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
place-d055,2026-12-25,498f9d3,place,-2.863,-16.505,0.322,74,,490865,39636,first full netlist; density 0.55; core_clk worst -0.54 in the solver multiplier; -2.86 is the pclk-to-tdm_bclk scan link timed in func mode; hotspot 146%
place-d045,2026-12-25,b0f8966,place,-3.025,-13.299,0.421,2,,491849,40141,density 0.45; overflow 74 to 2; core_clk worst -0.49 in a lane product register; -3.03 is the scan link; hotspot 140% over the lanes
place-routability,2026-12-25,b0f8966,place,-3.156,-24.608,0.423,3,,,,as place-d045 with -routability_driven; hotspot unchanged at 141% and TNS worse; not kept
place-noregion,2026-12-25,b0f8966,place,-3.198,-12.775,0.444,2,,494969,40449,as place-d045 without the TDM region; TDM receiver and FIFO spread 420 by 590 um (sigma) over the central region; region kept
place-fapad,2026-12-25,48ff02c,place,-3.096,-11.544,0.465,3,,,,as place-d045 with one free site beside every full adder; hotspot 142% and core_clk worst -0.78; not kept
place-synth1,2026-12-25,087dfac,place,-0.549,-9.047,0.491,6,,457590,37074,first shared synthesized netlist (31431 cells); outline 3147 x 2098 um; core_clk worst -0.55 in a lane product register; hotspot 145% over the bank; 40 core flops beyond 2.6 mm of core_clk (max 2.75)
synth-l4,2026-12-25,4621ec4,synth,0.231,0,,,,376984,31431,LANES=4; 7972 flip-flops and clock gates; slack by the synthesis estimate of the layout; worst in the lane accumulator loop; proved equal to the RTL
synth-l5,2026-12-25,4621ec4,synth,0.237,0,,,,399392,33473,"LANES=5; 8332 flip-flops and clock gates; slack by the synthesis estimate; worst in the solver position update, then the lane accumulator; not proved"
place-repair,2026-12-25,8f0a20b,place,-2.343,-2.343,0.491,4,,471581,38091,as place-synth1 with setup repair after placement; core_clk worst +1.59 (was -0.55); 9178 cells sized up; -2.34 is the pclk-to-tdm_bclk scan link in func mode; hotspot 145%
equiv-l5,2026-12-25,4621ec4,equiv,,,,,,,33473,synth-l5 netlist against the RTL at LANES=5: equivalent in 17 s
equiv-place,2026-12-25,8b14c46,equiv,,,,,,,,placed and stitched netlist (3_place.v of 04:02) against the RTL with scan_out removed: equivalent in 17 s; the same recipe refuses a copy that still names scan_out
place-reread,2026-12-25,eeee598,place,1.000,0.000,0.491,6,,465553,36950,constraints read again after stitching; the lockup links carry their bound and the repair no longer chases them; core_clk worst +1.00; 411 buffers and 10083 resizes (808 and 10802 before); hotspot 144%
sta-place,2026-12-25,bc81bb3,place,1.000,0,,,,,,func constraints read after scan stitching on the place-repair layout (3_place.def of 04:02) at ss with placement parasitics and ideal clocks: core_clk worst +1.00 in u_picker.remainder; lockup links and scan ports bounded; the -2.34 scan-link miss of place-repair comes from reading the constraints before stitching
place-l5,2026-12-25,c8d808a,place,0.390,0.000,,,,489130,39353,LANES=5 (33471 synthesized cells); core_clk worst +0.39 in a lane product after setup repair with ideal clocks; utilization 45.63% over the L core; LANES=5 kept as nearest the planned 40000 placed cells
cts-inverters,2026-12-25,eea2831,cts,0.640,0,0.150,,,508380,40286,inverter tree (clkinv_16/8 with clkbuf_16 root; 900 um span; slew aim 0.4 ns): core_clk 3.01 to 3.26 ns late at ss by the clock report (placement parasitics) against 3.71 to 4.06 with default settings; 34 hold buffers; both modes at ss tt ff
route-first,2026-12-25,eea2831,route,,,,5,26105,,,repair_design on global routes crowded the template's lower corners (837% local demand; 3766 gcell edges short after it); router gave up with 26105 markers
route-d030,2026-12-25,eea2831,route,,,,6561,28304,,,scratch copy placed at density 0.30: same crowding at the template's lower east corner (722%); lower density not kept
route-v3,2026-12-25,a123c03,route,,,,3,9,531729,43054,slew repair moved to the tree stage with 20% margin; antennas then timing repaired on global routes; 9 router markers all at the TDM pins against the notch; 2014 antenna nets left because the router skipped its cure
eco-nominal,2026-12-25,38abac2,eco,0.340,0,0.139,3,7,,,routed repair with nominal extraction; sign-off slack and clocks pass; electrical fails: 423 slew pins at ss (worst 3.2 ns on the scan_en tree) and 25 load pins
eco-max,2026-12-25,f40a8c4,eco,0.332,0,0.139,3,9,542457,,"routed repair extracting with the kit's maximum rules: load misses gone; 212 slew pins left at ss, all behind scan_en; core_clk 2.902 to 3.408 ns (skew 0.506) on sign-off parasitics; 59 hold buffers 424 um2 (0.08%)"
eco-caseports,2026-12-25,d699dd3,eco,,,,,9,,,scan_en and test_mode nets repaired with -case_ports under case analysis: the timer gives constant nets no slew and 206 slew pins stay (worst 3.35 ns)
eco-final,2026-12-25,967d649,final,0.321,0,0.137,3,8,543688,44765,case analysis of scan_en and test_mode lifted for their repair; sign-off slack electrical and clocks pass; core_clk 2.900 to 3.441 ns (skew 0.542) at ss on sign-off parasitics; 59 hold buffers 424 um2 (0.08%); 8 router markers at the TDM pins; 1 antenna net
signoff-1,2026-12-25,967d649,signoff,0.321,0,0.137,3,0,547216,44756,whole sign-off on eco-final: 26 checks pass; routing and lvs fail on the tdm_rst_n/tdm_sdata[0] short at the TDM pins; antenna fails on 2 SRAM address nets; record has no row yet; IR 0.93%; power 95.7 mW
eco-margin25,2026-12-25,2bb4445,eco,,,,,2739,,,"scan-enable repair at a 25% slew margin to clear 7 SCE pins 8 ps over 1.5 ns: the repair buffered 611 nets design-wide (628 buffers) and the router left 2739 markers and 212 antenna nets; reverted, the 7 pins stay listed"
signoff-2,2026-12-25,fe47493,signoff,0.384,0,0.141,,0,555331,44713,whole sign-off after the TDM pin fix: 28 checks pass incl. routing antenna drc lvs; electrical fails on 7 scan-enable pins at 1.508 ns; own clock report fails core_clk 3.70 to 4.56 ns skew 0.86; hold buffers 0.12%
make-signoff,2026-12-25,1f4ced0,signoff,0.384,0,0.141,,0,555331,44713,"make signoff from a fresh clone: eco and finish rebuilt, SIGNOFF OPEN (28 pass; electrical open on the 7 scan-enable pins); own checks 5 pass, clock report and routed floorplan rules fail as listed; figures equal run signoff-2; 30 minutes"
mutants-3,2026-12-25,0e41823,mutants,,,,,,,,mutant check alone with 4 jobs in 581 s: all modules 28 of 30 caught (26 before; 26 needed) and control 16 of 20 (14 needed); the new stall run catches mutants 5 and 15; survivors 23 29 92 93 97 104
route-narrow,2026-12-25,2475b4c,route,,,,8,12,,,TDM pin openings cut to one track each side: the router shorted tdm_bclk (double-width rule) and tdm_fsync to the obstruction and to their neighbours; the extraction without connection faults allowed stopped on 4 TDM nets; not kept
route-longpins,2026-12-25,5fca846,route,,,,,0,,,TDM pins 10.5 um long across the keep-out: detailed route 0 markers; extraction finds no fault; routed misses 3307 slew and 1168 load (placement estimate 45 and 10; global-route estimate 1600 and 618); violating nets run 2.6 times their bounding box at the median and up to 11 times
eco-extracted,2026-12-25,5fca846,eco,,,,,130566,,,first routed repair design-wide on extracted wires with scan_en and test_mode free: 1627 slew and 1525 load nets buffered and the incremental detailed route rose to 130566 markers; stopped; the repair is now held to the 560 scan_en and test_mode tree nets (27 buffers in a test on the same database)
signoff-3,2026-12-25,bfc14d9,signoff,0.664,0,0.130,,0,539425,46351,whole sign-off on the trial-built tree: 27 checks pass incl. electrical (scan-enable slews met) slack routing drc lvs; clocks fails 74 register clock pins at up to 155.85 ps against 150 ps at tt; record fails on figures moved since signoff-2; core_clk 2.969 to 3.356 ns skew 0.387 at ss (clock report); bench 45 s under load
eco-split,2026-12-25,bc6b61e,eco,,,,,,,,"91 core_clk leaves over 0.22 ns at ss split after the routed repair: worst register clock pin 0.221 ns at ss; one data net left 16 ps over its slew limit and 3 fF over its load limit by the reroute, so the routed repair runs once more after the split"
signoff-4,2026-12-25,43674e3,signoff,0.679,0,0.126,,0,541788,46472,whole sign-off with --record: SIGNOFF PASS (29 checks); own checks pass; core_clk 3.009 to 3.461 ns skew 0.452 at ss; clock pins within 150 ps at tt after 91 leaves split; 38 hold buffers 0.06%; IR 0.92%/0.86%; bench 54 s under load
views-4,2026-12-25,43674e3,views,,,,,,,,hand-off views of the signoff-4 layout read back: LEF against GDS and DEF pass; netlist counts pass (464417 instances); netlist proved equal to the RTL; both SDCs at 3 corners pass within 20 ps (7.6 ps worst) of sign-off; Liberty ff passes; ss and tt fail on prdata[0] [4] [5] [6] [13] rise outputs 11.8 to 26.8 ps fast (listed miss)
release-1.0,2026-12-25,98ce616,signoff,0.679,0,0.126,,0,541788,46472,make signoff from a fresh clone with an empty build folder in 57 min: SIGNOFF PASS (30 checks incl. record and lock) and 7 own checks pass; DEF and GDS byte-identical to signoff-4; bench 47 s under load
views-release,2026-12-25,98ce616,views,,,,,,,,make views and make -k views-check in the fresh clone of release-1.0: LEF netlist equivalence and all 12 SDC sessions pass; Liberty ff passes; ss and tt fail 7 arcs each on the APB data outputs as in views-4 (listed miss)
release-1.0-bars,2026-12-25,98ce616,signoff,0.679,0,0.126,,0,541788,46472,signoff run --release in the fresh clone of release-1.0 (26 min): SIGNOFF PASS with release true (30 checks incl. record); bench 44 s under load (note)
views-libmodel,2026-12-25,ec1b6d7,views,,,,,,,,Liberty read-back on the views of views-release with the check reading each output table at the SDC load plus the pin's own capacitance as OpenSTA does: ss tt ff pass (worst +2.5 +1.8 +0.9 ps against -26.8 -14.3 -9.7 in views-4); models unchanged; derates parasitics delay calculator and input slew ruled out
cts-trials,2026-12-25,c9f1743,cts,,,,,,,,four candidate core_clk trees of clkbuf_16 clkinv_16 and inv_16 built on the signoff-2 placement and the one with the earliest latest sink kept: 2.88 ns against 3.21 ns at the tree stage (runs/cts-trials.rst)
route-congestion,2026-12-25,98ce616,route,,,,434,,,,global-route demand per gcell and layer of the release 1.0 layout: middle of the L at 85 to 128% mean usage; routed nets over 100 um at 1.16 times their box at the median and 12.05 at most (runs/route-congestion.rst)
place-trials,2026-12-25,98ce616,place,,,,0,,,,placement trials judged at global route: met4 pitch 27.14 54.28 81.42 um and density 0.45 to 0.25 with and without the east-end blockage; 81.42 um with the blockage routable at 0.25 to 0.35 (runs/route-congestion.rst)
spread-d35,2026-12-25,4ae0707,route,0.795,0,0.114,2336,,,,copy at density 0.35 with the tree of b1aa222 (clusters of 30): route-stage global route 2336 edges over 80% by 2517 tracks; global-route misses 336 slew 145 load; first routed extraction 303 and 96; 79 leaves split; core_clk 2.837 to 3.169 ns at ss on quick sign-off parasitics
spread-d35c20,2026-12-25,4ae0707,route,,,,1270,,,,copy at density 0.35 with clusters of 20: 1270 edges over 80% by 1354 tracks; global-route misses 432 and 183; first routed extraction 472 and 154; no leaf split; not timed
spread-d30,2026-12-25,4ae0707,route,1.292,0,0.160,1070,,,,copy at density 0.30 with clusters of 20: 1070 edges over 80% by 1137 tracks; global-route misses 129 and 44; first routed extraction 58 and 11; no leaf split; core_clk 3.121 to 3.325 ns at ss (over the 3.30 aim)
route-spread,2026-12-25,fb3ef72,route,,,,988,0,,,density 0.25 with clusters of 20: 988 edges over 80% by 1017 tracks (0 at full capacity); global-route misses 40 and 13; first routed extraction 0 and 0; no leaf split; detailed route 39 s with no marker; routed nets over 100 um run 1.03 times their box at the median and 3.34 at most (1.16 and 12.05 in release 1.0)
rf-region,2026-12-25,6e88a19,route,,,,869,,,,trial copy of the route-spread flow with the report FIFO cells held in a region at x 700 to 1400 um and y 500 to 800 um: route-stage global route 869 edges over 80% by 887 tracks (988 by 1017 without); global-route wire 7.12 m (7.00); tightest gcell still at the template lower-left corner (113%); not taken further
signoff-5,2026-12-25,fb3ef72,signoff,1.025,0,0.159,,0,550938,45553,whole sign-off with --record on the route-spread layout: SIGNOFF PASS (29 checks); own checks pass; core_clk 2.591 to 2.879 ns skew 0.289 at ss; tdm_bclk 1.023 to 1.121; pclk 0.745 to 0.758; 29 hold buffers 251.5 um2; IR 0.92% VDD 0.84% VSS; bench runs 66 s under load (note)
spares-5,2026-12-25,fb3ef72,place,,,,,,,,spare cells of the signoff-5 build: 676 cells in 52 groups (6961.7 um2; 1.46% of the cell area at placement); none lost or resized through the stages; placed netlist equivalent to the RTL; scan flush and sign-off equivalence pass; spare list read back (runs/spares.rst)
views-5,2026-12-25,fb3ef72,views,,,,,,,,make views and make -k views-check on the signoff-5 layout with four threads: LEF netlist equivalence spares and all 12 SDC sessions pass; Liberty ss tt ff pass within 2.4 ps; setup 1.0256 against 1.0252 and hold 0.1587 against 0.1589 ns; the spare check fails on a list with one cell moved or left out
analyses-5,2026-12-25,fb3ef72,analyses,,,,,,,,make analyses on the signoff-5 layout and parasitics: SRAM read paths 2.230 ns worst (template port 1); accumulator loops 1.276 ns; scan crossings 0.458 ns; SRAM hold 0.199 ns at ff (estimate)
supply-current-5,2026-12-25,a76aedb,analyses,,,,,,,,make supply-current on the signoff-5 layout and its sign-off current files (and again on the release-1.1 clone with the same result): PASS; via4 onto the SRAM bars 56.4% on VDD (u_win1) and 62.0% on VSS (u_hist0); core met4-met5 arrays up to 38.6%; met4 27.5%; met5 14.4%; fails on doubled currents and a truncated file
release-1.1,2026-12-25,3c1eaf3,signoff,1.025,0,0.159,,0,550938,45553,make signoff from a fresh clone with an empty build folder in 44 min: SIGNOFF PASS (30 checks incl. record and lock) and 7 own checks pass; DEF and GDS byte-identical to signoff-5; bench runs 64 s under load (note)
release-1.1-bars,2026-12-25,3c1eaf3,signoff,1.025,0,0.159,,0,550938,45553,signoff run --release in the fresh clone of release-1.1 (32 min): SIGNOFF PASS with release true (30 checks incl. record); bench runs 56 s (note)
views-1.1,2026-12-25,3c1eaf3,views,,,,,,,,make views (5 min) and make -k views-check (8 min) in the fresh clone of release-1.1: LEF netlist equivalence spares all 12 SDC sessions and the ss tt ff timing models pass
bench-1.1,2026-12-25,96f23c7,bench,,,,,,,,"make bench alone on an idle machine: the seven bench runs took 55 s in all against the 40 s budget (note, not a failure); 46 s wall for the check"
ci-1.1,2026-12-25,96f23c7,ci,,,,,,,,bash .ci/run in a fresh clone with an empty HOME: make test 11 passed 0 failed in 13 min (bench mutants unit benches reset check coverage placement placed equivalence early check placement checks floorplan rules scan flush)
bench-tickets,2026-12-25,6ce11fa,bench,,,,,,,,"signoff --only design,bench with the APB master waiting on ticket_serving alone: the seven bench runs took 14.2 s in all idle (41.2 s before on the same machine, 44.3 s to 11.7 s one after another) and 20.0 s with 4 cores at load 6; run logs unchanged; coverage 98.0% lines 96.0% branches; mutants 28 of 30 and 16 of 20 in 418 s"
eco-plan,2026-12-25,96eb966,eco,0.84,0,0.16,,0,,45553,"make metal-eco on release 1.1 (signoff-5): 14-node patch on 28 spares in 9 groups (2 dfrtp, 7 nand2, 2 nor2, 2 a21oi, 2 o21ai, 13 inv incl. 5 pairs), 57 nets routed with all others held, 0 DRC, 0 antenna, 0 slew/load misses; flow timing at max rules: func ss setup +0.84 (release 1.1 path), patch paths +1.33 ns at ss, hold +0.496 at ff; earlier trials -1.38 ns with 21/7 misses and +0.36 with 5/2"
signoff-eco,2026-12-25,8c4b5b2,signoff,1.025,0,0.159,,0,550938,45553,"signoff run of the release 1.2 ECO configuration on the ECO layout of run eco-plan with --record: SIGNOFF PASS, 31 checks (frozen: no cell added, removed, resized or moved, 57 nets rerouted; bench 8 runs incl. +test=lost; gatesim on the ECO netlist; faults 9 of 9; mutants 28/30 and 16/20; coverage 98.38% lines 96.73% branches); setup func +1.025 shift +6.904 ns at ss; hold +0.159 ns at ff; power 96.99 mW; wire 5.660 m"
eco-tb,2026-12-25,05b1f61,bench,,,,,,,,"the patched bench (eco/tb.patch) on the patched RTL with a scratch configuration: design and bench PASS in 8 runs (25.0 s under load, 14.2 s lighter), mutants 28/30 and 16/20 (one drawn in track_drop, caught by the lost run), coverage 98.38% lines 96.73% branches; on the release 1.1 RTL the registers, lost and track runs fail; each of the 9 faults caught by hand and by the faults check"
eco-unit,2026-12-25,a47562a,bench,,,,,,,,"unit bench regs_lost (eco/unit.patch) on the patched register unit: PASS in both simulators (17 us simulated); fails in both on a clear that wins over the event for bit 4, a clear that wins for all bits, bit 4 left out of the irq OR, IRQ_ENABLE bit 4 not written and track_drop not connected"
views-eco,2026-12-25,917a4d6,views,,,,,,,,"make views (4.4 min) and make -k views-check (7.9 min) on the ECO layout with run signoff-eco: lef, netlist (465,376 instances), equiv against the patched RTL, 12 sdc sessions (within 2.0 ps), lib ss/tt/ff (within 2.4 ps) and spares (28 used, 648 free) all PASS"
ci-1.2,2026-12-25,15be7f9,ci,,,,,,,,"bash .ci/run in a fresh clone with an empty HOME and CI_JOBS=4, beside the release clone: make test 14 passed 0 failed in 11 min (bench, mutants, unit benches, reset check, coverage, ECO bench, ECO unit bench, ECO reset check, placement, placed equivalence, early check, placement checks, floorplan rules, scan flush)"
release-1.2,2026-12-25,917a4d6,signoff,1.025,0,0.159,,0,550938,45553,"make signoff in a fresh clone with an empty build folder, 70 min: release 1.1 rebuilt (DEF and GDS byte-identical to signoff-5) and the ECO built on it (DEF, GDS and netlist byte-identical to signoff-eco); SIGNOFF PASS springsnail_upt (29 passed) and springsnail_upt_eco (31 passed), record included, lock not applicable in the clone folder; 15 of 15 steps pass including the own checks of both layouts"
release-1.2-bars,2026-12-25,917a4d6,signoff,1.025,0,0.159,,0,550938,45553,"signoff run signoff/springsnail_upt_eco.toml --release in the release-1.2 clone, 24 min: SIGNOFF PASS, 32 passed (lock, faults 9 of 9 and record included), report marked release"
views-1.2,2026-12-25,917a4d6,views,,,,,,,,"make views (3.9 min) and make -k views-check (5.8 min) in the release-1.2 clone from the ECO database: lef, netlist, equiv with the patched RTL, 12 sdc sessions against hand-off and sign-off parasitics, lib ss/tt/ff and spares (28 used, 648 free) all PASS"
gating-rtl,2026-12-26,84fa7a0,bench,,,,,,,,"register clock gates unit by unit on the locked bench's workload: report FIFO, SRAM wrappers, bank and detector pass; the register unit failed the workload (configuration not reset in simulation behind a closed gate) until its gates were held open during reset; every unit bench, ten bench runs and the four-state reset check pass"
cts-gating,2026-12-26,84fa7a0,cts,,,,,,,,"tree trials on the gated placement: gates on whole groups 4.27-4.47 ns (builder's register latency at ss, estimate), copies for 48 pins 3.62-3.79, gate-only leaves 3.11-3.43 with slew over 0.20, leaf pairs for every register 2.73-3.44 by setting; leaf pairs kept (commit 1c170ca: 2.882-3.214 estimate, 2.897-3.264 routed)"
signoff-13,2026-12-26,7dae586,signoff,0.423,0,0.144,3046,0,593061,48983,"make signoff: 31 checks pass (power 63.64 mW against the 77.5 mW goal, frozen, faults 24 of 24, mutants 26/30 and 18/20), record failed on release 1.2's figures and was renewed by --only size,placement,routing,slack,exceptions,constrained,power,record --record; 7 own checks pass; core_clk 2.897-3.264 ns skew 0.367; 57 hold cells 0.07%; overflow is route-stage tracks over 80%"
release-1.3,2026-12-26,9c434a0,signoff,0.423,0,0.144,3046,0,593061,48983,"make signoff in a fresh clone beside the locked copies, 57 min: DEF and GDS byte-identical to signoff-13; SIGNOFF PASS, 32 passed (lock, power goal 63.64 mW, frozen, faults 24 of 24, record); 8 of 8 steps pass including every own check"
release-1.3-bars,2026-12-26,9c434a0,signoff,0.423,0,0.144,,0,593061,48983,"signoff run --release in the release-1.3 clone, 41 min: SIGNOFF PASS, 32 passed, report marked release"
views-1.3,2026-12-26,9c434a0,views,,,,,,,,"make views (8 min) and make -k views-check (21 min) in the release-1.3 clone: lef, netlist, 12 sdc sessions, lib ss/tt/ff and spares (715 free in 55 groups) PASS; equiv of the hand-off netlist with the RTL undecided after 900 s (1,560 registers without partner), a listed miss"
ci-1.3,2026-12-26,9c434a0,ci,,,,,,,,"bash .ci/run in a fresh clone with an empty HOME: 12 passed, 0 failed, 769 s"
place-98m,2026-12-26,08865aa,cts,0.326,0,0.153,2591,,,34924,"release 1.3's RTL synthesized, placed and given its tree at 10.1725 ns: synthesis 34,924 cells (33,704 at 11.6257), placement +0.350 ns ideal, tree stage +0.341 ns (builder) and +0.326 at the bank's sample register by the grouping script; no endpoint fails; route-stage global route 2,591 edges over 80% by 3,442 tracks; release 1.3's own layout has 488 endpoints within 1.4532 ns"
signoff-14,2026-12-26,08865aa,signoff,0.440,0,0.147,3530,0,593405,50088,"make signoff on the first layout at 10.1725 ns: 31 checks pass, record fails on release 1.3's figures (period, power, cells, wire, excepted endpoints) and was renewed by --only size,placement,routing,slack,exceptions,constrained,power,record --record (run record-14); power 65.86 mW; core_clk 3.012-3.322 ns skew 0.309; recovery 0.650 ns at ss; 33 hold cells 0.05%; IR 0.66%; 7 own checks pass; overflow is route-stage tracks over 80% (2,664 edges)"
power-86m,2026-12-26,a1194cf,signoff,,,,,,,,"signoff run --only power -D core_period=11.6257 -D power_run=test=workload,period_ns=11.6257 on the signoff-14 layout: 63.92 mW at 86.016 MHz (clock network 13.78, registers 10.02, combinational 11.22, macros 28.91) against 65.86 at 98.304 MHz"
analyses-14,2026-12-26,fb0ba3c,analyses,,,,,,,,"make analyses on the signoff-14 layout and parasitics: SRAM read paths 1.590 ns worst (template port 0), next stage 0.654; accumulator loops 0.735 ns; scan crossings 0.478 ns; SRAM hold 0.191 ns at ff (estimate)"
sync-mtbf-14,2026-12-26,581bc95,analyses,,,,,,,,"make sync-mtbf on the signoff-14 layout: first-stage cells extracted and simulated at ss/tt/ff (tau 180-187 ps reset-type, 243 ps set-type at ss); lowest MTBF 10^1.7 years (APB request synchronizer, 98.304 MHz, ss, edges every 6 pclk cycles), 10^4.4 at 86.016 MHz; every other crossing 10^6.1 years or more"
handoff-equiv,2026-12-26,d2f26f7,views,,,,,,,,"cause of the undecided hand-off netlist proof shown on release 1.3's netlists: the tree stage's register clock gate copies, named by no hint stage; a two-step proof passed on 1.3 (24 s + 16 s) but was undecided on 1.4 (1,337 registers unpaired); with the 1,025 copies merged into their 73 gates after a structural check the one-step job proves 1.4's hand-off netlist in 21 s; fails on a pready inverter and a copy given another gate's enable"
release-1.4,2026-12-26,581bc95,signoff,0.440,0,0.147,3530,0,593405,50088,"make signoff in a fresh clone beside the locked copies, 50 min: DEF and GDS byte-identical to signoff-14; SIGNOFF PASS, 32 passed (lock, goals period 10.1725 ns and power 65.86 mW, frozen, faults 33 of 33, record); 8 of 8 steps pass including every own check"
views-1.4,2026-12-26,581bc95,views,,,,,,,,"make views and make -k views-check in the release-1.4 clone (11 min): lef, netlist, equiv (1,025 gate copies merged, proved in about 21 s), 12 sdc sessions, lib ss/tt/ff (within 2.0 ps) and spares (676 free in 52 groups) all PASS"
release-1.4-bars,2026-12-26,581bc95,signoff,0.440,0,0.147,,0,593405,50088,"signoff run --release in the release-1.4 clone, 41 min: SIGNOFF PASS, 32 passed (faults 33 of 33, record), report marked release"
ci-1.4,2026-12-26,581bc95,ci,,,,,,,,"bash .ci/run in a fresh clone with an empty HOME and CI_JOBS=4, beside the release-1.4 clone: 12 passed, 0 failed, 16 min"
reset-trees,2026-12-26,a38bae9,route,0.806,0,0.151,1752,0,613438,53067,"reset tree placement on 701f729's RTL: root beside the synchronizer left a 2.8 mm root net flagged by the router's coupling estimate at 0.72 of the supply in every stage and 3 slew misses (2.453 ns at reset_tree_core_clk_l4_1/A); a repair of the tree nets with the tree buffers free strung 30 repeaters and cut recovery at placement to 1.36 ns (not routed); root at the centre with the synchronizer beside it and the tree buffers held: 12 repeaters, no tree net flagged, electrical 19 of 19 and slack 45 of 45"
signoff-15,2026-12-26,5b5abe7,signoff,0.806,0,0.151,1752,0,613438,53067,"whole sign-off with --record, 8 jobs, 45 min: SIGNOFF PASS, 31 passed (goals period 10.1725 ns and power 66.79 mW, frozen, faults 35 of 35); own checks pass: core_clk 2.781-3.118 ns skew 0.337, core reset recovery 5.005 ns and removal 0.524 ns, hold buffers 47 cells 0.05%, eight chains flush, floorplan rules with synchronizer pairs, supply current, sync-mtbf lowest 10^7.05 years and 1.56e-7 a year summed"
power-86m-15,2026-12-26,ca635a3,signoff,,,,,,,,"signoff run --only power -D core_period=11.6257 -D power_run=test=workload,period_ns=11.6257 on the signoff-15 layout: 64.84 mW at 86.016 MHz (clock network 13.82, registers 10.18, combinational 11.94, macros 28.90) against 66.79 at 98.304 MHz"
sync-mtbf-15,2026-12-26,5b5abe7,analyses,,,,,,,,"make sync-mtbf SYNC_MTBF_JOBS=4 on the signoff-15 layout and parasitics, beside the sign-off run, 8.3 min: every first stage sdfrtp_1 but the acknowledge's sdfstp_1; lowest 10^7.05 years (u_sample_fifo.u_state_sync), u_req_sync 10^7.5 (t_r 8.437 ns), summed 1.56e-7 a year at 98.304 MHz; 10^10.49 and 5.66e-11 at 86.016 MHz; PASS against 10^6 years and 1e-5 a year"
analyses-15,2026-12-26,5b5abe7,analyses,,,,,,,,"make analyses on the signoff-15 layout and parasitics: SRAM read paths 1.677 ns worst (template port 1); accumulator loops 1.211 ns; scan crossings 0.328 ns; SRAM hold 0.268 ns at ff (estimate)"
release-1.5,2026-12-26,ca635a3,signoff,0.806,0,0.151,1752,0,613438,53067,"make signoff in a fresh clone beside the locked copies, 62 min (CI beside it for 18): DEF and GDS byte-identical to signoff-15; SIGNOFF PASS, 32 passed (lock, goals period 10.1725 ns and power 66.79 mW, frozen, faults 35 of 35, record 21 of 21); 10 of 10 steps pass including the reset distribution and synchronizer MTBF checks"
views-1.5,2026-12-26,ca635a3,views,,,,,,,,"make views and make -k views-check in the release-1.5 clone (5.5 + 8 min, beside the --release run): lef, netlist, equiv (1,024 gate copies merged, proved in about 21 s), 12 sdc sessions, lib ss/tt/ff (within 3.5 ps) and spares (637 free in 49 groups) all PASS"
ci-1.5,2026-12-26,ca635a3,ci,,,,,,,,"bash .ci/run in a fresh clone with an empty HOME, CI=true and CI_JOBS=4 and no other environment but PATH, PDK_ROOT and FLOW_HOME, beside the release-1.5 clone: 12 passed, 0 failed, 18 min"
release-1.5-bars,2026-12-26,ca635a3,signoff,0.806,0,0.151,,0,613438,53067,"signoff run --release in the release-1.5 clone, 43 min (the views beside it for 13): SIGNOFF PASS, 32 passed (faults 35 of 35, record 21 of 21), report marked release"
xtalk-15,2026-12-26,eab1d1f,analyses,0.680,,0.011,,,,,"release 1.5 layout and signoff-15 parasitics with couplings at zero on the early side (the late side then believed doubled, in fact the quiet reading): func ss setup +0.680, func ff hold +0.011, shift ff hold -0.123 (scan_in[5] to u_corr_sched.read_lag[6]) and tt -0.088; widest sync pair 19.3 um, four over 15 um"
xtalk-eco,2026-12-26,eab1d1f,eco,,,,,,,,"ECO-stage hold repair on the router's own extraction read with couplings doubled late and zero early, margin 0.05 ns: 4,522 endpoints, 6,162 buffers and 1,911 resizes (+1.7% area) against two failing endpoints in the sign-off reading; dropped, run stopped"
xtalk-16a,2026-12-26,eab1d1f,route,0.773,0,0.157,1472,0,,,"pairs stacked and locked also in the tree stage, clock nets above the leaves at twice the spacing: core_clk 2.922-3.310 ns (fails 3.30), pairs within 7.3 um, ff hold with early couplings at zero +0.040"
cts-locks,2026-12-26,eab1d1f,cts,,,,,,,,"tree stage of HEAD and of the locked-pair variant on one placement: candidates 2.752-3.029 ns against 3.109-3.406 ns (900/100/20), threads 4 and 8 alike; locks kept to the placement stage"
xtalk-16b,2026-12-26,eab1d1f,route,0.493,0,0.141,3977,0,,,"placement repair buffers redone (2,258 to 2,142), no tree-stage locks, three times the spacing on clock, test and synchronizer nets: core_clk 2.932-3.348 ns (fails), the last sinks the TDM region's synchronizers behind pair cells 120 um outside the region"
xtalk-16c,2026-12-26,eab1d1f,route,0.590,0,0.152,3977,0,,,"leaf pairs join their registers' region: core_clk 2.899-3.288 ns; glitch estimate net428 (inv_1 on a scan_en branch) 0.791 V over its 0.697 V margin at ff; simulated peaks 0.16-0.25 V against estimates of 0.50-0.60 V at ss"
xtalk-16d,2026-12-26,eab1d1f,signoff,0.604,0,0.152,3977,0,620264,53163,"test tree drivers at least size 8 and synchronizer sources size 4: highest glitch estimate 0.878 of its margin (net194, ff), 118 nets over half their margin; --only slack,electrical"
xtalk-16f,2026-12-26,3ae9922,analyses,-1.769,,-0.093,,,,,"the xtalk-16d layout with the late side reading a copy with every coupling doubled (the timer ignores a factor above one): func ss setup -1.769 (336 endpoints, u_regs access_addr to ack_rdata), hold ss +0.057, tt -0.073 (50), ff -0.093 (238); shift setup +5.361, hold as func"
cell-steps,2026-12-26,3e7a127,analyses,,,,,,620264,53163,"scripts/cell_steps.py on the release 1.5 and release 1.6 builds: 53,067 and 53,163 placed cells as the sign-off counts them; placement repair buffers 2,258 (118 serving no limit) and 2,142; hold buffers 47 and 30"
si-faults,2026-12-26,03f4efc,analyses,,,,,,,,"make signal-integrity seen to fail: release 1.5's DEF with release 1.6's parasitics, and the via-fixed DEF with the parasitics of the layout before it (parasitics from another DEF); a copy of the parasitics without couplings (bound not applied at a probe clock pin)"
signoff-16,2026-12-26,3e7a127,signoff,0.604,0,0.152,3977,6,620264,53163,"whole sign-off with --record, 8 jobs, 58 min: SIGNOFF FAIL, 30 passed, drc failed on 6 ct.1_b contacts at sdfstp set pins (router via beside the cell's contact that its LEF leaves out), mended by the final stage (3119424); power 67.45 mW, wire 6.58 m, IR 0.64%"
ci-1.6,2026-12-26,08e0794,ci,,,,,,,,"bash .ci/run in a fresh clone with an empty HOME, CI=true and CI_JOBS=4 and no other environment but PATH, PDK_ROOT and FLOW_HOME, beside the release-1.6 clone: 12 passed, 0 failed, 20 min"
release-1.6a,2026-12-26,08e0794,signoff,,,,,,,,"make signoff in a fresh clone of 08e0794, stopped after the routing check failed: DEF equal to run signoff-16's but for six dropped set-pin vias; routing failed on met1 spacing at those six pins (reset_tree_core_clk_l1_24_out at 853.780 673.030 um and 5 more), the other 24 checks that had run passed; the vias then moved onto the cell's contact (331c854)"
release-1.6b,2026-12-26,87873d6,signoff,,,,,,,,"make signoff in a fresh clone of 87873d6, stopped at the placement check once the same DEF failed the routing check alone in the main folder: met1 spacing at the six set pins, at the cell's met1 tab edge beside the moved via (853.73 to 853.83 um on reset_tree_core_clk_l1_24_out); the fix keeps a met1 patch over the router's pad (b47af53)"
xtalk-16g,2026-12-26,03f4efc,analyses,-1.769,,-0.093,,,,,"make signal-integrity's script on the signoff-16 layout and quick parasitics, 4 jobs: bound as xtalk-16f; 3,557 glitch-critical nets, highest estimate 0.878 of its margin (net194, ff); 118 nets simulated (87 ff, 31 ss), highest peak 0.420 V against 0.697 V (net300), peaks 0.18 to 0.73 of their estimates, no receiver output flipped; 92 false misses on antenna diodes among the simulated receivers, mended in 82fc00a"
ci-1.6b,2026-12-26,87873d6,ci,,,,,,,,"bash .ci/run in a fresh clone of 87873d6 with an empty HOME, CI=true and CI_JOBS=4 and no other environment but PATH, PDK_ROOT and FLOW_HOME, beside the release-1.6 clone: 12 passed, 0 failed, 24 min"
release-1.6,2026-12-26,82fc00a,signoff,0.604,0,0.152,3977,0,620264,53163,"make signoff in a fresh clone of b47af53 beside the locked copies, moved on to 82fc00a (the signal integrity check's diode filter) before the own checks, 124 min with CI beside it: DEF and GDS equal to the main folder's (sha256 0ac80e47..., c623ac0b...); SIGNOFF PASS, 32 passed (lock, goals period 10.1725 ns and power 67.45 mW, frozen, faults 35 of 35, record 21 of 21, drc and routing clean); 10 of 11 own steps pass (sync-mtbf 10^7.05 years at the weakest, 1.63e-7 a year); crosstalk delay and glitch fails: the bound (setup -1.769, hold -0.093 ns) and ten pins of a mux2_2 without a margin"
release-1.6-bars,2026-12-26,82fc00a,signoff,0.604,0,0.152,,0,620264,53163,"signoff run --release in the release-1.6 clone beside its own checks, 50 min: SIGNOFF PASS, 32 passed (faults 35 of 35, record 21 of 21), report marked release"
views-1.6,2026-12-26,82fc00a,views,,,,,,,,"make views and make -k views-check in the release-1.6 clone (8.4 + 10 min, beside the --release run): lef, netlist, equiv (1,024 gate copies merged, proved), 12 sdc sessions (10.1 ps at most), lib ss/tt/ff (within 4.2 ps) and spares (637 free in 49 groups) all PASS"
xtalk-16h,2026-12-26,1f73ab2,analyses,-1.769,,-0.093,,,,,"make signal-integrity's scripts in the main folder on the release-1.6 DEF and the clone's parasitics, margins with mux2_2 (225 receiver corners): no receiver without a margin, every estimate under its margin (0.878 at the worst, net194), 118 nets to simulate, ss simulations done, ff simulations not finished when the session's work was committed; bound as release-1.6"
regs-decode,2026-12-26,c987860,analyses,-1.197,,,4348,0,,,"registered decode step in the register unit, laid out to GDS (11.5 min; placement first failed on a synchronizer pair without a free site, 592af6a); quick sign-off setup +0.649 ns, hold +0.143 ns; full crosstalk bound at func ss: -1.197 ns over 355 endpoints, the read path from a solver status bit through the read multiplexer to ack_rdata -1.064 ns, the worst the bank's sample multiplexer (read_mic to sample, -1.197); route-stage overflow 4,348 edges by 5,428 tracks"
regs-split,2026-12-26,c987860+,analyses,-1.576,,,2372,0,,,"decode and gather steps, the read multiplexer split into four registered parts by source group (uncommitted RTL on c987860), laid out to GDS (12 min); quick sign-off setup +0.644 ns, hold +0.150 ns; full crosstalk bound at func ss: -1.576 ns over 190 endpoints (0.70 to 2.47 ns lost to the bound, 1.64 ns on average), worst the bank's sample multiplexer (read_mic to sample), then a history memory select (corr_sched state to u_hist3 csb0, -1.396) and the report head into its read part (report_fifo count to part_report, -1.042); no ack_rdata endpoint among the 725 under 0.5 ns, 11 part_report bits under 0, no other read part under 0; route-stage overflow 2,372 edges by 2,916 tracks"
xtalk-bound-16,2026-12-26,648430b,analyses,-4.164,,-0.160,,,,,"the windowed crosstalk bound on the release 1.6 layout and parasitics: func ss setup -4.164 ns over 2,898 endpoints (full reading at factor 3: -4.579; factor 2 with windows -1.940, without -2.081), hold -0.083 ss, -0.157 tt, -0.160 ff; 93% of the counted couplings above factor 2, 0.85 of 686 pF outside the windows; reconvergence credit taken off the worst path 0.358 ns; the check fails on a missed bound, couplings removed, another DEF, a listed net missing and a setup figure keeping the credit (one bad input each); 42 min at 3 jobs"
xtalk-delay-16,2026-12-26,bcd02b0,analyses,,,,,,,,"scripts/xtalk_delay_sim.py on release 1.6's ten worst setup (ss) and hold (ff) paths under its doubled bound, every stage in ngspice with the neighbours as ideal ramps at their fastest edges: slack lost in simulation 1.59 to 1.74 times the bound's on setup and 1.27 to 1.50 times on hold, every path over; fails with a bound scaled to 1, passes at 4; 13 min at 2 threads"
glitch-fine-16,2026-12-26,648430b,analyses,,,,,,,,"the glitch check on release 1.6 with its own extraction at 0.1, 0.01, 0.001 and 0.0001 fF (ss/ff coupling 686/603, 742/655, 757/669, 757/669 pF): net194 at 0.878, 1.027, 1.065, 1.065 of its margin at ff; 0.001 fF converged and taken; at 0.001 fF eight scan_en branches over their margin, 198 nets simulated, highest peak 0.531 V (0.76 of its margin), no flips; the simulations 6.5 times cheaper (model bins cut, ramp ladder, 50 ps step, KLU)"
spacing-16,2026-12-26,bc34e18,analyses,,,,,,,,"make spacing-check on the release 1.6 DEF: 1,938 ruled nets, 303.96 mm of ruled wire, 1,750.9 um closer than the rule (0.58%), all on tapered wire; 42 nets over the 4.5 um limit, excused by the glitch estimates of release 1.6 at 0.1 fF; fails on seven bad inputs"
xtalk-hold-17,2026-12-27,cc851c9,xtalk,,,-0.202,,0,,,"hold repair under the windowed bound on the ECO stage's DEF of the release 1.7 layout: 665 endpoints under 0.03 ns (worst -0.202 shift tt), 665 delay cells (397 buf_1, 228 clkdlybuf4s15_1, 36 clkdlybuf4s25_1, 4 dlygate4sd3_1), routed clean; an SRAM pin's cell first placed at the macro's origin drove 199 fF and broke the sign-off's load and slew limits, now placed at the pin; the stage's extraction equals the sign-off's; after it, hold under the bound -0.066 ns at worst over up to four endpoints"
coverage-17,2026-12-26,2ae1e65,coverage,,,,,,,,"make coverage on the register unit with decode and gather steps: lines 98.19% (1,463 of 1,490), branches 93.89% (753 of 802); the new unreached branches are the else arms of the gated decode and gather registers"
mutants-17,2026-12-26,2ae1e65,mutants,,,,,,,,"make mutants (3 jobs, 1,190 s): 26 of 30, control 18 of 20, the same six survivors as release 1.6; eight mutants in upt_regs, all caught"
ci-17,2026-12-27,bcd02b0,ci,,,,,,,,".ci/run in a fresh clone with an empty HOME and CI=true: 12 passed, 0 failed"
signoff-17,2026-12-27,47fa3db,signoff,0.642,0,0.155,2372,0,620470,51800,"signoff run -j 8 --record on the release 1.7 layout, 62 min: SIGNOFF PASS, 31 checks (faults 37 of 37), power 66.53 mW, wire 6.37 m; a first run before the set-pin via fix failed DRC ct.1_b at one contact of a net with three set pins (the script had skipped every via after the first in a net)"
si-17,2026-12-27,f76ed9f,analyses,-3.876,,-0.066,,,,,"make signal-integrity on the release 1.7 layout with the parasitics of a quick sign-off run of the same DEF, 41 min at 4 jobs: setup under the windowed bound -3.876 ns at func ss (1,844 endpoints; full reading -4.241), hold -0.066 shift ff, -0.054 func ff, -0.020 shift tt, -0.004 func tt; credit taken off 0.237 ns; glitch at 0.001 fF: scan_en held low at ff 0.771 V against 0.706 V, sixteen receiver pins of sdfstp_2 and sdfrtp_4 synchronizer second stages without a margin (added in eb2c779), no simulation run; failed, 22 misses"
si-17b,2026-12-27,eb2c779,analyses,-3.876,,-0.066,,,,,"make signal-integrity on the release 1.7 layout with the synchronizer receiver margins added (noise margins rerun), 34 min at 6 jobs: timing as si-17; glitch at 0.001 fF on 3,738 nets: every estimate under its margin but the scan_en port net held low at ff (0.771 V against 0.706 V, simulated 0.174 V); 105 nets simulated, highest peak 0.50 of its margin (net236), no flips; failed, 6 misses (5 timing, scan_en)"
spacing-17,2026-12-27,eb2c779,analyses,,,,,,,,"make spacing-check on the release 1.7 DEF with run si-17b's estimates: 49 nets over 4.5 um excused by their glitch estimates, scan_en (147.7 um closer than the rule) not, since its estimate misses at ff; failed, 1 net"
detect-window,2026-12-27,882d24c,unit,,,,,,,,"detector benches at 4 and 5 lanes with the three stale-slot cases (STOP 0, a pulse soon after a restart with DET_PRIME 0, a trigger 40 lags after the previous stop lag): every case fails on the previous detector (extra captures, a capture of stale pulses with every microphone found, microphone b missing from the second window) and passes on the mended one in both simulators, four states seeds 1 to 8; top-level model reports equal to every expect.hex; locked testbench 17 of 17; faults detector_window_test_removed, detector_staging_off and detector_copy_skipped fail the bench"
floor-rate,2026-12-27,882d24c,model,,,,,,,,"detector model at reset settings, bursts of 6,500 LSB 800 lags apart in 30 LSB rms noise: peak over threshold 2.28 to 2.36 for the first burst, 1.42 to 1.47 for the second, 1.06 to 1.19 from the fifth; 19 of 32 bursts at levels drawn from 5,000 to 8,000 LSB passed the threshold at no microphone"
cts-18,2026-12-27,528d942,cts,,,,,,,,"tree stage trials on the release 1.8 placement: the six settings of release 1.7 left the latest core_clk register pin at 3.362 ns or later on placement estimates (kept 3.076 to 3.399; routed 3.125 to 3.478 against the 3.30 ns limit, run signoff-18), spacing 1,400 um or more with clusters of 36 or more gave 2.903 to 3.148 ns; that setting added to the candidates"
signoff-18,2026-12-27,528d942,signoff,0.122,0,0.148,,0,651970,,"signoff run -j 8 --record on the first release 1.8 layout, 45 min: 30 passed, mutants failed (25 of 30, survivors in the report FIFO entry 12, the done flag of microphone 3, the position clamp and two of the staging count); power 68.52 mW, 36,849 synthesized cells, wire 7.07 m; own clock report failed (core_clk 3.125 to 3.478 ns against 3.30); with the track run among the twelve the mutant check alone passed 26 of 30 and 18 of 20"
signoff-18b,2026-12-27,ac9d955,signoff,0.808,0,0.152,,0,667300,,"signoff run -j 8 --record on the release 1.8 layout (tree stage with the seventh candidate), 54 min: SIGNOFF PASS, 31 checks (faults 40 of 40, mutants 26 of 30 and 18 of 20, coverage 98.93% lines and 94.71% branches, bench 17 of 17 in 87 s), power 68.69 mW, 36,849 synthesized cells, 667,300 um2, wire 7.10 m; record written"
si-18,2026-12-27,ac9d955,analyses,-3.779,,-0.092,,,,,"make signal-integrity SI_JOBS=4 in the main folder on the release 1.8 layout with run signoff-18b's parasitics, 26 min: setup under the windowed bound -3.779 ns at func ss (3,463 endpoints), hold -0.092 ns at shift ff; glitch at 0.001 fF: ten scan_en branches over their margins at ff (0.801 V against 0.688 V at the worst, simulated 0.327 to 0.505 V), and the receivers of one clock gate copy downsized to sdlclkp_1 without a margin, added to the table in cb02f2b; failed, 23 misses; make spacing-check failed on six nets"
release-1.8,2026-12-27,1706836,signoff,0.808,0,0.152,3473,0,667300,57146,"make signoff in a fresh clone beside the locked copies (layout rebuilt from the tree stage at ac9d955, DEF and GDS byte-identical to the main folder's), 85 min, own checks at cb02f2b: SIGNOFF PASS, 32 passed (lock, goals period 10.1725 ns and power 68.69 mW, frozen, faults 40 of 40, record 21 of 21); 10 of 12 own steps pass (core_clk 2.967 to 3.252 ns, MTBF 10^7.00 years at the weakest, hold buffers 1.40%); crosstalk delay and glitch fails (setup -3.779, hold -0.092 ns, ten scan_en estimates at ff) and the spacing check on five of those nets"
release-1.8-bars,2026-12-27,1706836,signoff,0.808,0,0.152,,0,667300,57146,"signoff run --release in the release-1.8 clone beside its own checks, started at 1706836 (the clone moved to cb02f2b, the noise-margin table alone, during it), 49 min: SIGNOFF PASS, 32 passed (faults 40 of 40, record 21 of 21), report marked release"
views-1.8,2026-12-27,cb02f2b,views,,,,,,,,"make views and make -k views-check in the release-1.8 clone (15.6 + 6.5 min, after the --release run): lef, netlist (468,800 instances), equiv (1,092 gate copies of 78 gates merged, proved), 12 sdc sessions (6.1 ps at most), lib ss/tt/ff (within 4.5 ps) and spares (741 free in 57 groups) all PASS"
ci-18,2026-12-27,0ac51f9,ci,,,,,,,,".ci/run in a fresh clone with an empty HOME and CI=true: 12 passed, 0 failed"
