run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,notes
grt_1,2026-12-22,5a55c97,global route,1.329,0.000,0.106,63,,,"held back 0.40 0.30 0.20 0.15 on met1 to met4; overflow at the west mouth of the rear banks' channel and southwest of the notch"
grt_2,2026-12-22,5a55c97,global route,0.723,0.000,0.084,2,,,"held back 0.25 0.25 0.15 0.10; two tracks at the rear banks' channel mouth"
signoff_1,2026-12-22,5a55c97,sign-off,1.280,0.000,0.085,0,0,488119,"channel mouth blockages; FAIL: scan_en tree slew (809 pins, 0.91 ns at ss), bench test=resets, no record row"
grt_3,2026-12-22,5a55c97,global route,1.721,0.000,0.084,1,,,"estimates by the kit's max rules, scan_en tree repaired; one track in the rear banks' channel"
signoff_2,2026-12-22,7139cdd,sign-off,1.761,0.000,0.105,0,0,489647,"held back 0.15 0.20 0.10 0.10; FAIL: mutants 83.3% (testbench), every layout check passes"
signoff_3,2026-12-23,7139cdd,sign-off,1.676,0.000,0.083,0,0,483171,"chains end on reset flops; FAIL: stale pending row tda:mutants only; scan_out[0] [5] [6] still unknown after reset"
signoff_4,2026-12-23,7139cdd,sign-off,,,,0,,,"layout of run 3 without the pending row; stopped after one minute"
signoff_5,2026-12-23,7139cdd,sign-off,1.651,0.000,0.098,0,0,485314,"scan_out behind an AND gate with scan_en; SIGNOFF PASS, 30 checks"
signoff_6,2026-12-23,01f4531,sign-off,1.651,0.000,0.098,0,0,485314,"as run 5, grid fed at the met5 strap ends (drop 0.44%); SIGNOFF PASS, 30 checks"
signoff_7,2026-12-23,8365b98,sign-off,1.651,0.000,0.098,0,0,485314,"as run 6, SRAM LEF copies with input gate areas named for the antenna check; SIGNOFF PASS, 30 checks"
rebuild_1,2026-12-23,cd33fad,sign-off,1.651,0.000,0.098,0,0,485314,"make signoff from a clean clone in 1950 s; final DEF identical to run 7; FAIL: coverage compile killed for memory"
place_keep0,2026-12-23,3a16991,clock tree,0.923,0.000,0.050,,,,"placement keeps none of its buffers (GPL_KEEP_OVERFLOW = 0): 41,841 cells after the tree against 43,534, setup 0.66 ns worse; not taken"
route_stitch,2026-12-23,d4fbbee,detailed route,1.882,0.000,0.092,0,,488704,"chains stitched by clock branch: shift-mode hold buffers 61 to 1; final DEF identical in two builds"
signoff_8,2026-12-23,c51bb86,sign-off,1.984,0.000,0.098,0,0,488704,"chains stitched by clock branch; layout checks pass; FAIL: bench and mutant builds killed for memory"
signoff_8b,2026-12-23,c51bb86,sign-off,,,,,,,"--only bench,mutants,goals: bench 13 of 13, mutants 27 of 30 and 19 of 20; goals lack die area in such a run"
eco1_signoff_1,2026-12-23,32ecc7a,sign-off,1.759,0.000,0.098,0,0,489471,"tda_eco1 whole run: every layout check passes, 142 cells added, none moved; FAIL: bench and mutant builds killed for memory, no record row"
eco1_signoff_1b,2026-12-23,32ecc7a,sign-off,,,,,,,"tda_eco1 --only bench,mutants: bench 14 of 14, mutants 29 of 30 and 19 of 20"
eco2_signoff_1,2026-12-23,32ecc7a,sign-off,0.705,0.000,0.098,0,0,489801,"tda_eco2 whole run: 30 checks pass, 56 cells added, none moved; FAIL: no record row"
record_1,2026-12-23,c27bb34,sign-off,1.984,0.000,0.098,,,488704,"--only bench,size,placement,routing,slack,constrained,exceptions,power --record on tda, tda_eco1 and tda_eco2: the record gains both ECO levels and the queue fill figures"
record_2,2026-12-23,b53132a,bench,,,,,,,"--only bench,size,placement,goals --record on tda_eco1 and tda_eco2: the goal figures close_latency and line_event_cycles gain their rows"
release_1,2026-12-23,b53132a,sign-off,1.984,0.000,0.098,0,0,488704,"make signoff --release on a clean clone, 5790 s: tda SIGNOFF PASS, own checks and hand-off pass; tda_eco1 and tda_eco2 FAIL on record only (two goal figures without rows)"
release_1b,2026-12-23,937d127,sign-off,0.705,0.000,0.098,0,0,489801,"signoff run --release on tda_eco2 with the release layouts: SIGNOFF PASS, 31 checks"
release_1c,2026-12-23,937d127,sign-off,1.759,0.000,0.098,0,0,489471,"signoff run --release on tda_eco1 alone with the release layouts: SIGNOFF PASS, 31 checks (a first run beside tda_eco2 was killed for memory)"
grade_1,2026-12-23,b123077,sign-off,-0.070,-0.200,0.097,0,,491590,"100 MHz grade, first layout on the release floorplan: misses only the front queue's label paths (4 endpoints); flow -0.093; --only slack,electrical"
grade_1_margin,2026-12-23,b123077,detailed route,-0.342,-1.249,0.127,0,,,"as grade 1 with a repair margin of 0.25 ns: clock insertion 1 ns longer, worse; not taken"
grade_1_skew,2026-12-23,b123077,detailed route,-0.093,-0.299,0.101,0,,,"as grade 1 with a tree skew bound of 0.08 ns: the same tree; not taken"
grade_2,2026-12-23,4528a40,sign-off,0.274,0.000,0.089,0,,,"event queue restructured (20-queue.patch); every class meets; --only slack,electrical"
grade_3,2026-12-23,4528a40,sign-off,0.274,0.000,0.089,0,0,496755,"whole sign-off of the grade: 29 checks pass; FAIL on record only (no row for tda_100); power 144.9 mW, drop 0.50%"
grade_3_record,2026-12-23,7f185c4,sign-off,0.274,0.000,0.089,,,496755,"--only bench,size,placement,routing,slack,constrained,exceptions,power,goals,sdc,crossings --record on the same final DEF: the record gains tda_100"
mutants_1,2026-12-23,55169ab,mutants,,,,,,,"five --only mutants runs (tda x2, tda_eco1 x2, tda_eco2): mutant 100 is proved equivalent or left a survivor by a CPU limit, so control is 19 or 20 of 20 at tda and tda_eco1"
late_segmenter_1,2026-12-23,7134115,bench,,,,,,,"test=late_segmenter on tda_eco2 (12.5 ns) and tda_100 (10.0 ns): pass, 11 of 11 bench runs in each; first form failed at 10.0 ns on 14 faults of its own stimulus (clear delay 13 cycles, 3 expected); ready at seven and an unqueued event each make it fail"
release_2,2026-12-23,7134115,sign-off,0.274,0.000,0.089,0,0,,"make signoff --release -j 6 on a clean clone, empty HOME, 10,593 s: SIGNOFF PASS at tda, tda_eco1, tda_eco2, tda_100; every own check and three hand-offs pass; final DEF tda ee4daa43cc1e406f (as release 1.0), tda_100 df72ad3d60775788; slack and hold figures are tda_100's"
ci_2,2026-12-23,f011ef8,ci,,,,,,,"bash .ci/run on a clean clone, empty HOME, machine otherwise idle: pass in 25 min 22 s (aim 20); four bench builds about 14 min; a bench build with -j 8, or with OPT_FAST=-O1, took 263 s and 238 s against about 200 s, peak 14.6 GB each"
recheck_1_tda,2026-12-23,9d31065,sign-off,1.984,0.000,0.098,0,0,,"signoff run -j 6 (version 1.6d) on a new machine, layout rebuilt: SIGNOFF PASS, 30 checks, 4,037 s; final DEF ee4daa43cc1e406f as release 1.1; mutants 29/30, control 19/20; model check at each corner 5.2/2.7/1.9 ps"
recheck_1_tda_100,2026-12-24,065b5d3,sign-off,0.274,0.000,0.089,0,0,,"signoff run -j 6 (version 1.6d), grade laid out again in 427 s: SIGNOFF PASS, 30 checks, 4,363 s; final DEF df72ad3d60775788 as release 1.1; mutants 29/30, control 20/20; model check at each corner 6.0/3.4/2.1 ps"
ci_3,2026-12-24,065b5d3,ci,,,,,,,"bash .ci/run on a clean clone, empty HOME, machine otherwise idle: pass in 1,146 s (aim 1,200); bench in the simulator; sign-off's bench, mutant and coverage checks at -j 6 beside the layout steps ended last at 1,132 s"
ci_4,2026-12-24,31543db,ci,,,,,,,"bash .ci/run on a clean clone, empty HOME, machine otherwise idle: pass in 775 s (aim 1,200); sign-off bench, mutant and coverage checks at -j 12 beside the layout steps, ended at 764 s"
recheck_1_tda_eco1,2026-12-24,cbd8022,sign-off,1.759,0.000,0.098,0,0,,"eco-layout-tda_eco1 from the rebuilt base (168 s), signoff run -j 6 (version 1.6d): SIGNOFF PASS, 31 checks, 3,530 s; final DEF 4a11176683e2d699 as release 1.1; mutants 29/30, control 19/20"
recheck_1_tda_eco2,2026-12-24,dc9963f,sign-off,0.705,0.000,0.098,0,0,,"eco-layout-tda_eco2 from the rebuilt tda_eco1 (204 s), signoff run -j 8 (version 1.6d): SIGNOFF PASS, 31 checks, 3,691 s; final DEF 0084eefdda476568 as release 1.1; control mutants 19/20 (survivor 100, 20/20 in release run 2); hand-off views built and checked at cb6a2b1: model check at each corner 5.3/2.7/1.9 ps, port slack within 4.6 ps"
density_1_tda,2026-12-24,320a1b9,drc,,,,,0,,"signoff run --only drc -j 4 with the kit's density deck (version 1.6d), final DEF ee4daa43cc1e406f: DRC check pass in 3,568 s; density deck no marker, metal 11.3-32.3% a layer against 60%"
density_1_tda_eco1,2026-12-24,320a1b9,drc,,,,,0,,"signoff run --only drc -j 4 with the kit's density deck, final DEF 4a11176683e2d699: DRC check pass in 3,557 s; density deck no marker"
density_1_tda_eco2,2026-12-24,320a1b9,drc,,,,,0,,"signoff run --only drc -j 4 with the kit's density deck, final DEF 0084eefdda476568: DRC check pass in 3,534 s; density deck no marker"
density_1_tda_100,2026-12-24,320a1b9,drc,,,,,0,,"signoff run --only drc -j 4 with the kit's density deck, final DEF df72ad3d60775788: DRC check pass in 3,407 s; density deck no marker, metal 11.4-32.3% a layer"
recheck_2_tda,2026-12-24,010913d,sign-off,1.984,0.000,0.098,0,0,,"signoff run -j 8 (version 1.6d) with the density deck, layout of recheck run 1: SIGNOFF PASS, 30 checks, 4,054 s; DRC check 4,037 s the longest; mutants 29/30, control 19/20 (survivors 12, 100); make equivalence-final EQUIVALENT"
recheck_2_tda_100,2026-12-24,7809932,sign-off,0.274,0.000,0.089,0,0,,"signoff run -j 8 (version 1.6d) with the density deck: SIGNOFF PASS, 30 checks, 3,149 s; mutants 29/30, control 20/20 with mutant 100 set aside by sign-off's rule without proof; make equivalence-final EQUIVALENT"
ci_5,2026-12-24,7809932,ci,,,,,,,"bash .ci/run on a clean clone, empty HOME, machine otherwise idle: pass in 785 s (aim 1,200), clear-end check and its test included"
recheck_2_tda_eco2,2026-12-24,87ec525,sign-off,0.705,0.000,0.098,0,0,,"signoff run -j 8 (version 1.6d) with the density deck: SIGNOFF PASS, 31 checks, 3,505 s; mutants 29/30, control 19/20 (survivors 12, 100)"
eco3_1,2026-12-24,5dca68f,ECO layout,0.316,0.000,0.084,0,0,,"metal-only ECO 3 on revision B: 20 gates and 4 flops on spares, 5 spare buffers on scan hops, 0 cells added, removed, resized or moved; equivalent; sign-off slack and frozen PASS, electrical FAIL on two scan hops (0.80 and 0.63 ns slew against 0.5)"
grade_4,2026-12-24,1812f38,sign-off,0.317,0.000,0.084,0,0,500312,"revision B, 32 spare clusters and a clock tree of inverters and buffers: signoff run -j 8 --record SIGNOFF PASS, 29 checks, 4,462 s; clk mean arrival 2.789 ns at ss (4.252), port register skew 0.039 ns; mutants 29/30, control 19/20 (survivors 12, 100); final DEF 2e182e62006f8fb5"
eco3_2,2026-12-24,d673be2,ECO layout,0.316,0.000,0.084,0,0,,"metal-only ECO 3 in a scratch folder with the front flags on spare cluster 07: 7 spare buffers, 0 cells added, removed, resized or moved; worst slew of new and rewired nets 0.436 ns at ss (0.80 in run 1); equivalent, chain trace, scan shift, four-state, frozen and mask compare pass; sign-off slack and frozen PASS, electrical items all pass but the pending row, which is removed"
eco_3,2026-12-24,75b9596,ECO layout,0.302,0.000,0.095,0,0,,"metal-only ECO 3 run 3, kept: 31 spares (20 gates, 4 flops, 7 buf_8), 0 cells added/removed/resized/moved, chains 1022x6/1021, no chain link in the lanes or bank ports; equivalent, chain trace, scan shift, four-state, mask compare PASS; final DEF 4be81969a534551d"
eco_3_signoff,2026-12-24,3a2920e,sign-off,0.316,0.000,0.084,0,0,,"signoff run -j 6 --record on ECO 3's kept layout (final DEF 4be81969a534551d): 29 of 30 checks passed, FAIL gatesim on 2 runs whose case files a concurrent hand-off build regenerated; mutants 29/30, control 19/20; about 4,600 s"
eco_3_gatesim,2026-12-24,a7e0d41,sign-off,,,,,,,"signoff run --only gatesim -j 3 on ECO 3's kept layout: 24 of 24 items passed in 1,712 s"
release_3a_tda,2026-12-24,f2ada75,sign-off,1.984,0.000,0.098,0,0,,"release run 3 part 1, clean clone, make signoff --release -j 6 SIGNOFF_RESUME=1: SIGNOFF PASS 29 checks (lock n/a), 4,050 s; final DEF ee4daa43cc1e406f; mutants 29/30, control 19/20"
release_3a_tda_eco1,2026-12-24,f2ada75,sign-off,1.759,0.000,0.098,0,0,,"release run 3 part 1: SIGNOFF PASS 30 checks (lock n/a), 4,363 s; final DEF 4a11176683e2d699; mutants 29/30, control 19/20"
release_3a_tda_eco2,2026-12-24,f2ada75,sign-off,0.705,0.000,0.098,0,0,,"release run 3 part 1: SIGNOFF PASS 31 checks, 4,759 s; final DEF 0084eefdda476568; mutants 29/30, control 19/20"
r11_grade_rebuild,2026-12-24,7134115,layout,,,,,,,"release 1.1's grade rebuilt from a clean clone of its release commit by make grade-layout in 402 s: final DEF df72ad3d60775788, equal to release run 2"
release_3a_grade,2026-12-25,f2ada75,layout,,,,,,,"release run 3 part 1: revision B of tda_100 synthesized and laid out from the clean clone in about six minutes, final DEF 2e182e62006f8fb5, equal to grade run 4; its sign-off was stopped unfinished at the end of the session"
release_3b_tda_100,2026-12-25,f2ada75,sign-off,0.317,0.000,0.084,0,0,500312.3,"release run 3 part 2, fresh clone with part 1's build folder, make signoff --release -j 6 SIGNOFF_RESUME=1 (tda, tda_eco1, tda_eco2 taken by their marks): SIGNOFF PASS 30 checks, longest check 3,862 s; final DEF 2e182e62006f8fb5 (grade run 4); mutants 29/30, control 19/20 (survivor 100)"
release_3b_tda_100_eco3,2026-12-25,f2ada75,sign-off,0.316,0.000,0.084,0,0,500312.3,"release run 3 part 2: metal-only edit rebuilt in 91 s, final DEF 4be81969a534551d (ECO 3's kept run); SIGNOFF PASS 31 checks, longest check 5,200 s; 0 cells added or moved; mutants 29/30, control 20/20 with mutant 100 set aside by sign-off's rule without proof; peak memory 45.1 GB"
release_3b_checks,2026-12-25,f2ada75,own checks,,,,,,,"release run 3 part 2: every own check passed (mask compare PASS in 128 s, spare plan, metal-only stops, chain trace, scan and reset simulations, equivalence of five netlists, resume test 13/13) and the hand-offs of tda, tda_eco2, tda_100, tda_100_eco3 built; model check within 5.3 ps, port slack within 5.2 ps; make signoff: every level and check passed, exit 0, part 2 11,334 s"
ci_6,2026-12-25,52825e0,ci,,,,,,,"bash .ci/run on a clean clone, empty HOME, machine otherwise idle: pass in 745 s (aim 1,200)"
rdc_edit_1,2026-12-25,f433dae,ECO,,,,,,,"mend of the reset-domain crossings on the base: stopped with ODB-0440 (a new flop's clock sibling was another new flop, not yet clocked); the clk stage had a 2,015 um chain detour"
rdc_edit_2,2026-12-25,586e5d1,ECO,1.440,0.000,-0.129,,0,,"mend on ECO 1's database: the ring_clk flops joined a leaf of two sinks, whose delay rose 0.43 ns at ff; hold -0.104 ns and removal -0.129 ns at ff, not stopped by the edit"
rdc_signoff_tda_1,2026-12-25,b1a6efd,sign-off,1.984,0.000,0.098,0,,,"third edit of the base (88 added): electrical failed, scan enable slew 0.687 ns at ss on 14 pins; stopped before DRC"
rdc_signoff_tda_2,2026-12-25,08a2602,sign-off,1.984,0.000,0.098,0,,,"fourth edit (repair with 30% margin): electrical failed again, 0.684 ns; the new flops sat 600 um west of their logic; stopped before DRC"
rdc_edit_5,2026-12-25,d61c02a,ECO,1.849,0.000,0.092,,0,,"fifth edits, each new register started at the database register behind its data input: base 71 added 36 removed 0 moved (4866b7facaf17ffb), ECO 1 68 (3074bbb188e505eb), ECO 2 66 (de3eaa182c7a90c0); edit's own extraction; ECO 1 and ECO 2 rebuilt bit for bit"
rdc_signoff_tda_3,2026-12-25,d61c02a,sign-off,1.984,0.000,0.098,0,0,488947.7,"fifth edit of the base: 30 passed, record failed on excepted_endpoints 7166 against 7542 (the copies' reset pins are gone)"
rdc_signoff_tda,2026-12-25,d61c02a,sign-off,1.984,0.000,0.098,0,0,488947.7,"signoff run --record -j 6 on the same layout: SIGNOFF PASS 30 checks, DRC 2,284 s; mutants 29/30, control 20/20; hand-off of the base within 5.2 ps (model) and 4.3 ps (port slack)"
rdc_metal_1,2026-12-25,08a2602,ECO,0.302,0.000,0.095,,0,,"metal-only mend on revision B: 12 spares and 3 ties, 0 added or moved, no slew miss, final DEF f79375f7c05c3b41; on ECO 3: 11 spares and 4 ties, 22 pins over the slew limit at ss (0.81 ns), final DEF 6ea4b1a1fcbcd706"
rdc_signoff_tda_100,2026-12-25,d61c02a,sign-off,0.317,0.000,0.084,0,0,500312.3,"signoff run --record -j 6 on the metal-only mend of revision B (f79375f7c05c3b41): SIGNOFF PASS 30 checks, DRC 2,731 s; 0 cells added or moved, frozen base layers; mutants 29/30, control 19/20 (survivor 100); hand-off of tda_100 within 5.3 ps (model) and 4.8 ps (port slack)"
rdc_signoff_tda_eco1,2026-12-25,a37a512,sign-off,1.759,0.000,0.098,0,0,489717.2,"signoff run --record -j 6 on the mended ECO 1 (3074bbb188e505eb): SIGNOFF PASS 30 checks, DRC 2,796 s; 68 added, 36 removed, 0 moved; mutants 29/30, control 20/20"
rebuild_2,2026-12-25,d468818,layout,,,,,,,"new machine: make flow-final eco-layout grade-layout eco-layout-tda_100_eco3 from the committed files rebuilt the five released final DEFs bit for bit (ee4daa43cc1e406f, 4a11176683e2d699, 0084eefdda476568, 2e182e62006f8fb5, 4be81969a534551d)"
rdc_signoff_tda_eco2,2026-12-25,ec1b2b3,sign-off,0.705,0.000,0.098,0,0,490030.0,"signoff run --record -j 6 on the mended ECO 2 (de3eaa182c7a90c0): SIGNOFF PASS 30 checks, DRC 2,187 s; 66 added, 36 removed, 0 moved; mutants 29/30, control 20/20"
rdc_metal_2,2026-12-25,fef96f2,ECO,0.249,0.000,0.096,,0,,"metal-only mend on ECO 3, run 15 of its table: ECO 3's rear-view flags released from cluster 00 and built again in cluster 23, the mend's flops in clusters 00 and 01, 5 chain flops moved; 0 added or moved, no slew miss in the edit's check, final DEF 253dd7fae945ec7a; sign-off slack and electrical passed (worst slew 0.395 ns)"
rdc_signoff_tda_100_eco3_1,2026-12-25,fef96f2,sign-off,0.316,0.000,0.084,0,0,500312.3,"signoff run --record -j 6 on the run-15 layout (253dd7fae945ec7a): 26 passed; bench, coverage, mutants and gatesim failed on test=saturated, whose clk reset step expected the pre-mend 0000 where the design gave the last copy 0002"
rdc_signoff_tda_100_eco3,2026-12-25,1d12742,sign-off,0.316,0.000,0.084,0,0,500312.3,"signoff run --record -j 6 on the same layout with the mended ECO 3 bench (eco/rdc_eco3/20-bench.patch): SIGNOFF PASS 30 checks, 35 minutes; 0 cells added or moved, frozen base layers; mutants 29/30, control 19/20; worst slew 0.395 ns"
release_4_try1,2026-12-25,0ce4b93,sign-off,1.984,0.000,0.098,0,0,488947.7,"make signoff SIGNOFF_FLAGS=""--release -j 6"" SIGNOFF_RESUME=1 on a clean clone with an empty HOME: the base and its mend rebuilt bit for bit (ee4daa43cc1e406f, 4866b7facaf17ffb); tda failed only record (excepted_endpoints 7166, recorded as 7542), because commit a37a512 had written the base's pre-mend rows back into runs/signoff.csv; stopped in tda_eco1's sign-off"
release_4_part1,2026-12-25,56a662f,sign-off,1.984,0.000,0.098,0,0,488947.7,"make signoff SIGNOFF_FLAGS=""--release -j 6"" SIGNOFF_RESUME=1 on a clean clone with an empty HOME, from 22:53 UTC: the base, ECO 1 and their mends rebuilt bit for bit (ee4daa43cc1e406f, 4866b7facaf17ffb, 4a11176683e2d699, 3074bbb188e505eb); SIGNOFF PASS tda (30 checks) and tda_eco1 (30 checks) under the release bars, each marked for resume; tda_eco2 was in its sign-off at 00:05 UTC, and the rest of the run was not done in this part"
release_4_tda_eco2,2026-12-26,56a662f,sign-off,0.705,0.000,0.098,0,0,490030.0,"release run 4 part 2, same clone and build folder as part 1, make signoff --release -j 6 SIGNOFF_RESUME=1 (tda, tda_eco1 taken by their marks): SIGNOFF PASS 30 checks (lock n/a), longest check 2,191 s; final DEFs 0084eefdda476568 (ECO 2) and de3eaa182c7a90c0 (mended); mutants 29/30, control 20/20 with mutant 100 set aside by rule"
release_4_tda_100,2026-12-26,56a662f,sign-off,0.317,0.000,0.084,0,0,500312.3,"release run 4 part 2: revision B and its mend rebuilt bit for bit (2e182e62006f8fb5, f79375f7c05c3b41); SIGNOFF PASS 31 checks, longest check 2,247 s; mutants 29/30, control 19/20"
release_4_tda_100_eco3,2026-12-26,56a662f,sign-off,0.316,0.000,0.084,0,0,500312.3,"release run 4 part 2: ECO 3 and its mend rebuilt bit for bit (4be81969a534551d, 253dd7fae945ec7a); SIGNOFF PASS 31 checks, longest check 2,664 s; 0 cells added or moved; mutants 29/30, control 19/20"
release_4_checks,2026-12-26,56a662f,own checks,,,,,,,"release run 4 part 2: every own check passed (reset crossing, clear end, scan and reset simulations, chain traces, frozen SRAMs and grid, equivalence of every ECO and mend, spare plan, metal-only stops, mask compare at three levels, resume test 13/13) and the four hand-offs passed the model and port slack checks (worst 5.3 and 5.2 ps); make signoff: every level and check passed at 03:13 UTC"
ci_s12,2026-12-26,38efa94,ci,,,,,,,"bash .ci/run on a clean clone with an empty HOME: rc 0 in 463 s (bench, eco-src with the patched documents, mended copies' benches, reset-crossing)"
