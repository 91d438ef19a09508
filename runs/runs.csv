run,date,stage,lanes,wns_ns,tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,cells,note
trial-l10,2026-12-25,synthesis,10,0.19,0,,,,920479,63033,synthesis estimate; see trial_synthesis.rst
trial-l12,2026-12-25,synthesis,12,0.18,0,,,,963001,66171,synthesis estimate
trial-l16,2026-12-25,synthesis,16,-0.76,,,,,1061966,74804,synthesis estimate
place-2,2026-12-25,place,10,-2.82,-1519,-0.68,,,,,"setup repair missing; test inputs timed at a quarter period"
place-3,2026-12-25,place,10,0.53,0,-0.68,,,1083469,69888,setup repair at placement; hold left to the tree stage
layout-order,2026-12-25,cts,10,-0.879,-40.77,0.100,,,,,"legalization before the place-stage timing repair; rejected"
layout-pins,2026-12-25,route,10,0.836,0,0.100,8201,,1117420,,"read registers and tie cells under the memory pins, 100 um channels; stopped before detailed routing"
layout-fence,2026-12-25,cts,10,0.853,0,0.101,2222,,,,"130 um channels fenced for the memory wrappers (netlist of 01:12); global-route probe"
layout-pitch,2026-12-25,cts,10,0.965,0,0.100,1726,,,,"correlator pitch 80 um (netlist of 01:42); global-route probe"
layout-density,2026-12-25,route,10,0.686,0,0.100,281,,,,"placement density 0.45, west strip closed"
layout-finish,2026-12-25,finish,10,0.828,0,0.122,24,0,1075369,68320,"pocket below the stack blocked; sign-off layout checks pass"
signoff-1,2026-12-25,signoff,10,0.828,0,0.122,24,0,1075369,68320,"whole sign-off; drop 4.65% failed; Metal5 straps over rails"
signoff-2,2026-12-25,signoff,10,0.086,0,0.124,32,0,1074074,68088,"frozen outline; straps between rails; SIGNOFF PASS"
gating-first,2026-12-25,synthesis,10,0.18,,,,,874676,59096,"clock gating on: 406 of 7018 enabled bits gated, all with multiplexers; see clock_gating.rst"
gating-sweep,2026-12-25,synthesis,10,0.08,,,,,780467,46056,"synthesis mode of the constraints; least group 2 to 16 bits, 8 chosen; see clock_gating.rst"
slack-1,2026-12-25,signoff,10,1.007,0,0.116,,,,,"gated layout with corner RC estimates; flow +0.903 against sign-off +1.007 at slow; see timing_closure.rst"
slack-2,2026-12-25,signoff,10,1.007,0,0.114,,,,,"routed stages extract with the sign-off's extractor; flow +1.006 at slow"
layout-split,2026-12-25,finish,10,1.030,0,0.132,22,0,,,"gates split over 100 um: 383 copies, one legalized 324 um off in a channel; rejected"
layout-fence,2026-12-25,finish,10,0.911,0,0.128,20,0,,,"enable tree in the channel fences and sized again on legal places"
signoff-3,2026-12-25,signoff,10,0.972,0,0.124,20,0,1006137,56765,"whole sign-off, 1,270 gates; record failed as the figures moved; power 7.21 mW"
layout-final,2026-12-25,finish,10,0.888,0,0.126,21,0,,,"gate copies of three bits or more; 1,119 gates"
signoff-4,2026-12-25,signoff,10,0.889,0,0.126,21,0,1004109,58012,"SIGNOFF PASS, 29 checks; power 7.54 mW; recorded"
handoff-1,2026-12-25,handoff,10,,,,,,,,"views by mode and corner on signoff-4's layout; read-back clean; models within tolerance at every port"
rebuild-1,2026-12-25,signoff,10,0.889,0,0.126,21,0,1004109,58012,"make signoff and make handoff on a clean checkout of 010429b: SIGNOFF PASS, record 17 of 17, every own check; 46 min 37 s"
ci-1,2026-12-25,ci,10,,,,,,,,".ci/run on a clean checkout of 010429b with an empty HOME: passed in 13 min 28 s"
eco-signoff-1,2026-12-25,signoff,10,,,,,0,,,"release 1.1, first ECO layout (92 cells added): electrical failed on fanout (13 of 8 at u_registers._0772_/Y, 11 at a clock leaf) and 7 inputs read without port buffers; frozen failed on 24 removed cells and 19 new registers not excepted; DRC, LVS and equivalence passed"
eco-proof-1,2026-12-25,equivalence,10,,,,,,,,"ECO netlist against the patched RTL in one step with release 1.0's synthesis stages as hints: no answer at 2368 s, 34724 points undecided; replaced by two proofs of 15 and 14 s"
eco-signoff-2,2026-12-25,signoff,10,,,,,,,,"release 1.1, final ECO layout (112 cells added): frozen failed on the 5 new clock leaf drivers, now excepted; electrical, slack, LVS, equivalence, bench, coverage and mutants passed; stopped before DRC"
ci-2,2026-12-25,ci,10,,,,,,,,".ci/run on a clean checkout of 2b40b2d with an empty HOME, release 1.1's bench after release 1.0's checks: passed in 50 min 27 s beside the rebuild; release 1.1's bench alone 2222 s, most of it in building the bench"
ci-3,2026-12-25,ci,10,,,,,,,,".ci/run on a clean checkout of 36368b6, both releases side by side: passed in 34 min 9 s beside the rebuild (release 1.0's part 20 min, release 1.1's bench 2048 s)"
rebuild-2,2026-12-25,signoff,10,0.889,0,0.126,,0,1005954,58100,"make signoff on a clean checkout of 2b40b2d: release 1.0 SIGNOFF PASS (29, record 17 of 17, the figures of signoff-4) and every own check, then release 1.1 SIGNOFF PASS (29 checks; 112 cells added, 24 removed, 0 moved; figures recorded) and every own check; 2 h 1 min beside the CI runs"
ci-4,2026-12-25,ci,10,,,,,,,,".ci/run on a clean checkout of 3c63ac8 with an empty HOME on an otherwise idle machine: passed in 32 min 12 s (release 1.0's part 15 min, release 1.1's bench 1932 s beside it)"
power-1,2026-12-25,power,10,,,,,,,,"release 2.0's first routed layout (unit gates, before spare cells): signoff --only power 2.547 mW on the sustained workload, clock network 1.186 mW (release 1.1: 7.572 and 4.455)"
timing-1,2026-12-25,signoff,10,0.759,0,0.137,,,1025600,,"same layout: signoff --only slack, electrical, clocks, sdc, constrained, exceptions, structure, crossings, placement, parasitics, corners: 11 checks passed"
checks-1,2026-12-25,bench,10,,,,,,,,"release 2.0's RTL: signoff --only lock, design, bench, coverage, mutants passed in 33 min 36 s; lines 99.86%, branches 98.84%; mutants 27 of 30 and 16 of 20, survivors 4, 6, 17, 91, 95, 99, 100"
bench-time-10,2026-12-25,bench,10,,,,,,,,"locked bench with release 1.0's RTL (b5dee27): bench check 1841 s, of it about 1833 s compiling Vbench_epinal_abd_tb__0.o; every run fails on ID, as it must"
bench-time-20,2026-12-25,bench,10,,,,,,,,"locked bench with release 2.0's RTL: bench check 1889 s, about 1881 s in the same object, runs 1.5 s; passed"
bench-time-shim,2026-12-25,bench,10,,,,,,,,"trial, not adopted: a c++ early in PATH compiling that one object at -O0 gave a bench check of 132 s (passed); CXXFLAGS=-O0 for all gave 142 s with runs eight times slower"
signoff-20-1,2026-12-25,signoff,10,,,,,,,,"make signoff --record on d6a7d32: every check that finished passed (DRC, LVS, power 2.506 mW, goals, bench, mutants, coverage, gatesim); stopped in the fault check's clean bench, since make handoff found 156 pins moved by the pin placer against release 1.1's abstract"
handoff-20-1,2026-12-25,handoff,10,,,,,,,,"same layout: read-back failed on the spare flops' unclocked clock pins, then the pin check found 156 pins off release 1.1's places; the floorplan now places every pin from release 1.1's table"
ci-5,2026-12-25,ci,10,,,,,,,,".ci/run on a clean clone of fc6d77f with an empty HOME, beside a full sign-off: passed in 33 min 37 s (the bench, coverage and mutant checks 2016 s; the layout part beside them)"
signoff-20-2,2026-12-25,signoff,10,0.929,0,0.132,,0,,59249,"make signoff --record on 04fb55d (pins in release 1.1's places): every check passed but clocks, which failed on port skew at the slow corner (0.673 ns against 0.5 ns) at three chain ends in memory channels 4 and 5; power 2.498 mW, clock network 1.145 mW; DRC and LVS passed; own checks run one by one passed but the floorplan check (one gate 120.9 um from its registers)"
handoff-20-2,2026-12-25,handoff,10,,,,,,,,"make handoff on signoff-20-2's layout: every SDC read back clean with the spare flops' tied clock pins counted apart, models within 1% or 5 ps, LEF size and every pin shape equal to release 1.1's"
fix-1,2026-12-26,signoff,10,0.906,0,0.130,,,,,"000135a in a scratch copy (chain ends off the memory channels), whole flow from synthesis: sign-off clocks, slack and electrical passed; floorplan check passed (worst gate 35.7 um); scan flush passed; power check 2.729 mW (goals item failed for the figures of checks not run); the rest of the sign-off not run"
ci-8,2026-12-26,ci,10,,,,,,,,".ci/run on a clean clone of 5e71d63 with an empty HOME, beside the sign-off and power runs: passed in 36 min 36 s"
bench-time-21,2026-12-26,bench,10,,,,,,,,"signoff run --only design,bench on 441cd80 with the sign-off's version 1.6d, beside run signoff-20-3: 2,015 s, the locked bench's build again nearly all of it; all runs passed"
signoff-20-3,2026-12-26,signoff,10,0.906,0,0.130,,0,1021200,57982,"make signoff --record on a clean checkout of 441cd80 (the flow of 000135a), empty HOME: SIGNOFF PASS, 29 checks; power 2.729 mW, clock network 1.374 mW; port skew 0.088 ns; every own check of make signoff passed (floorplan worst gate 35.7 um, unit gate timing, scan flush, reset and gate x checks, lockstep, proof); 6,533 s with the flow"
handoff-20-3,2026-12-26,handoff,10,,,,,,,,"make handoff on signoff-20-3's layout: every SDC read back clean with the spare flops' tied clock pins counted apart, models within 1% or 5 ps, LEF size and every pin shape equal to release 1.1's; 231 s"
ci-9,2026-12-26,ci,10,,,,,,,,".ci/run on a clean clone of 16f2ffd with an empty HOME, beside run rebuild-20: passed in 34 min 59 s, the bench check 1,997 s of it"
rebuild-20,2026-12-26,signoff,10,0.906,0,0.130,,0,1021200,57982,"make signoff then make handoff on a clean checkout of 16f2ffd (release 2.0's commit 4aa0851 and a document change), without --record: SIGNOFF PASS, 30 checks, the record check 17 of 17 against signoff-20-3's figures; every own check passed; every hand-off check passed; 7,155 s in all"
eco-1,2026-12-26,eco,10,0.906,0,0.097,,0,1021200,57976,"release 2.1's first whole ECO layout on release 2.0's routed database: 24 cells of the patch in 31 spares, 72 nets rerouted; sign-off frozen, crossings, electrical, slack and clocks passed (run eco-try-1) but cells_removed 6 (tie cells left with no net); the proof of the ECO netlist failed at apb_prdata[4..6] (a product of three nets found on the patterns)"
eco-2,2026-12-26,eco,10,0.906,0,0.097,,0,1021200,57976,"idle tie cells stay on their nets: no cell removed (run eco-try-2)"
eco-3,2026-12-26,eco,10,0.906,0,0.096,,0,1021200,57976,"the patch takes the terms of the synthesized cone: 19 gates and 6 flops in 33 spares, 81 nets changed, 82 rerouted; the proof passed; sign-off logic, layout and timing checks passed (run eco-layout-1, 21 checks, 31 min); own checks passed; the hand-off model check then failed at 14 ports by up to 7.8 ps (stand-in AOI inverters)"
eco-4,2026-12-26,eco,10,0.906,0,0.099,,0,1021200,57976,"true inverters first: 32 spares taken, 81 nets changed and 4 neighbours rerouted; own checks passed; hand-off views passed every check, models within 1.2 ps of flat timing"
ci-10,2026-12-26,ci,10,,,,,,,,".ci/run on a clean clone of a404a70 with an empty HOME, beside run rebuild-21: passed in 42 min 30 s; bench checks 2,090 s (locked) and 2,508 s (release 2.1's patched bench) side by side"
rebuild-21,2026-12-26,signoff,10,0.906,0,0.099,,0,1021200,57976,"clean checkout of ad235e3: make signoff built release 2.0 (routed DEF equal to signoff-20-3's) and gave SIGNOFF PASS, 30 checks, record 17 of 17, every own check passed (115 min 41 s); then the checkout at 91e3e23 (no file of release 2.0 changed): make eco_signoff --record built release 2.1 by the ECO and gave SIGNOFF PASS, 29 checks, goals 8 of 8 (0 cells added, removed, moved, resized; 85 nets rerouted), power 2.742 mW, hold +0.099 ns fast; every own check of make eco_signoff passed"
handoff-21,2026-12-26,handoff,10,,,,,,,,"make eco_handoff on release 2.1's layout (byte for byte rebuild-21's): 4 SDCs read back clean, 4 models within 1.2 ps of flat timing at every port, LEF size and every pin shape equal to the pin table; 4 min 9 s"
tb-21,2026-12-26,bench,10,,,,,,,,"release 2.1's patched bench on the patched RTL in the simulator and in signoff --only design,bench: all twelve runs passed; about 1,656 STATUS reads, about 95% with exactly one allowed LOCKED; fails on release 2.0's RTL (12 of 12), LOCKED bits swapped (5), LOCKED from the received lock (6), LOCKED not gated by CORE_RUNNING (2), a lost reset of the sequencer's lock (12); a copy reading the core's lock past the snapshot passes every run"
ci-11,2026-12-26,ci,10,,,,,,,,".ci/run on a clean clone of 391511a with an empty HOME, alone: passed in 44 min 25 s; bench checks 2,115 s (locked) and 2,621 s (release 2.1's patched bench) side by side; lockstep checks against release 1.1 and release 2.0 passed, the broken variant failed as it must"
trial-22,2026-12-27,signoff,10,,,,,,,,"make signoff on the working tree of 9ccc643 (release 2.2 RTL, new layout), while the new bench tests were being written: every layout, timing, DRC and LVS check passed; bench, coverage, mutants, gate-level simulation and the activity for power stopped at their 60-minute time-out in building the bench, whose main process compiled as one function of 14.7 MB"
bench-time-22,2026-12-27,bench,10,,,,,,,,"the bench with each run in a process of its own, built with the sign-off's Verilator options and make -j 4 at -O1: 192.85 s, largest function 2 MB; all twelve runs passed, 36.2 s in all"
signoff-22,2026-12-27,signoff,10,1.043,0,0.126,,0,1030600,,"make signoff SIGNOFF_ARGS=--record on the working tree of 4becac4: SIGNOFF PASS, 30 checks, power 2.646 mW; the floorplan check then failed (u_sequencer.clockgate$_12_copy1 174.1 um from the centre of its registers, moved 145 um by the tree builder), so the other own checks did not run"
ci-12,2026-12-27,ci,10,,,,,,,,".ci/run on a clean clone of d5ddf23 with an empty HOME, beside signoff-22: passed in 8 min 36 s"
signoff-23,2026-12-27,signoff,10,0.837,0,0.136,,0,1027083,58548,"make signoff SIGNOFF_ARGS=--record on the working tree of ec04131 (inferred clock gates fixed after placement): SIGNOFF PASS, 30 checks, goals 3 of 3, power 2.734 mW (clock network 1.259), port skew 0.131 ns; every own check passed, worst inferred gate 50.5 um from its registers; 66 min 25 s"
handoff-23,2026-12-27,handoff,10,,,,,,,,"make handoff on signoff-23's layout: 4 SDCs read back clean, 4 models within 1% or 5 ps of flat timing at every port (worst +7.4 ps of 25.7), LEF size and every pin shape equal to release 1.1's; 8 min 13 s"
ci-13,2026-12-27,ci,10,,,,,,,,".ci/run on a clean clone of ec04131 with an empty HOME, beside signoff-23: passed in 9 min 26 s; bench 196 s, mutants 564 s; lockstep and held word checks passed, the broken variant failed in 5 of 12 runs as it must"
rebuild-22,2026-12-27,flow,10,,,,,,,,"make build/epinal_abd/finish.odb signoff/epinal_abd.power.toml on a clean clone of ec04131 (3 min 0 s): routed DEF, routed netlist and the drop analysis feed points byte for byte those of signoff-23; GDS equal apart from the dates of its 216 library and cell records"
ci-14,2026-12-27,ci,10,,,,,,,,".ci/run on a clean clone of 7b8f696 with an empty HOME, alone: passed in 7 min 33 s; bench 202 s, mutants 452 s"
bench-24,2026-12-27,bench,10,,,,,,,,"signoff run --only design,bench on the working tree of d92cf7b with the repaired RTL and model and test=short_pair in the seventh simulation: 16 of 16 items passed, the twelve simulations 63 s in all; with short_pair as a thirteenth simulation the design check failed (at most 12)"
probe-lanes-16,2026-12-27,bench,16,,,,,,,,"test=short_pair in the four-state simulator with LANES set to 16 by a defparam beside the bench: the repaired RTL and model pass all 144 cases (2,134,381 cycles); release 2.2's RTL and model fail all 144, MISSING showing the short pair's path; at LANES 10 release 2.2's fail all 144 likewise"
lockstep-22,2026-12-27,lockstep,10,,,,,,,,"the repaired RTL against release 2.2's (b068323) with its ID set to 0x41424405 in a copy, under the twelve simulations: every port equal in every cycle of both clocks in eleven and in the seventh up to the first window of short_pair, where m_axis_tvalid first differs"
signoff-24,2026-12-27,signoff,10,0.769,0,0.128,,,,,"make signoff SIGNOFF_ARGS=--record on the working tree of 5a7650a (first layout of the repaired RTL): electrical failed on port_buffers (rst_n met logic with no buffer, removed by the place stage's setup repair); every other check that ended passed, gate-level simulation and mutants included; stopped during DRC. Slack figures are the flow's"
ci-15,2026-12-27,ci,10,,,,,,,,".ci/run on a clean clone of 5a7650a with an empty HOME, beside signoff-24: passed in 13 min 30 s; bench 326 s, mutants 808 s; lockstep and held word checks passed, the broken variant failed as it must"
signoff-25,2026-12-27,signoff,10,0.796,0,0.136,,0,1020952,57993,"make signoff SIGNOFF_ARGS=--record on the working tree of f94372c (port buffers kept): SIGNOFF PASS, 30 checks, goals 3 of 3, power 2.693 mW (clock network 1.269), port skew 0.081 ns; every own check passed, worst inferred gate 71.5 um from its registers; 63 min 8 s"
handoff-25,2026-12-27,handoff,10,,,,,,,,"make handoff on signoff-25's layout: 4 SDCs read back clean, 4 models within 1% or 5 ps of flat timing at every port (worst +11.8 ps of 26.1), LEF size and every pin shape equal to release 1.1's; 7 min 9 s"
ci-16,2026-12-27,ci,10,,,,,,,,".ci/run on a clean clone of f94372c with an empty HOME, alone: passed in 9 min 38 s; bench 218 s, mutants 576 s; lockstep and held word checks passed, the broken variant failed in 5 of 12 runs as it must"
rebuild-23,2026-12-27,signoff,10,0.796,0,0.136,,0,1020952,57993,"clean clone of the release commit c97e797: make signoff gave SIGNOFF PASS, 30 checks, record 17 of 17 (lock not applicable, no locked limits beside the clone), every own check passed; make handoff passed every check; routed DEF and netlist byte for byte signoff-25's; 62 min 57 s for both"
ci-17,2026-12-27,ci,10,,,,,,,,".ci/run on a clean clone of e849fb1 with an empty HOME, alone: passed in 8 min 50 s"
ci-18,2026-12-27,ci,10,,,,,,,,".ci/run on a clean clone of ef7818f with an empty HOME, alone: passed in 9 min 8 s; bench 214 s, mutants 546 s; lockstep and held word checks passed, the broken variant failed in 5 of 12 runs as it must"
faults-1,2026-12-27,bench,10,,,,,,,,"make bench_faults on 035211b: window_count passed on the RTL and failed with tests/faults/windows_top_bit.patch, WINDOWS reading 0 where 0x8000 is expected; the check failed as it must on a comment-only patch and on a wrong expected line"
bench-26,2026-12-27,bench,10,,,,,,,,"signoff --only design,bench alone on 035211b: passed, runs 127 s in all, 286 s with the build; timed one by one, malformed,stray_last,short_pair 52.5 s and window_count 22.3 s; see bench_window_count.rst"
signoff-26,2026-12-27,signoff,10,0.796,0,0.136,,0,1020952,57993,"make signoff on 035211b (bench with window_count, release 2.3's RTL and layout) from an empty build folder: SIGNOFF PASS, 31 checks, record 17 of 17, every own check passed; runs 122 s in the bench check; 106 min 0 s, ci-19 beside it"
ci-19,2026-12-27,ci,10,,,,,,,,".ci/run on a clean clone of 035211b with an empty HOME, beside signoff-26: passed in 20 min 29 s; bench runs 124 s, mutants 1225 s; lockstep, held words and bench fault checks passed, the broken held-words variant failed in 5 of 12 runs as it must"
ci-20,2026-12-27,ci,10,,,,,,,,".ci/run on a clean clone of 0a9eee0 with an empty HOME, alone: passed in 14 min 2 s; bench runs 120 s, mutants 840 s; lockstep, held words and bench fault checks passed, the broken held-words variant failed in 5 of 12 runs as it must"
