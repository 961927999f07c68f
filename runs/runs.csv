run,date,commit,stage,wns_ns,tns_ns,hold_wns_ns,overflow_tracks,drc,std_cell_area_um2,cells,note
first_synthesis,2026-12-23,b046dcd,synthesis,,,,,,790168,50871,"LANES 4; outline 1789.92 x 1746.36 um core from the first area"
placement_scan_paths,2026-12-23,b046dcd,placement,-28.1,-114,,,,,,"scan-data arcs timed in functional mode"
placement_scan_bounded,2026-12-24,38495d3,placement,+0.667,0,,,,717014,48585,"scan-data paths bounded; ideal clocks"
spine_width,2026-12-23,b046dcd,global route,,,,5760,,,,"spine 220 to 300 um: 17747 to 5760 tracks before the tree"
cts_trial,2026-12-24,38495d3,clock tree,+0.462,0,+0.102,,,,,"cluster 8, distance 400 um, max skew 0.15 ns, hold margin 0.1 ns"
grt_trial,2026-12-24,38495d3,global route,+0.223,0,-0.059,1822,,,,"adjustments 0.4/0.3/0.15/0.15; 96% of overflow in the spine"
spine_400,2026-12-24,HEAD,global route,+0.472,0,-0.083,267,,861069,54497,"spine 300 to 400 um: 1822 to 267 tracks, all with free tracks; placed +0.771 ns, tree +0.571/+0.100 ns"
area_reduction,2026-12-24,947b64e,placement,+0.946,0,,,,800448,48215,"synthesis 48498 to 42281 cells; east lane band with its spine share; equivalence proved in 13 s"
route_t1,2026-12-24,f727528,routed,+0.086,0,+0.076,267,0,,,"flow's own extraction; sign-off t1: grid, top layer, shift output and slew misses"
route_t3,2026-12-24,c083cd3,routed,+0.165,0,+0.044,145,0,913258,58282,"sign-off logic, timing and layout groups all pass; utilization 55.4% routed"
outline_routed,2026-12-24,1455fc9,routed,+0.073,0,+0.080,24,0,917733,58800,"flow's own extraction; outline sized for the routed area: 53.1%, die 2700 x 2270 um"
freeze_outline,2026-12-24,9d28a25,routed,+0.067,0,+0.097,54,0,850300,52131,"flow's own extraction; frozen RTL, 42453 cells at synthesis; routed utilization 53.3%, core 1968.96 x 1462.86 um, die 2700 x 2200 um"
signoff_full,2026-12-24,49d4cf0,signed off,+0.551,0,+0.107,54,0,851723,52328,"make signoff on a clean checkout: SIGNOFF PASS, own checks pass; utilization 53.4%, die 2700 x 2200 um, IR 0.375%, 44.9 mW"
function_f4,2026-12-24,f7f58ed,function,,,,,,,,"sign-off lock, design, bench, coverage, gate simulation and mutants pass; mutants 29 of 30 and 19 of 20 after the slower SPI reads"
floorplan_review,2026-12-24,49d4cf0,review,+0.551,0,+0.107,54,0,851723,52328,"seven cases on the widened spine: no serious fault; bus stages up to 1748 um (plan text corrected), band rounding on lane 2 noted, row R10 updated"
outline_frozen,2026-12-24,1dafff8,floorplan,,,,,,,,"die 2700 x 2200 um, core and notch committed as fixed figures; floorplan check fails on a die 10 um taller or a core 3.78 um higher; floorplan and placement byte-identical"
cell_count,2026-12-24,3113855,synthesis,,,,,,662147,42453,"specification's estimate corrected to 42453 cells by unit; 42493 with the 40 signal pads; cells row leaves the pending list"
timer_correlation,2026-12-24,2bee008,signed off,+0.472,0,+0.109,,,,,"flow timer on the layout of signoff_full with sign-off's Liberty, LEF via resistances, corner SPEFs and pad nets dropped: worst slacks within 79 ps (was 3.2 ns on spi_miso)"
signoff_waist,2026-12-24,c89c6d7,signed off,+0.345,0,+0.104,44,0,850242,52290,"make signoff with the spine waist density cap: every check passes but record (setup 0.345 against 0.551 recorded); flow timer within 48 ps of sign-off; IR 0.379%, 44.2 mW"
views,2026-12-24,4476d1a,views,+0.345,,+0.104,,,,,"make views on the database of c89c6d7: 14 read-back checks pass in 4 min 36 s; SPEF equal to sign-off's, every worst slack equal to sign-off's; models within 17.8 ps of flat port timing"
clock_tree,2026-12-24,c89c6d7,routed,+0.345,0,+0.104,28,0,850242,52290,"sign-off extraction: core_clk 14 to 18 levels, 1853 buffers, 2.273 to 2.778 ns slow, skew 0.505 ns; branch power 11.74 mW against 11.73 mW; sign-off FAIL on its record check only"
clock_attempt_head,2026-12-24,1f5acb9,global route,+0.080,0,+0.090,37,,,,"designed tree on the head's placement: core_clk skew 0.453 to 0.175 ns but scan_clk 1.930 ns; head +0.381 ns and 28 tracks; not kept"
em_125c,2026-12-24,c89c6d7,electromigration,,,,,,,,"make em at 1712d62 on the IR results of the sign-off run: at 125 C (limits x 0.50, Black's equation, estimate) worst grid 56%, via 9.1%, pad connection 31%, cell pin metal 75%; at 105 C 28%, 4.6%, 15%, 37.5%; none over"
reports_c89c6d7,2026-12-24,c89c6d7,reports,+0.345,0,+0.104,,0,850242,52290,"make reports at 1712d62 on the sign-off run (SIGNOFF FAIL on record alone); IR 0.364% VDD, 0.379% VSS; EM PASS at 125 C; 137 s"
grt_overflow,2026-12-24,66fbb19,global route,+0.688,0,+0.099,8,0,,,"rail-to-TopMetal1 stacks two cuts wide, waist cap removed: first route 107 (31 with the cap) to 5 tracks, 8 after repair, route stage 5; detailed route clean; split-gcell attempts (grid origin, region adjustment, obstruction) no better than 4; rest at the west SRAM column corners open"
mutants_m1,2026-12-24,4091905,function,,,,,,,,"first_round run catches control mutant 92 (20 of 20); mutant 22 proved equivalent by make proof-spine-block (904 s), fails on its bad input; mutants 29 of 30; coverage 99.814/99.522; bench 22.9 s"
signoff_head,2026-12-24,f0d0bda,signed off,+0.763,0,+0.072,5,0,851318,51999,"make signoff --record on a clean clone: SIGNOFF PASS (28 passed), own checks, views and reports pass; setup and endpoint counts re-recorded by intent; IR 0.511%, 44.98 mW; strict antenna deck no marker"
release_make,2026-12-24,6d26c26,signed off,+0.763,0,+0.072,5,0,851318,51999,"release 1.0: make signoff on a clean clone: SIGNOFF PASS (29 passed, record included), own checks, 14 view read-backs and reports pass; DEF identical to signoff_head; 53 min"
release_bar,2026-12-24,6d26c26,signed off,+0.763,0,+0.072,5,0,851318,51999,"release 1.0: signoff run --release on the same clone: SIGNOFF PASS (29 passed), nothing open; 42 min"
power_breakdown,2026-12-24,6d26c26,power,,,,,,,,"release 1.0 at the workload: flip-flops 25.80 mW (ungated 2,981 bits 16.14 mW at 5.4 uW a bit; gated 0.5 uW), clock 12.57 (ungated leaves 5.87); core_clk skew 0.254 ns and scan_clk 0.325 ns with sign-off extraction; chooses the groups to gate"
clock_tree_trial,2026-12-24,0e0030c,sign-off timing,+0.433,0,+0.105,8,,,,"designed tree, first full run: gates at sinks, muxes at the root, 1000 um, balance +-0.08 ns, double width on 69 trunk nets: skew core/scan 0.158/0.159 at CTS, 0.228/0.252 at sign-off; extraction adds 0.077 ns mean"
clock_tree_750,2026-12-24,abd104e,sign-off timing,+0.501,0,+0.105,10,0,,,"trial CTS_BUFFER_DISTANCE=750, single width, no mux bias: levels 11-15, skew core/scan 0.232/0.283 at sign-off; rejected"
clock_tree_d80,2026-12-24,abd104e,sign-off timing,+0.520,0,+0.064,4,0,,,"trial CTS_CLUSTER_DIAMETER=80: 1501 buffers, levels 8-10, skew core/scan 0.144/0.177 at CTS, 0.307/0.307 at sign-off; rejected"
clock_tree_designed,2026-12-24,bb7056f,sign-off timing,+0.690,0,+0.064,7,0,,,"kept: skew core/scan 0.122/0.167 at CTS, 0.231/0.231 at sign-off (1.0: 0.254/0.325), levels 10-14, 1776 core_clk buffers, clock power 11.23 mW (1.0: 12.59), outputs +2.380/+1.154; signoff --only timing,clocks,power: 9 passed"
function_11,2026-12-24,b6aa3a1,function,,,,,,,,"gated RTL: lock, design, bench, coverage and mutants pass; bench 96/1680/24/14; coverage 99.824/99.527; mutants 29 of 30 (survivor 29, sequencer visit_start, listed in tb/pending) and 20 of 20; spine block proof passes on the gated stage (1,413 s) and fails on its bad input"
clock_skew_eco,2026-12-24,0ba19ae,sign-off timing,+0.127,0,+0.099,,0,,,"clock balance on the extracted routed tree ahead of the timing ECO: 27 tree cells resized, 0 added, 3 routes; skew core/scan 0.167/0.169 at sign-off (b6aa3a1: 0.266/0.266), smp/res/spi 0.071/0.056/0.116; setup and hold as b6aa3a1 (+0.127/+0.099); ECO stage 59 s (13 s)"
signoff_11,2026-12-24,c8da1b4,signed off,+0.374,0,+0.099,5,0,851939,52190,"release 1.1 candidate: make signoff --record in the working tree: SIGNOFF PASS (29 passed), own checks, clock-skew (core 0.167, scan 0.168 ns), 14 view read-backs and reports pass; 26.03 mW, clock 6.98 mW; IR 0.322%/0.266%; record rewritten by intent"
release_make_11,2026-12-24,fcc0d19,signed off,+0.374,0,+0.099,5,0,851939,52190,"release 1.1: make signoff on a clean clone: SIGNOFF PASS (29 passed, record and goals included), own checks, clock-skew (0.168 ns at most), 14 view read-backs and reports pass; DEF identical to signoff_11; 66 min beside release_bar_11"
release_bar_11,2026-12-24,fcc0d19,signed off,+0.374,0,+0.099,5,0,851939,52190,"release 1.1: signoff run --release on a second clean clone: SIGNOFF PASS (29 passed), nothing open; 58 min with the flow"
clock_skew_trace,2026-12-25,4e6e90b,clock report,,,,,,,,"clock report with every sink at its active edge on the layout of release_make_11 (fcc0d19) and its sign-off extraction: core_clk 0.807, scan_clk 0.808, smp_clk 0.707, res_clk 0.677, spi_sclk 0.709 ns, over 0.25 ns by the input pad's slower falling edge; rising edges alone 0.167/0.168, from the pad core pin (the tree's skew) 0.188 ns; sign-off clock_skew_ns 0.766 traced to the lockup latches' falling edge"
drc_extra_11,2026-12-25,513d356,sign-off DRC,,,,,0,,,"kit's extra DRC rules on the layout of release_make_11: signoff/ddc_chip_extra.toml --only drc -j 4: PASS, 863 KLayout rules (272 extra), 0 markers counted, 851 Pad.fR in pad cells not counted as in 1.1; 2,067 s; outside sign-off the pad ring shows the recommended rules Pad.kR (9,216, TopVia2 under the bond pads) and Pad.d1R (84, I/O Activ 8.14 um from the openings)"
mutants_29,2026-12-25,89d87e0,function,,,,,,,,"mutants only: 29 of 30 and 20 of 20 as before; survivor 29 (lane 0 sequencer visit_start, has_next && next_enabled tied high) proved equivalent by make proof-visit-start (k-induction, 4 s; rotation congruence assumed, its cone checked); bad input shown by the directed trace (80 unequal words from cycle 300), its bounded check stopped at step 580 after 82 min; tb/pending row removed"
eco_trial1,2026-12-25,e13deba,ECO,,,,,,,,"first ECO of the delay range flag on the 1.1 layout, change list against the 1.1 synthesis (652 cells); lane 3's flags clocked from a smp_clk leaf through the test-mode mux, recovery -2.94 ns; leaf search limited to buffers and inverters"
eco_trial2,2026-12-25,6b81260,ECO + sign-off (logic timing layout decks project),+0.258,0,+0.102,,0,,,"structure: 2 loops (new gate hung on its own buffer tree); equiv: 31 registers differ (reuse by the 1.1 synthesis's gate names, which the 1.1 repair had inverted); design: bench reaches inside the chip; change list rebuilt against the layout's own netlist"
eco_trial3,2026-12-25,783a379,ECO + sign-off (partial),,,,,,,,"lock, design, structure, placement, antenna, equiv, frozen, grid pass; stopped after 15 min to record the figures in the same run (signoff_12); the repair had moved one 1.1 flip-flop by a site before this trial's fix"
drc_extra_12,2026-12-25,f23acaa,sign-off DRC,,,,,0,,,"kit's extra DRC rules on the ECO'd layout of release 1.2 (final.def 8327465144d53f29): signoff/ddc_chip_eco_extra.toml --only drc -j 4: PASS, 0 markers counted, 851 Pad.fR inside the pad cells not counted as on 1.1; 2,279 s"
signoff_12,2026-12-25,e47a129,signed off,+0.270,0,+0.099,19,0,861463,52787,"release 1.2 candidate: make signoff --record in the working tree: SIGNOFF PASS (30 passed, frozen and goals included; cells added 993, removed 323, moved 0, nets rerouted 2,825); record of ddc_chip_eco written; own checks: floorplan check failed (SRAMs left unfixed by the repair's legalization), views' equivalence undecided against the RTL, tree skew 0.250 ns at its goal"
leaf_spread,2026-12-25,01166b4,ECO + parasitics,+0.282,,+0.102,19,,,,"new flip-flops spread over the clock leaves (at most two a leaf, six loads): tree skew 0.241 ns with sign-off's extraction against 0.250; a choice of leaves by their arrival in the ECO session gave 0.302 ns and was dropped"
release_make_12,2026-12-25,d3cefe2,signed off,+0.358,0,+0.099,19,0,,52792,"release 1.2: make signoff on a clean clone: 1.1 layout byte-identical to signoff_11, ECO'd final.def 70a11ed91dcc2ff3; SIGNOFF PASS (30 passed, frozen, goals and record included; cells added 998, removed 323, moved 0, resized 0, nets rerouted 2,845), own checks, tree skew 0.241 ns, 14 view read-backs, reports; power 26.32 mW, clock 7.08 mW"
release_bar_12,2026-12-25,d3cefe2,signed off,+0.358,0,+0.099,19,0,,52792,"release 1.2: signoff run signoff/ddc_chip_eco.toml --release on a second clean clone after the flow: SIGNOFF PASS (30 passed), nothing open; same ECO'd DEF"
drc_extra_12r,2026-12-25,d3cefe2,sign-off DRC,,,,,0,,,"kit's extra DRC rules on the GDS of release_make_12's clean clone (final.gds 939cbca2dddfb1a3): signoff/ddc_chip_eco_extra.toml --only drc: PASS, 3 of 3 items, 0 counted markers (851 inside black boxes where a bond pad meets its I/O cell), 2,880 s"
spares_grid,2026-12-25,1c20b50,spare stage,,,,,,,,"islands on a 120 um checkerboard: up to 316 um across, since each flip-flop took the nearest 16.8 um gap; 134 islands, 1,876 spares; 1,278 cells of release 1.2 lie farther than 150 um from any such gap (1,227 in lane 2)"
spares_sites,2026-12-25,41220e3,spare stage,+0.313,,+0.102,,0,,,"sites by greedy cover at 150 um, gates aimed against their stray: 87 sites and 7 added, 94 islands, 1,034 spares, cells within 149.7 um of an island centre; repair buffered nets of release 1.2"
spares_frozen47,2026-12-25,d0e0b1f,sign-off frozen,,,,,,,,"signoff --only frozen,equiv,design on the stage of the working tree before d0e0b1f: equiv and design pass, frozen FAIL: 47 netlist changes of release 1.2 cells behind repair buffers, and two filler patterns in except that match no change"
spares_type_reach,2026-12-25,235695b,spare stage,-3.860,,+0.102,,,,,"trial in the working tree: bound judged on each gate type (cover 140 um): 136 islands, 1,496 spares, still a cell 151.1 um from its farthest gate type; with every net of release 1.2 held the repair stopped at -3.860 ns; both dropped"
spares_taps,2026-12-25,235695b,spare stage,+0.418,,+0.102,,0,,,"tap buffers for the new gates on the 171 nets of release 1.2 that feed them, repair holding every cell and net of 1.2 (-1.351 ns before it): frozen with the netlist kept PASS (cells added 1,915, removed 227, moved 0, nets rerouted 2,565); 96 islands, 1,056 spares"
revision_m12,2026-12-25,235695b,spare stage (trial),,,,,,,,"the eight revision nets routed again with the router bounded to Metal1 and Metal2: the bound holds for the whole design, 2,084,295 violations, stopped; revision nets stay on Metal1 to Metal3"
spares_dry_run,2026-12-25,235695b,metal-only dry run,,,,,0,,,"spare_i033_buf_0 wired into the data net of u_regs.scratch[0] on a copy of the 1.3 layout: frozen (base layers, TopMetal1/2, TopVia1/2 kept) and equiv PASS, nets rerouted 3; filled GDS against the release's: 30 kept layers equal; 1.2 against 1.3 fails on 5 base layers"
signoff_13,2026-12-25,235695b,signed off,+0.392,0,+0.099,,0,882208,54488,"release 1.3 candidate: make signoff --record: SIGNOFF PASS (30 passed, frozen and goals included), rows ddc_chip_spares written; own checks: check-final failed (utilization with spares 55.8%, spare flip-flops off the chains), scan-flush failed (spare flip-flops off the chains), views failed (open spare outputs), fixed in c77158f and 0ed7527; tree skew 0.248 ns; spare map PASS"
drc_extra_13,2026-12-25,235695b,sign-off DRC,,,,,0,,,"kit's extra DRC rules on the 1.3 GDS of signoff_13 (final.gds ce2bd7c84ba0ecb5, final.def a894943f641d6ac8): signoff/ddc_chip_spares_extra.toml --only drc: PASS, 3 of 3 items, 0 counted markers, 2,236 s"
ci_base,2026-12-25,5acec12,CI,,,,,,,,".ci/run on a clean clone at 8 threads: 1,496 s; make test 416 to 1,496 s, bench builds 631 to 1,027 s at -Os; function checks bench 265 s, coverage 260 s, mutants 631 s"
ci_step3,2026-12-25,9a2d1f5,CI,,,,,,,,".ci/run without coverage and mutants, benches at -O0 beside the flow: 467 s under outside load"
ci_final,2026-12-25,c630b5a,CI,,,,,,,,".ci/run as ci_step3 with the README paragraph: 421 s"
spares_test_13,2026-12-25,c77158f,bench,,,,,,,,"make spares-test OPT_FAST=-O0: the patched bench of release 1.3 at 4, 3 and 5 lanes, 23 runs passed, 0 failed, model self-tests 34 passed; before eco/1.3/tb.patch the register file bench failed to build at every lane count (no ddc_revision_cell)"
release_make_13,2026-12-25,1aaee7a,signed off,+0.392,0,+0.099,,0,882208,54488,"release 1.3: make signoff on a clean clone, 4,657 s at 8 flow threads and 4 sign-off jobs beside release_bar_13: 1.1, 1.2 and 1.3 final.def byte-identical to signoff_11, release_make_12 and signoff_13 (a894943f641d6ac8); SIGNOFF PASS (30 passed, frozen, goals and record included; cells added 1,915, removed 227, moved 0, nets rerouted 2,565), own checks, tree skew 0.248 ns, spare map, 14 view read-backs, reports; power 26.35 mW, clock 7.10 mW"
release_bar_13,2026-12-25,1aaee7a,signed off,+0.392,0,+0.099,,0,,54488,"release 1.3: signoff run signoff/ddc_chip_spares.toml --release on a second clean clone after the flow: SIGNOFF PASS (30 passed), nothing open, 2,074 s in all; same 1.3 DEF"
ci_13,2026-12-25,1aaee7a,CI,,,,,,,,".ci/run on a clean clone of the release commit with HOME unset, 8 threads, beside the end of release_make_13: 408 s, exit 0; release 1.3 stage, checks and spare map at 264 to 359 s"
ci_mutants,2026-12-25,7bae812,CI,,,,,,,,".ci/run on a clean clone with HOME unset, 8 threads, under outside load: 410 s, exit 0; lock, design, bench, coverage and mutants of signoff/ddc_chip_spares.toml at -j 4 beside the flow: bench 181 s, coverage 183 s, mutants 403 s, ended at 404 s; flow through the release 1.3 stage and spare map ended at 361 s (place 31 s, clock tree and route 110 s, 1.2 ECO 97 s, 1.3 stage 87 s); the same script at 18a08c6 without coverage and mutants took 374 s (flow ended at 328 s); alone, coverage and mutants took 117 s and 371 s at -j 4, 150 s and 534 s at -j 2"
metal_stage1,2026-12-25,574bac0,metal-only ECO,,,,,,,,"release 1.4 stage as first planned: 5 spares of island spare_i001 rewired, 19 nets routed again, 6 s; equiv of the netlist to the resynthesized 1.4 RTL passed (6 of 6, 20 s); the review then changed the revision bit's nets"
metal_stage2,2026-12-25,0c873e4,metal-only ECO,+1.788,0,+0.307,0,0,,,"release 1.4 stage after the review: 20 nets routed again, every component and every other net equal to 1.3's DEF (make metal-wires), final.def ee84c3d2fa80f995 in two builds; new paths' worst slack on the stage's extraction"
metal_partial,2026-12-25,0c873e4,sign-off,+0.392,0,+0.099,,0,882210,,"signoff run signoff/ddc_chip_metal.toml --only logic,layout,decks,timing,goals: 22 passed, DRC and LVS clean; frozen failed on bit 0's tie-high counted as added (now excepted), goals on cells_added 1 and the unmeasured bench figures; nets rerouted 20, cells removed, moved, resized 0; power 26.35 mW, clock 7.11 mW; GDS: 30 kept layers equal, Via1 to Via4 and Metal2 to Metal5 changed"
ci_14a,2026-12-25,6fc8e83,CI,,,,,,,,".ci/run on a clean clone with HOME unset, 8 threads, beside a sign-off run at four jobs: 558 s, exit 0; lock, design, bench, coverage and mutants of signoff/ddc_chip_metal.toml (bench 308 s, coverage 312 s, mutants 556 s: 29 of 30, 20 of 20, coverage 99.8/99.5%), 1.4 patched bench at four lanes 15 passed; flow through the release 1.4 stage and its checks ended at 428 s; 1.4 final.def ee84c3d2fa80f995 as in the main build"
signoff_14,2026-12-25,13f0e95,sign-off,+0.392,0,+0.099,,0,882210,54488,"signoff run signoff/ddc_chip_metal.toml --record, 5 jobs, 2,395 s: SIGNOFF OPEN, 29 passed (lock, frozen, gatesim 24 of 24, mutants 29 of 30 and 20 of 20, coverage 99.8/99.5%, DRC, LVS), goals open on cells_added 1 (tb/pending); nets rerouted 20; power 26.35 mW; wrote the ddc_chip_metal rows of runs/signoff.csv"
release_make_14a,2026-12-25,dcb306f,sign-off,+0.392,0,+0.099,,0,882210,54488,"first attempt of release 1.4's make signoff on a clean clone beside the lock copy: SIGNOFF OPEN (30 passed, lock compared, goals open on cells_added 1); metal-wires and pictures failed because their prerequisites rebuilt release 1.2's synthesis under the checks' 1.4 RTL list; fixed in 0ed8d28 and repeated"
release_bar_14a,2026-12-25,dcb306f,sign-off,+0.392,0,+0.099,,0,,54488,"first attempt of release 1.4's --release run: SIGNOFF FAIL, 30 passed, goals failed on cells_added 1 (open rows count as failures with --release); repeated on 0ed8d28"
release_make_14,2026-12-25,0ed8d28,sign-off,+0.392,0,+0.099,,0,882210,54488,"release 1.4: make signoff on a clean clone beside a copy of the lock folder, 4,325 s at 8 flow threads and 4 sign-off jobs beside release_bar_14; 1.1 to 1.4 final.def byte-identical to their release runs (1.4 ee84c3d2fa80f995); SIGNOFF OPEN (30 passed, lock compared, frozen 13 of 13, gatesim 24 of 24, record 22 of 22), goals open on cells_added 1 (tb/pending); every own check passed: floorplan and scan, scan flush, reset, EM, tree skew 0.248 ns at a 0.248 ns limit, 14 view read-backs, reports, spare map (5 in use), metal-wires, GDS comparison (30 layers equal), pictures"
release_bar_14,2026-12-25,0ed8d28,sign-off,+0.392,0,+0.099,,0,,54488,"release 1.4: signoff run signoff/ddc_chip_metal.toml --release on a second clean clone beside a copy of the lock folder after its flow (696 s at 6 threads), 2,700 s: SIGNOFF FAIL, 30 passed, goals failed on cells_added 1, the only open row; 3,396 s in all"
ci_14,2026-12-25,0ed8d28,CI,,,,,,,,".ci/run on a clean clone of the release 1.4 commit with HOME unset, 8 threads: 486 s, exit 0; function checks of signoff/ddc_chip_metal.toml (bench 250 s, coverage 256 s, mutants 485 s) ended at 486 s, the flow through the 1.4 stage and its checks at 330 s"
l5_outline,2026-12-26,5814f68,outline,,,,,,909655,50244,"derivative's outline step: core 1968.96 x 1765.26 um, die 2700 x 2500 um, 52.9% expected; fit check passes, and fails on the FIFO under the notch (make outline-fit-test)"
l5_place_loop_region,2026-12-26,8211a69,global route,+0.126,0,+0.165,1258,,,58368,"derivative with the loop unit held to a 360 um box at the state SRAMs' mean height: 1,052 tracks of overflow in the spine, 1,185 between 400 and 700 um of core height"
l5_place_free_loop,2026-12-26,8211a69,global route,+0.229,0,+0.087,56,,,,"same without the loop unit's region: 51 congested gcells, 47 tracks of overflow in the spine; region dropped from the plan"
l5_route_1,2026-12-26,d073b72,final,+0.243,0,+0.060,40,0,1038497,63856,"derivative routed: 0 DRC, 0 antenna, setup and hold by the flow's extraction, shift hold +0.060 ns; 54.3% routed utilization with 2,025 spare cells apart; revision trial on Metal1/Via1/Metal2; spare map 135 islands, 140.0 um worst by type"
signoff_15,2026-12-26,d7da12e,sign-off,+0.312,0,+0.058,,0,1064543,65896,"derivative's record run (--record, -j 4, 62 minutes): SIGNOFF PASS, 29 checks passed, goals 7 of 7 (die 6,750,000 um2, power 33.38 mW, clock power 9.90 mW), 21 figures written to runs/signoff.csv; final.def cc795f73b9bef1e6; own checks on it: check-final, scan flush (4 chains), reset-x, EM (45% Metal1), clock skew 0.224 ns, 14 view read-backs, spare map (140.0 um), check-pads, revision trial, bus timing (least +0.312 ns)"
ci_15a,2026-12-26,d4f4c7c,CI,,,,,,,,".ci/run on a clean clone with HOME unset, 8 threads, beside the derivative's bench and gate simulation runs and views: 629 s, exit 0; the derivative's function checks (bench 336 s, coverage 344 s, mutants 627 s) ended last; its placement, early sign-off, floorplan check and placed equivalence passed by 126 s of the early run and 99 s of the flow"
l5_gatesim,2026-12-26,43c2d65,sign-off,,,,,,,,"signoff run signoff/ddc_chip_l5.toml --only bench,gatesim on the bench with the tests of mutants 96 and 100: bench 17 of 17, gatesim 22 of 22 on the synthesized and final netlists of signoff_15's layout (35 minutes)"
release_make_15,2026-12-26,90763e0,sign-off,+0.312,0,+0.058,,0,1064543,65896,"release 1.5: make signoff on a clean clone beside a copy of the lock folder, 4,965 s at 8 flow threads and 4 sign-off jobs beside two other runs; final.def cc795f73b9bef1e6 as signoff_15; SIGNOFF PASS (30 passed, lock compared, goals 7 of 7, record 23 of 23); every own check passed: floorplan and scan, scan flush, reset, EM, clock skew 0.224 ns, 14 view read-backs, reports, spare map, pad check, revision trial, pictures"
release_bar_15,2026-12-26,90763e0,sign-off,+0.312,0,+0.058,,0,,65896,"release 1.5: signoff run signoff/ddc_chip_l5.toml --release on a second clean clone after its flow (707 s at 6 threads): SIGNOFF PASS, 30 passed, nothing open; 4,349 s in all"
release_make_14b,2026-12-26,90763e0,sign-off,+0.392,0,+0.099,,0,882210,54488,"make signoff-14 on a third clean clone: release 1.4's final.def ee84c3d2fa80f995 byte-identical to release_make_14's; SIGNOFF OPEN, 30 passed, goals open on cells_added 1 as in release_make_14; every own check passed; 5,027 s at 4 flow threads"
ci_15b,2026-12-26,4702297,CI,,,,,,,,".ci/run on a clean clone of the head after the release record, HOME unset, 8 threads, machine otherwise idle: 672 s, exit 0; the derivative's function checks ended last"
l6_base15,2026-12-26,cd24f5e,final,+0.243,0,+0.058,,0,1064461,65881,"release 1.5 rebuilt on a new machine, final.def cc795f73b9bef1e6 byte-identical; the floorplan check that counts every placed cell reads 55.7% and fails"
l6_first,2026-12-26,678162f,final,,,,,0,1061070,65783,"first form of the 1.6 mends, a tie for each constant SRAM pin: 55.52% with every placed cell (54.2% without the spares); slacks not kept"
l6_ties,2026-12-26,678162f,final,-0.044,-0.1,+0.113,,0,1050365,64315,"SRAM pin ties shared (1,984 pins on 290 ties): 54.96%; setup missed on the loop unit's divide steps, synthesized 0.30 ns slower than in 1.5"
l6_rebuild_cts,2026-12-26,678162f,final,+0.343,0,+0.112,,0,1056255,64762,"logic cones rebuilt by setup repair from the clock tree on: timing met, 55.26%, over the band"
l6_rebuild_grt,2026-12-26,678162f,final,+0.328,0,+0.109,,0,1055233,64868,"logic cones rebuilt from global route on: timing met, 55.21%, over the band"
l6_area_period,2026-12-26,678162f,final,-0.048,-0.2,+0.113,,0,1050275,64297,"period priced at 10 times area in the timing ECO: no gain, 54.95%"
l6_route,2026-12-26,b89843a,final,+0.220,0,+0.114,27,0,1048152,63895,"second form of the loop unit's mend: divide steps back to 1.5's depth, 54.84%"
signoff_16a,2026-12-26,f50391d,sign-off,+0.287,0,+0.063,,0,1048220,,"make signoff --record on l6_route's layout: SIGNOFF PASS, 29 checks, goals 7 of 7; every own check passed but the revision trial (bit 4's net in use on Metal3 and Via2); power 32.94 mW"
l6_spans,2026-12-26,9462b05,final,+0.175,0,+0.116,,0,1048843,64148,"revision ties placed without crossing spans: revision trial passes, 54.88%, shift hold +0.077 ns by the flow"
retry_frozen_14,2026-12-26,cd24f5e,sign-off,,,,,,,,"release 1.4 rebuilt at cd24f5e and signoff run signoff/ddc_chip_metal.toml --only frozen with signoff 1.6d: frozen 13 of 13 passed, cells_added still 1; the tool row stands"
release_make_16a,2026-12-26,4c0f1a5,sign-off,,,,,0,,,"make signoff --record on a clean clone of l6_spans' layout: electrical 17 of 19 (slew of u_pads.u_pad_test_mode/p2c 1.219 ns against 1.2 at the slow corner, both modes); stopped during gate-level simulation"
l6_test_mode,2026-12-26,312e4c7,final,+0.263,0,+0.098,,0,1048912,64013,"test_mode buffered after its pad: 54.88%, revision trial passes, signoff --only electrical 19 of 19; final.def a57631a9b22b4b3b"
ci_16,2026-12-26,180a13c,CI,,,,,,,,".ci/run on a clean clone with HOME unset: stopped at 346 s on the stale islands table of doc/ddc_chip_l5.rst (the unit column of five islands moved with the new placement); the table is now written from the released layout"
ci_16a,2026-12-26,4c0f1a5,CI,,,,,,,,".ci/run on a clean clone with HOME unset, 8 threads, beside release_make_16a: 637 s, exit 0; flow and checks of the derivative to the revision trial by 345 s, function checks (mutants 634 s) and make l5-test (43 passed) last"
ci_16b,2026-12-26,ab796fc,CI,,,,,,,,".ci/run on a clean clone with HOME unset, 8 threads, beside release_make_16b: 646 s, exit 0"
release_make_16b,2026-12-26,f1777da,sign-off,+0.315,0,+0.065,,0,1048972,64024,"release 1.6: make signoff --record on a clean clone beside a copy of the lock folder, HOME unset; final.def a57631a9b22b4b3b; sign-off command 28 passed, LVS stopped by Magic's crash without HOME (SIGNOFF FAIL); every own check passed (check-final 54.88%, scan flush, reset-x, EM 43%, skew 0.217 ns, 14 view read-backs, reports, spare map 140.0 um, pad check, revision trial, pictures)"
release_signoff_16c,2026-12-26,f1777da,sign-off,+0.315,0,+0.065,,0,1048972,64024,"release 1.6: signoff run --record -j 8 on the same clone and layout with HOME set: SIGNOFF PASS, 29 passed (LVS 26 of 26), goals 7 of 7, 1,990 s; figures equal to release_make_16b's; runs/signoff.csv written"
ci_16c,2026-12-26,f2f3a0d,CI,,,,,,,,".ci/run on a clean clone of the release record commit, HOME unset, 8 threads, machine otherwise idle: 579 s, exit 0"
