run,folder,change,stage_reached,wns_ss_ps,tns_ss_ps,hold_ff_ps,overflow,drc,cell_area_um2,cells,slvt_pct,result
1,build/pd,"first full flow at LANES=8 with 16 chains",finish,27.6,0.0,6.4,0,0,8973.0,55081,5.6,"memory advance 46 (SRAM C) and 80 ps extracted"
2,build/pd,"keep-out guard after global placement, clock target report, closest-step memory branch",eco,17.4,0.0,6.8,0,0,8977.4,55069,4.3,"memory advance 47 to 113.5 ps"
3,build/pd,"RTL without unread registers, head and delay-buffer sizing, HB2xp67 memory hold pads",eco,20.6,0.0,1.1,0,0,8983.0,55218,4.9,"ECO padded 1 hold end (-3.9 to 1.1 ps)"
4,build/pd,"memory target 108 ps on estimated wires",finish,20.6,0.0,1.1,0,0,8983.0,55218,4.9,"clock tree unchanged from run 3"
ir-1,build/so_ir,"sign-off grid, power, ir on run 4",signoff,,,,,,,,,"IR FAIL: VDD 2.88%, VSS 2.86%, 82.2 mW"
5,build/pd,"SRAM C on the free clock (RTL), views target, abstract without keep-out blockages",finish,32.2,0.0,1.1,0,0,8890.3,54398,5.0,"memory advance 96.7 to 102.2 ps"
ir-2,build/so_ir2,"sign-off grid, power, ir on run 5",signoff,,,,,,,,,"IR FAIL: VDD 3.50%, VSS 3.34%, 82.1 mW"
6,build/pd_m5,"M5 straps at 5.4 um pitch",finish,34.3,0.0,4.6,0,0,8891.6,54398,5.0,"routing cost measured, no sign-off"
7,build/pd,"M5 straps at 5.4 um, M7 straps 1.088 um wide",finish,32.0,0.0,3.1,0,0,8890.4,54398,5.0,"memory advance 95.8 to 101.2 ps"
so-1,build/so_pd,"sign-off layout, timing, decks and logic groups on run 7",signoff,38.8,,1.3,,13,8890.4,,,"FAIL drc M7.W.2 (13 markers), electrical port_buffers (4 ports); IR pass 2.31% and 2.34%"
8,build/pd,"buffers on every port, M6 straps at 5.4 um, M7 straps 0.64 um",finish,44.5,0.0,4.6,0,0,8959.4,55098,5.1,"memory advance 104.5 to 110.1 ps"
so-2,build/so_pd2,"sign-off drc, ir, electrical, slack, clocks, routing on run 8",signoff,49.1,,5.8,,0,8959.4,,,"PASS 6 of 6; IR 1.65% and 1.51%"
9,build/pd,"clock inverters barred from layout repair",finish,44.1,0.0,3.4,0,0,8944.2,55166,5.4,"floorplan check 53 of 53 on the final DEF"
so-3,build/so_final,"whole sign-off of run 9 with --record",signoff,51.7,,3.1,,0,8944.2,,,"FAIL electrical slew (10 pins on the scan_mode net); gatesim, goals, record failed on stale pending rows only; IR 1.43% and 1.82%"
10,build/pd,"scan_mode freed for slew repair",finish,44.6,0.0,3.3,0,0,8946.7,55209,5.4,"memory advance 97.7 to 103.7 ps"
so-4,build/so_pd3,"sign-off of run 10, stopped once electrical had failed again",signoff,,,,,,8946.7,,,"FAIL electrical slew (10 pins, 498 ps); run stopped"
11,build/pd,"slew repair with the test controls free after every timing repair",finish,44.5,0.0,3.5,0,0,8946.7,55208,5.5,"best layout; memory advance 97.5 to 103.4 ps"
so-5,build/so_pd4,"sign-off of 12 layout, timing, logic and deck checks on run 11 with --record",signoff,50.0,,3.1,,0,8946.7,,,"PASS 12 of 12; IR 1.46% and 1.68%"
12,build/pd12,"hold repaired to 15 ps before routing and padded to 10 ps on the routed database",finish,45.6,0.0,10.4,0,0,9113.2,57384,5.3,"2,176 more cells than run 11, mostly hold buffers"
so-6,build/so_pd12,"sign-off electrical, slack and clocks on run 12",signoff,51.3,,9.8,,,9113.2,,,"PASS 3 of 3"
13,build/pd13,"hold judged with scan_en held as well as free; ECO pads the functional view too",finish,45.6,0.0,10.3,0,0,9113.7,57391,5.2,"two diff_prod ends at -7.8 and -1.8 ps with scan_en held, padded by ECO"
so-x,build/signoff/ofdm_acq,"unplanned whole sign-off of build/pd12 started by a dry run of make signoff while the flow rewrote that folder",signoff,51.3,,9.8,,,9113.2,,,"not counted: inputs changed during the run (SIGNOFF PASS, 29 passed)"
so-7,build/signoff/ofdm_acq (clean checkout),"whole sign-off by make signoff on a clean checkout of commit e85d6b7, layout of run 13",signoff,51.3,,9.8,0,0,9113.7,57391,5.25,"SIGNOFF PASS, 28 passed, 6 not applicable; IR 1.46% and 1.70%"
so-8,build/so_tb2,"bench, coverage, mutants and gate-level runs with the checks for survivors 6 and 100, layout of run 13",signoff,,,,,,,,,"PASS 4 of 4; mutants 27 of 30 and 16 of 20"
so-9,build/signoff/ofdm_acq (clean checkout),"whole sign-off by make signoff on a clean checkout of commit 829de5c, layout of run 13",signoff,51.3,,9.8,0,0,9113.7,57391,5.25,"SIGNOFF PASS, 28 passed, 6 not applicable; mutants 27 of 30 and 16 of 20; own checks pass"
14,build/rel,"flow of run 13 rebuilt from commit 3a76e80 for the DRC seeds, the path report and the views",finish,45.6,0.0,10.3,0,0,9113.7,57391,5.2,"same figures as run 13 at every stage"
so-d1,build/drc_s1,"drc alone with --seed 1, layout of run 14",signoff,,,,,0,,,,"PASS 3 of 3; 161 windows, 64 new beside the release draw"
so-d2,build/drc_s2,"drc alone with --seed 2, layout of run 14",signoff,,,,,0,,,,"PASS 3 of 3; 161 windows, 35 new"
so-d3,build/drc_s3,"drc alone with --seed 3, layout of run 14",signoff,,,,,0,,,,"PASS 3 of 3; 161 windows, 29 new"
so-d4,build/drc_s4,"drc alone with --seed 4, layout of run 14",signoff,,,,,0,,,,"PASS 3 of 3; 161 windows, 24 new; 313 distinct windows over five runs"
so-10,build/so_release (clean checkout),"release run by make signoff SIGNOFF_FLAGS=--release on commit 6fac893, layout of run 13",signoff,51.3,,9.8,0,0,9113.7,57391,5.25,"SIGNOFF FAIL: design item bench/inside (probes bound inside the design); 29 passed; own checks pass"
so-11,build/so_release (clean checkout),"release run by make signoff SIGNOFF_FLAGS=--release on commit 2b4b28c, layout of run 13",signoff,51.3,,9.8,0,0,9113.7,57391,5.25,"SIGNOFF PASS, 30 passed, 4 not applicable; mutants 27 of 30 and 16 of 20 and coverage 98.2% / 97.5% on the main bench; own checks pass"
15,build/ofdm_acq_eco,"functional ECO of release 1.1 by make eco on the final database of run 13: 142 cone cells and 4 scan flops added, 38 cells swept, 8 hold pads",eco,51.3,0.0,9.8,0,0,,57507,5.24,"router 0 violations; 295 nets routed again by the ECO, 348 with changed wiring; largest legalization move 1.7 um"
so-e1,build/so_eco_a,"ECO configuration on the first build of run 15 (hold pads to 10 ps), all checks but bench, coverage, mutants, drc and lvs",signoff,51.3,,9.1,,,,57505,,"all run checks pass but goals (bench figure missing); worst hold u_acq_regs.event_acc[4]/SI +9.1 ps; IR 1.70%; 82.19 mW"
so-e2,build/so_eco_b,"ECO configuration on run 15 (hold pads to 12 ps): frozen, slack, rebuilt, equiv, rtl, clocks, routing, ir",signoff,51.3,,9.8,,,,57507,,"PASS 8 of 8; hold at SS +21.9 ps; shift setup +5.35 ns"
so-e3,"build/so_eco_tb, build/so_eco_mut","ECO configuration's design, bench, coverage and mutants on the patched RTL and bench",signoff,,,,,,,,,"PASS; bench 12 of 12; coverage 98.46% / 97.87%; mutants 27 of 30 and 16 of 20, no mutant drawn in the new logic"
so-e4,build/so_eco_rec,"ECO configuration's bench, size, placement, slack, power, constrained, exceptions and routing on run 15 with --record",signoff,51.3,,9.8,0,,9123.5,,,"PASS 8 of 8; 14 figures written to runs/signoff.csv; power 82.19 mW; wire 326,517 um"
so-12,build/rel11 (clean checkout),"release run by make signoff SIGNOFF_FLAGS=--release on commit 8bbd6e1, stopped after the first failure",signoff,,,,,,,,,"stopped: rebuilt failed in the main configuration, its pattern views/ofdm_acq_*.lib also matched the ECO's committed views (6 committed, 3 built); lock, size, structure, bench, design, coverage, equiv, rtl, lvs had passed"
so-e5,build/so_eco_side,"ECO configuration's lock, gatesim, levels, faults, lvs and drc on run 15 at low priority beside the release run, stopped once the release run had passed",signoff,,,,,,,,,"stopped: lock and lvs had passed; the release run so-13 ran all of them"
so-13,build/rel11 (clean checkout),"release 1.1 run by make signoff SIGNOFF_FLAGS=--release THREADS=14 on commit cc4011e: release 1.0 (run 13's layout) and the ECO layout (run 15's), both configurations and own checks",signoff,51.3,,9.8,0,0,9123.5,57507,5.24,"SIGNOFF PASS ofdm_acq (30 passed, 4 not applicable) and SIGNOFF PASS ofdm_acq_eco (31 passed, 3 not applicable); own checks pass on both; 82 minutes"
ci-1,clean checkout,"CI by .ci/run (make ci THREADS=12) on commit cc4011e with an empty HOME, nothing else running",ci,,,,,,,,,"5 passed, 0 failed (ci-signoff, ci-eco, ci-flow, ci-early, ci-floorplan); 13 minutes"
c1,build/ofdm_acq_compact,"compact derivative, first full flow: 299.865 x 199.910 um die, port registers fixed at their pins, 38 spare clusters, hold target 15 ps",finish,11.2,0.0,9.8,0,0,9263.7,59324,4.6,"5,102 hold buffers, 4,525 of them on scan-in; fft_bin_valid and fft_out_ready had no register through buffers alone"
ir-c1,build/so_c_ir1,"sign-off power and ir on run c1 (M5 straps at 5.4 um)",signoff,,,,,,,,,"PASS; VDD 1.61%, VSS 1.69% against the goal of 1.70%, worst in the channels without an M7 feed column; 82.39 mW"
c2,build/c_t4,"run c1 again at 4 threads in place of 8",eco,11.2,0.0,9.8,0,0,9263.7,59324,4.6,"every stage's DEF equal to run c1's"
c3,build/c_h5,"hold target before routing 5 ps in place of 15",eco,24.0,0.0,9.8,0,0,9082.3,56960,4.8,"2,738 hold buffers (2,278 scan-in, 446 port, 14 memory); 136 ECO pads"
c4,build/c_so,"chains stitched again after the tree, latest clock leaf first",eco,3.5,0.0,10.0,0,0,8959.1,55240,5.1,"842 hold buffers (242 scan-in); setup lost 20 ps to long scan links on functional QN nets"
c5,build/c_so2,"nearest leaf group within 4 ps of the last, delay cells at the input ports, 50 clusters, spares kept from repair",eco,69.1,0.0,10.0,0,0,8962.5,54676,4.4,"800 hold buffers; spare tie nets intact"
c6,build/ofdm_acq_compact,"M5 straps at 2.7 um",eco,61.7,0.0,10.0,0,0,8965.9,54628,4.8,"floorplan check: fft_out_ready's output FIFO registers up to 225 um from its pin"
c7,build/ofdm_acq_compact,"every first register of an input reached through logic fixed at its pin",eco,39.0,0.0,10.0,0,0,8953.0,54925,6.1,"fft_out_q registers 76 um from fft_out_ready's pin; the sequencer moved west, 117 spare gates within reach of it"
c8,build/ofdm_acq_compact,"fft_out group over 44 um of the east edge, each register between its pins",eco,23.4,0.0,10.1,0,0,8920.3,54683,4.3,"port registers within 22.3 um; sequencer reach 126 spare gates of 142"
c9,build/ofdm_acq_compact,"extra spare lines from x = 40 um",finish,26.7,0.0,10.1,0,0,8942.2,54702,6.1,"floorplan check 73 of 73; 713 hold buffers; layout of the views and the sign-off runs"
so-c1,build/signoff/ofdm_acq_compact,"whole sign-off of run c9 with --record (10 threads)",signoff,40.2,,9.8,0,0,8942.2,54702,6.1,"SIGNOFF PASS, 29 passed, 5 not applicable; IR VDD 1.23%, VSS 1.36%; 82.66 mW; mutants 27 of 30 and 16 of 20; DRC 120 of 600 windows"
c10,build/ofdm_acq_compact,"extra spare lines 12 um apart",finish,18.0,0.0,10.0,0,0,8915.5,54343,4.1,"floorplan check 73 of 73 on the placed and the routed layout; 611 hold buffers; layout of release 2.0"
ci-1c,clean checkout,"CI by .ci/run on commit 75c7cee (run c9), beside DRC seed runs",ci,,,,,,,,,"5 passed, 1 failed: ci-compact, floorplan check of the placed layout: 126 spare logic gates within reach of the sequencer against 142; equivalence not reached"
so-c2,build/signoff/ofdm_acq_compact_rec,"lock, rebuilt, size, placement, slack, bench, routing, constrained, exceptions, power, ir and goals of run c10 with --record (8 threads)",signoff,26.4,,9.8,0,,8915.5,,4.1,"PASS 12 of 12; IR VDD 1.20%, VSS 1.32%; 82.53 mW; 14 figures written to runs/signoff.csv"
ci-2,clean checkout,"CI by .ci/run (make ci THREADS=12) on commit 8eb7647 with an empty HOME, beside sign-off runs",ci,,,,,,,,,"6 passed, 0 failed (ci-compact added); 18 minutes on a loaded machine"
ir-cp,build/so_c_ir_placed,"sign-off power and ir on the placed layout of run c10 (before the tree and routing), as a floorplan IR run",signoff,,,,,,,,,"ERROR: power needs extracted routed nets ('extraction found no routed net'); the first IR run stays ir-c1 on the first routed layout"
so-dc9,"build/drc_c_s1, s2, s3","drc alone with --seed 1, 2 and 3 on run c9 (3 threads each)",signoff,,,,,0,,,,"PASS 3 of 3 each; with so-c1's draw 237 distinct windows of 600; no keep-out window drawn"
so-dc10,"build/drc_c_s1, s4, s5","drc alone with --seed 1, 4 and 5 on run c10 (2 threads each)",signoff,,,,,0,,,,"PASS 3 of 3 each; 206 distinct windows of 600; no keep-out window drawn"
ci-3,clean checkout,"CI by .ci/run (make ci THREADS=12) on commit da57fe8 with an empty HOME, at low priority beside the release run",ci,,,,,,,,,"6 passed, 0 failed; 43 minutes beside the release run"
so-14,build/rel20 (clean checkout),"release run by make signoff SIGNOFF_FLAGS=--release THREADS=14 on commit da57fe8: release 1.0, release 1.1 and run c10 rebuilt",signoff,,,,,,,,,"SIGNOFF PASS ofdm_acq (30 passed) and ofdm_acq_eco (31 passed), own checks pass on both; ofdm_acq_compact FAIL electrical port_buffers (rst_ring_n wired to its synchronizers), stopped"
c11,build/ofdm_acq_compact,"nets from each port to its buffer kept from repair (dont-touch)",finish,12.4,0.0,10.0,0,0,8915.9,54478,3.6,"every port net drives its buffer alone but scan_en and scan_mode, as in release 1.0; 599 hold buffers; layout of release 2.0"
so-c3,build/signoff/ofdm_acq_compact_rec,"24 checks of run c11 with --record (all but design, coverage, mutants, gatesim and drc)",signoff,23.2,,9.8,0,,8915.9,,3.6,"PASS 24 of 24, electrical 13 of 13; IR VDD 1.23%, VSS 1.25%; 82.55 mW; 14 figures written to runs/signoff.csv"
so-15,build/rel21 (clean checkout),"release 2.0 run by make compact-signoff SIGNOFF_FLAGS=--release THREADS=14 on commit 8e2e4d0: run c11 rebuilt",signoff,23.2,,9.8,0,0,8915.9,54478,3.6,"SIGNOFF PASS ofdm_acq_compact, 30 passed, 4 not applicable; record 16 of 16; own checks pass (73, 5, 1, 29, 22, 18); IR 1.23% and 1.25%; DRC 120 of 600 windows; 27 minutes"
so-dc11,"build/drc_c_s1, s4, s5","drc alone with --seed 1, 4 and 5 on run c11 (2 threads each, low priority)",signoff,,,,,0,,,,"PASS 3 of 3 each; with so-15's draw 229 distinct windows of 600; east edge 13 of 20, west edge 5 of 20, keep-out 0 of 9"
ci-4,clean checkout,"CI by .ci/run (make ci THREADS=12) on commit 8e2e4d0 with an empty HOME, beside three DRC seed runs at low priority",ci,,,,,,,,,"6 passed, 0 failed; 10 minutes"
m1,build/ofdm_acq_metal,"release 2.1: 29 spares of release 2.0 connected by metal, 60 nets routed on M2 to M4 one free track from the held wires, clk_core twig of two moved flops cut below M4",finish,12.4,0.0,10.0,0,0,8915.9,54478,3.6,"router 0 violations; masks M1-M4 and V1-V3 changed; 34 endpoints outside the change move 1.0 to 1.38 ps at SS; layout of release 2.1"
so-m1,build/so_metal_l2,"21 layout and timing checks of signoff/ofdm_acq_metal.toml on run m1 (all but lock and the bench's checks)",signoff,23.2,,9.9,0,0,8915.9,,3.6,"21 passed, goals failed only for want of the bench's figure; frozen 14 of 14 (0 cells added, removed, moved or resized; 61 nets routed again); IR VDD 1.23%, VSS 1.25%; 82.54 mW"
so-m2,build/signoff/ofdm_acq_metal_rec,"25 checks of signoff/ofdm_acq_metal.toml on run m1 with --record (all but coverage, mutants, gatesim, rtl, drc and faults)",signoff,23.2,,9.9,0,,8915.9,,3.6,"PASS 25 of 25; goals 9 of 9; 14 figures written to runs/signoff.csv"
so-m3,build/so_metal_gs,"gatesim and rtl checks of signoff/ofdm_acq_metal.toml on run m1",signoff,,,,,,,,,"gatesim 24 of 24 (the bench on the synthesized and the final netlist), rtl 6 of 6"
ci-5,clean checkout,"CI by .ci/run (make ci THREADS=12) on commit 7d5b4bb with an empty HOME, beside sign-off runs so-m2 and so-m3 and the start of the release run",ci,,,,,,,,,"7 passed, 0 failed, with the new ci-metal step; 18 minutes"
so-mb,build/so_metal_bench build/so_metal_mut build/so_metal_faults,"design, bench, coverage, mutants and faults checks of signoff/ofdm_acq_metal.toml on the patched RTL and bench of release 2.1",signoff,,,,,,,,,"design 14 of 14, bench 17 of 17 (20.0 s of 40), coverage 98.47% lines and 97.87% branches with the extra runs, mutants 27 of 30 and 16 of 20, faults 7 of 7; 25 minutes"
so-dm1,"build/drc_m_s1 to s9","drc alone with --seed 1 to 9 on run m1 (two or three threads each, low priority, beside other runs)",signoff,,,,,0,,,,"PASS 3 of 3 each; with so-m1's draw 297 distinct windows of 600; 13 of the 14 windows that the new wiring crosses, all but (11, 3); keep-out 0 of 9; 19 to 79 minutes each"
so-16,build/rel21 (clean checkout),"release run make signoff SIGNOFF_FLAGS=--release THREADS=14 on commit 581a6b2, all four configurations",signoff,,,,,,,,,"SIGNOFF PASS ofdm_acq (30 passed), ofdm_acq_eco (31), ofdm_acq_compact (30), every own check passing on the three layouts; ofdm_acq_metal stopped on errors: the target had built neither build/metal_src nor the metal synthesis, which its configuration reads; fixed in 69338e0"
so-17,build/rel21b (clean checkout),"release run make signoff SIGNOFF_FLAGS=--release THREADS=14 on commit 69338e0: all four layouts built and signed off in one run",signoff,23.2,,9.9,0,0,8915.9,54478,3.6,"SIGNOFF PASS ofdm_acq (30), ofdm_acq_eco (31), ofdm_acq_compact (30), ofdm_acq_metal (32 passed; record 16 of 16; faults 7 of 7; mutants 27 of 30 and 15 of 20, survivor 111 new); every own check passes on each layout; layouts equal so-16's and run m1's; 125 minutes"
g6-14,build/ofdm_acq_1g25,"run g6 built again by make 1g25 THREADS=14 on commit 0f6bd7e (4 minutes), on a replaced machine",finish,21.5,0,10.3,0,0,9069.7,55871,2.2,"the four committed views equal byte for byte, so the layout is run g6's; east input +108.8 ps after routing"
so-g2,build/so_g2,"make 1g25-signoff THREADS=14 SIGNOFF_FLAGS=--record on run g6-14, commit 0f6bd7e",signoff,31.1,,9.9,0,0,9069.7,55871,2.2,"SIGNOFF PASS ofdm_acq_1g25 (30 passed; frozen, antenna, levels N/A; record wrote 14 figures); own checks: floorplan 76 of 76, pins 5 of 5, GDS layers 5 of 5, SLVT 1 of 1, views 29 of 29, scan shift 22 of 22, four-state 18 of 18; 74 minutes"
ci-6,clean clone,"CI by .ci/run (make ci THREADS=12) on commit 70c0e9d with an empty HOME, beside the release run so-18 at 14 threads",ci,,,,,,,,,"7 passed, 1 failed, 45 minutes: ci-compact's lock-only sign-off judged nothing without a lock at hand and failed; fixed in 01e7554, whose ci-compact passed alone in the same clone in 5 minutes; ci-1g25 passed"
so-18,build/rel30 (clean clone),"release run make signoff SIGNOFF_FLAGS=--release THREADS=14 on commit 70c0e9d, all five configurations, started 14:35",signoff,,,,,,,,,"not finished when the session ended: SIGNOFF PASS ofdm_acq (29 passed), ofdm_acq_eco (30 passed) and ofdm_acq_compact (29 passed) under the release bars, with every own check on their layouts passing (floorplan 56, 56 and 73 of each, views 29 of 29, scan shift 22 of 22, four-state 18 of 18); release 2.1's sign-off was running; releases 2.1 and 3.0 have no verdict from this run"
ci-7,clean clone,"CI by .ci/run (make ci THREADS=12) on commit 5710793 with an empty HOME, at nice 10 beside the release run so-19 at 14 threads",ci,,,,,,,,,"8 passed, 0 failed, 1374 s (23 minutes); the CI service's own run on the same commit passed in 1407 s"
so-19,/var/cache clone (clean),"release run make signoff SIGNOFF_FLAGS=--release THREADS=14 on a clean clone of commit 5710793 with an empty build folder: all five layouts built and signed off in one run",signoff,31.1,,9.9,0,0,9069.7,55871,2.2,"release 3.0: SIGNOFF PASS ofdm_acq (29 passed), ofdm_acq_eco (30), ofdm_acq_compact (29), ofdm_acq_metal (31; mutants 27 of 30 and 16 of 20, survivor 111 caught), ofdm_acq_1g25 (30; setup SS/TT/FF +31.1/+187.4/+226.0 ps, hold FF +9.9 ps, IR 1.36%/1.47%, 88.44 mW); lock not applicable in a clone; rebuilt 4 of 4 and record 16 of 16 on each; every own check passes on each layout; 142 minutes"
g-drc,/var/cache clone (clean),"signoff run signoff/ofdm_acq_1g25.toml --only drc --seed N -j 4 for N = 1, 2, 3 on the grade's layout of release run so-19 (commit 5710793), side by side",signoff,,,,,,,,,"each drc 3 of 3 passed (SIGNOFF PARTIAL, drc only) in 849 to 877 s; 59, 44 and 19 new windows; 242 of 600 distinct with so-19's draw (scripts/drc_windows.py); keep-out windows never drawn"
ci-8,clean clone,"CI by .ci/run (make ci THREADS=12) on commit 791fb6f with an empty HOME, alone on the machine",ci,,,,,,,,,"8 passed, 0 failed, 864 s (14 minutes)"
so-g3,/var/cache clone (clean),"make 1g25-signoff SIGNOFF_FLAGS=--release THREADS=14 on a clean clone of commit ed60b7f (grade/four_state.patch added), empty build folder",signoff,31.1,,9.9,0,0,9069.7,55871,2.2,"SIGNOFF PASS ofdm_acq_1g25 (30 passed; lock, frozen, antenna, levels N/A) under the release bars; rebuilt 4 of 4, record 16 of 16; own checks 76, 5, 5, 1, 29, 22 and 18 (four-state at 800 ps) pass; 29 minutes; the other four configurations not run"
f0,build/ofdm_acq_fixes,"make fixes THREADS=4 before any patch of fixes/ existed: release 2.1's RTL through the speed grade's flow at 909 ps, a check of the new make file",finish,22.0,0.0,10.2,0,0,8948.2,54706,4.2,"routed; its trial sign-off (so-f0, make fixes-signoff THREADS=8) gave 28 passed and failed rebuilt (no views committed yet), record (no row) and faults (exhausted_on_loss not caught: the bench still read build/metal_src cases by default, which the fault's copy lacks; fixes/tb.patch now points it at build/fixes_src)"
f1,build/ofdm_acq_fixes,"mended RTL (all patches of fixes/), synthesis 55,350 cells",finish,21.5,0.0,10.0,0,0,9998.5,61462,3.7,"own check spares/clk_smp failed: 3 of 6 clk_smp spare flops within 45 um of u_smp_fifo's centre (44.3, 126.9) um"
g7,build/ofdm_acq_1g25,"grade with the mended RTL, synthesis 56,727 cells",finish,39.8,0.0,10.0,0,0,10084.3,62442,3.1,"own checks 76 of 76"
f2,build/ofdm_acq_fixes,"clk_smp spare flops four to the west cluster nearest y = 140 um and two to the next",finish,17.2,0.0,10.1,0,0,9965.9,61347,4.1,"own checks pass; its record run failed clocks: slew 64.23 ps at TT (at most 60) at the 40 registers behind fft_out_ready on a BUFx3"
g8,build/ofdm_acq_1g25,"grade with the spare pick of f2",finish,49.5,0.0,10.0,0,0,10076.6,62227,2.5,"own checks pass; the slew bound of f3 left it unchanged (BUFx8, 42.0 ps)"
b-fixes,build/work_tb_* copies,"every run of the main bench and both extra lists with all patches of fixes/, both levels, Verilator and the four-state simulator",bench,,,,,,,,,"180 of 180 pass; the six new runs and rst_ring_track fail on release 2.1 and 3.0 RTL"
f3,build/ofdm_acq_fixes,"ready's clock buffer sized within 65 ps of clock slew at SS on the trial routes (BUFx5, +4.0 ps after the mean)",finish,58.4,0.0,10.0,0,0,10012.5,61368,4.8,"signoff --only clocks 22 of 22"
so-f3,build/signoff/ofdm_acq_fixes,"make fixes-signoff THREADS=12 SIGNOFF_FLAGS=--record on layout f3 (commit 11f4ef2)",signoff,66.3,,9.5,0,0,10012.5,61368,4.8,"SIGNOFF PASS ofdm_acq_fixes (30 passed; record written); setup SS/TT/FF +66.3/+217.3/+271.6 ps, IR 1.23%/1.31%, 83.21 mW, mutants 86.7% and 80.0% with a new survivor 26; own checks floorplan 76, pins 5, GDS 5, SLVT 1, views 29, scan shift 22, four-state 18 pass"
so-g4,build/signoff/ofdm_acq_1g25,"make 1g25-signoff THREADS=12 SIGNOFF_FLAGS=--record on layout g8 (commit 11f4ef2)",signoff,55.9,,9.9,0,0,10076.6,62227,2.5,"SIGNOFF PASS ofdm_acq_1g25 (30 passed; record written); setup SS/TT/FF +55.9/+162.9/+206.7 ps, IR 1.31%/1.46%, 88.87 mW; every own check passes"
ci-9,clean clone,"CI by .ci/run (make ci THREADS=12) on commit f9ac869 with an empty HOME, at nice 10 beside the record runs so-f3 and so-g4 at 12 threads",ci,,,,,,,,,"3 passed, 0 failed, 2358 s (39 minutes), over the aim of 20 minutes"
so-20,/var/cache clone (clean),"release run make signoff SIGNOFF_FLAGS=--release THREADS=14 on a clean clone of commit b60c0ee, empty build folder",signoff,66.3,,9.5,0,0,10012.5,61368,4.8,"release 2.2: SIGNOFF FAIL ofdm_acq_fixes, 29 passed, failed mutants (25 of 30, 83.3%, at least 85; new survivors 0 and 26 in the mended logic), record 16 of 16; layouts equal to f3 and g8 (same flow figures); stopped during release 3.1's sign-off when commit 21833b2 added the tests for both survivors"
so-21,/var/cache clone (clean),"release run make signoff SIGNOFF_FLAGS=--release THREADS=14 on a clean clone of commit 21833b2 (pilot_break and corr_rst_core moved into the main bench)",signoff,,,,,,,,,"design failed at once: bench/runs 14 runs (at most 12); stopped after the first checks"
so-22,/var/cache clone (clean),"release run make signoff SIGNOFF_FLAGS=--release THREADS=14 on a clean clone of commit 28fc9bf, empty build folder: releases 2.2 and 3.1",signoff,66.3,,9.5,0,0,10012.5,61368,4.8,"SIGNOFF PASS ofdm_acq_fixes (30 passed; mutants 26 of 30 and 16 of 20, survivor 0 left; record 16 of 16; rebuilt 4 of 4) and SIGNOFF PASS ofdm_acq_1g25 (30 passed); every own check passes on both layouts; lock not applicable in a clone; make exit 0 after 4038 s"
