run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,note
01_first_synthesis,2026-12-20,d30ebd6,synthesis,,,,,,602301,55521,TAPS 8; loop update 11083 cells
02_first_placement,2026-12-20,d30ebd6,placement,0.693,0.000,,,,,120175 instances,ss_100C_1v60 placement parasitics ideal clocks; utilization 49.4%
03_shared_adder,2026-12-20,92182bd,placement,1.125,0.000,,,,552482,50317,TAPS 8; loop update on one adder; utilization 49.3%
04_taps,2026-12-20,92182bd,synthesis,,,,,,,48242 / 50317 / 53879,TAPS 6 / 8 / 12; TAPS set to 6
05_taps6_ci_flow,2026-12-20,7f59af8,placement,1.349,0.000,,,,526833,48622,TAPS 6; 62055 placed cells after repair; utilization 49.4%
06a_global_route_overflow,2026-12-20,working tree (uncommitted engine edits),global route,0.949,0.000,0.101,17174,,,46182,density 0.55; layer adjustments 0.45/0.35/0.1/0.1; overflow around the 60 um context RAM channel; stopped before detailed routing
06b_global_route_overflow,2026-12-20,e1dda50 + uncommitted engine edits,global route,0.503,0.000,0.103,167,,,47170,density 0.42; context channel 120 um; adjustments 0.1/0.1/0.05/0.05; overflow at L5 bank 4 pin edge; stopped before detailed routing
07_first_routed,2026-12-20,e1dda50 + uncommitted engine edits,sign-off (full),1.185,0.000,0.106,0,6,684910,46232,sign-off figures; SIGNOFF FAIL: antenna 6 nets; slew 1319 pins; npc.2 6; record; scan_clk 3.23-3.50 ns (estimate)
08_scan_feeds_and_electrical,2026-12-20,e1dda50 + uncommitted engine edits,sign-off (slack electrical clocks antenna),1.135,0.000,0.105,0,,,46232,build r5; own scan feeds and port buffers; scan_clk 3.13-3.30 ns skew 0.16; slew 1313 pins and antenna 5 nets still failed
09_make_signoff,2026-12-20,e1dda50 + uncommitted engine edits,sign-off (full),0.886,0.000,0.117,0,7,672960,46232,make signoff BUILD=build/pd; sign-off figures; SIGNOFF FAIL: slew 1243 pins on scan_en tree; npc.2 7 (and2_0); record; 27 checks passed
10_test_trees_kept,2026-12-20,e1dda50 + uncommitted engine edits,sign-off (slack electrical clocks antenna placement),0.635,0.000,0.159,0,,671500,46232,build r9; scan_en tree kept and and2_0 padded; all five checks passed; DRC not run; scan_clk 3.22-3.80 ns skew 0.59
11_full_signoff_landed,2026-12-20,7dc9935,sign-off (full),0.635,0.000,0.159,0,0,671500,46223,make signoff from a clean clone; all checks passed but for stale pending rows and record; core_clk insertion 3.843 ns and scan_clk 3.965 ns over; Gray pointers within limits
12_clock_tree_study,2026-12-20,02dc0a2 RTL; flow 5dd1ba4 to ff74ce8,clock trees (placement estimates and the flow's extraction),,,,,,,,core tree 3.676 to 3.056 ns and scan_clk 3.803 to 3.129 ns on the flow's extraction at ss; macro pins off the tree; mux2_8; no clock cells of sizes 1 and 2; scan_clk still over 3.0 ns
13_macro_clock_lines,2026-12-20,17b0035,sign-off (full),1.159,0.000,0.109,0,0,689516,46223,make signoff --record from a clean clone; failed clocks (slew 161 ps at tt) and electrical (SRAM address slew 0.79 ns); core_clk 3.261 ns passes; scan_clk 3.328 ns over 3.0
14_signoff_pass,2026-12-20,ff74ce8,sign-off (full),0.883,0.000,0.113,0,0,673595,46223,make signoff --record from a clean clone; SIGNOFF PASS (29 checks); own checks pass but scan_clk insertion 3.396 ns over 3.0 (core_clk 3.328 ns within 3.5)
15_scan_clock_entry,2026-12-20,dd92a3b,clock trees (flow extraction after the ECO stage),0.553,0.000,0.123,,,,,"scan_clk latest 3.062 ns and skew 0.294 ns with the pin straight into the core mux (run 14 build: 3.197); mux copies below the trunk 3.708 ns and a trunk of 16 lines 3.410 ns, both dropped"
16_release_signoff,2026-12-20,dd92a3b,sign-off (full),0.699,0.000,0.114,0,0,676473,46223,"make signoff --record from a clean clone; SIGNOFF PASS (29 checks, die-area goal met); own checks pass but scan_clk insertion 3.298 ns over 3.0 (core_clk 3.375 ns within 3.5); 63,389 cells in the layout"
17_release_run,2026-12-20,78810ad (build of dd92a3b),sign-off (full; --release),0.699,0.000,0.114,0,0,676473,46223,"signoff run --release on run 16's build: SIGNOFF PASS (30 checks, record within limits, release flag set); the own scan_clk miss (3.298 ns) is not among the command's checks"
18_setup_repair_causes,2026-12-20,dd92a3b (analysis at fa49b5a),cause table on run 16's routed database,,,,,,,,"10,549 of 13,714 repair buffers from design repair inside timing-driven global placement; 7,163 cells from placement repair_timing; 275 post-tree; none at route"
19_cell_count_attempts,2026-12-20,dd92a3b + settings,placement,,,,,,,,"price of speed, density 0.60 and 0.80, no kept repair, max_fanout 64, synthesis aim and wire load: 59,284 to 66,002 placed cells against 61,346; none near 52,000; density 0.60 raised core skew to 0.51 ns after routing"
20_clock_tree_attempts,2026-12-20,dd92a3b + settings,clock trees (flow extraction after the ECO stage),0.172,0.000,0.105,0,0,,,"worst setup is the flow's Gray bound (core_clk +0.56); inverter tree with non-default rule on upper levels, mux2_8 on all clock muxes, core delay aimed at the result stream: scan_clk 3.046 ns against 3.062, core_clk 3.126 against 3.139; shorter stages, sharper slews, clusters, feed pitch and denser placement slower"
21_release_1_1_signoff,2026-12-20,5b16e9a,sign-off (full),0.582,0.000,0.093,0,0,674718,46223,"make signoff --record from a clean clone; SIGNOFF PASS (29 checks, die-area goal met); own checks pass but scan_clk 3.278 ns over 3.0 and 64,388 layout cells over 52,000; Gray spread at most 0.145 ns"
22_release_1_1_run,2026-12-20,3b72e09 (build of 5b16e9a),sign-off (full; --release),0.582,0.000,0.093,0,0,674718,46223,"signoff run --release on run 21's build: SIGNOFF PASS (30 checks, record within limits, release flag set); the own scan_clk (3.278 ns) and cell count (64,388) misses are not among the command's checks"
23_floorplan_candidates,2026-12-21,6a0564f + floorplan changes; clock tree stage of d8aeee6,clock trees (placement estimates) and global route,,,,0,,,,"floorplans R, A, B, C, D, F from the data flow: scan_clk 2.821 (R, release 1.1's floorplan) down to 2.573 ns (F: L1 bank 1 at the west edge, south gate, lane fence, density 0.6); 58,184 to 60,812 placed cells; no overflow; inverter scan_clk lines and balancing to the core tree's mean"
24_floorplan_f_routed,2026-12-21,77218e4,ECO stage (flow extraction),0.182,0.000,0.137,0,0,659759,46223,"floorplan F routed: scan_clk 2.222 to 2.612 ns (release 1.1: 2.706 to 3.046); 59,386 layout cells; worst setup is the flow's Gray bound, core_clk +0.93"
25_release_1_2_signoff,2026-12-21,77218e4,sign-off (full),0.968,0.000,0.119,0,0,659759,46223,"make signoff --record from a clean clone; SIGNOFF PASS (29 checks, die-area goal met); own checks pass but the cell count (59,386 over 52,000); scan_clk 2.337 to 2.781 ns, skew 0.444; result-stream registers 3.155 to 3.208 ns"
26_release_1_2_run,2026-12-21,b253e26 (build of 77218e4),sign-off (full; --release),0.968,0.000,0.119,0,0,659759,46223,"signoff run --release on run 25's build: SIGNOFF PASS (30 checks, record's 17 figures within limits, release flag set); the own cell count miss (59,386) is not among the command's checks"
27_register_gating_trial,2026-12-21,d35a0c7 + macro and register clock gates,sign-off (parasitics; power and clocks only),,,,,,645657,46593,"macro gates and 13 register-group gates: power 70.14 mW (114.07 in run 25), but the tree builder deepened the core tree to balance the gated branches: scan_clk 3.480 ns and core_clk 3.567 ns on sign-off parasitics, over their limits; 60,317 layout cells"
28_register_gate_trees,2026-12-21,d35a0c7 + register gates in slices of 24 and tree variants,clock trees (placement estimates); one variant through the ECO stage,,,,,,,46828,"seven trees for register gates: scan_clk 3.17 to 3.29 ns with the tree builder's own handling, 2.73 ns with a line of inverters from the root to each gate's flops, but that layout held 62,722 cells (1,056 hold buffers); 2.71 ns without register gates"
29_macro_gating,2026-12-21,6d0c515 (macro gates alone),sign-off (parasitics; slack power clocks only),0.667,0.000,0.117,,,656049,46335,"macro gates only: power 74.40 mW (macro models 38.07 to 0.61 mW); scan_clk 2.429 to 2.719 ns, core_clk 2.882 to 3.328 ns; 60,392 layout cells, the clock tree stage's setup repair adding some 2,100 at positive slack"
30_clock_tree_repair,2026-12-21,6d0c515 + setup repair at the tree stage only on a miss,ECO stage (flow extraction),0.285,0.000,0.457,,,646310,46335,"run 29's placement; no setup repair at the tree stage (+0.061 ns at its start); 59,498 layout cells, 112 over release 1.2; scan_en's 761 chained buffers named as the larger cause"
31_scan_enable_tree,2026-12-21,a102498,ECO stage (flow extraction),0.287,0.000,0.150,,,647069,46335,"scan_en rebuilt as a tree of 375 buffers from its 8,597 pins (761 before); 59,135 layout cells; scan_clk 2.342 to 2.576 ns and core_clk 2.804 to 3.167 ns on the flow's estimates"
32_release_1_3_first_signoff,2026-12-21,d0d2b6d,sign-off (full),0.303,0.000,0.137,0,0,647069,46335,"make signoff --record from a clean clone: SIGNOFF FAIL on electrical alone (24 pins on the macro gates' tied test enables slewing up to 1.66 ns against 0.75 ns); power 74.33 mW; own checks pass but the cell count (59,135 over 52,000)"
33_release_1_3_signoff,2026-12-21,4e79147,sign-off (full),0.293,0.000,0.143,0,0,647048,46335,"make signoff --record from a clean clone: SIGNOFF PASS (29 checks, power goal of 90 mW met at 74.32 mW); own checks pass but the cell count (59,177 over 52,000; under release 1.2's 59,386); scan_clk 2.437 to 2.668 ns, skew 0.231; result-stream registers 3.196 to 3.235 ns"
34_release_1_3_run,2026-12-21,4e79147 (run 33's build),sign-off (full; --release),0.293,0.000,0.143,0,0,647048,46335,"signoff run --release on run 33's build: SIGNOFF PASS (30 checks, the record's 17 figures within limits, release flag set); the own cell count miss (59,177 over 52,000) is not among the command's checks"
35_capture_on_release_1_3,2026-12-21,4a7dc68 (run 33's build),sign-off (timing and crossings),0.293,0.000,0.143,,,647048,46335,"the capture mode timed on release 1.3's layout: slack 66 of 66 pass; capture hold +0.171 ns (ff_n40C_1v95) and +0.646 ns (ss_100C_1v60); between former domains at least +0.178 ns, ports +0.217, lockup latches +0.264 (make capture-paths); crossings 12 of 12 pass"
36_capture_hold_repair,2026-12-21,c44d653,sign-off (full; not recorded),0.383,0.000,0.137,0,0,647620,46335,"capture hold repaired in the clock tree, route and ECO stages from run 33's placement: 140 capture hold buffers (43, 9, 88), func setup unchanged by each pass; SIGNOFF FAIL on the record alone (exceptions 26 and timed endpoints 65,422 against run 33's 24 and 45,082); 59,246 layout cells; capture hold +0.137 ns (ff) and +0.712 ns (ss)"
37_core_tree_strays,2026-12-21,d98232a,sign-off (slack; clocks; electrical),0.608,0.000,0.122,,,651273,46335,"three stray core registers shrank every core tree leaf (518 cells against run 25's 350); moved before the tree: core tree 363 cells, 59,085 layout cells; with the delay guard core_clk 2.916 to 3.275 ns, result-stream registers 3.135 to 3.189 ns, scan_clk 2.366 to 2.647 ns; without it core_clk reached 3.449 ns"
38_release_1_4_first_signoff,2026-12-21,d98232a,sign-off (full),0.608,0.000,0.122,0,0,651273,46335,"make signoff --record from a clean clone: SIGNOFF PASS (29 checks); own checks pass but the cell count (59,085 over 52,000); the capture scenes were defined after the stages' parasitics and timed without wires, and the capture pass added 147 buffers (16, 0, 131) that shift's repair did not need; not released"
39_release_1_4_signoff,2026-12-21,8b51a68,sign-off (full),0.674,0.000,0.087,0,0,650842,46335,"make signoff --record from a clean clone: SIGNOFF PASS (29 checks, capture among the modes; capture hold +0.476 ns ss, +0.087 ns ff); own checks pass but the cell count (58,962 over 52,000, under 59,386); capture simulation and scan definition pass on 8 chains; power 74.26 mW; core tree 363 cells"
40_release_1_4_release_cut_off,2026-12-21,8b51a68,sign-off (release),,,,,,,,"signoff run --release on run 39's build: cut off when the machine was shut down, with lvs passed and drc still running; no verdict, and the build was lost"
41_release_1_4_rebuild,2026-12-21,70b69f0,sign-off (full),0.674,0.000,0.087,0,0,650842,46335,"make signoff --record from a clean clone on a new machine: SIGNOFF PASS (29 checks); runs/signoff.csv, own check figures, database, DEF and netlist equal to run 39's; own checks pass but the cell count (58,962); worst capture hold between domains traced: core leaf 0.125 ns after the L1 leaf on a Gray bit with no logic"
42_release_1_4_run,2026-12-21,70b69f0,sign-off (release),0.674,0.000,0.087,0,0,650842,46335,"signoff run --release on run 41's build: SIGNOFF PASS (30 checks, record 17 of 17 compared, release flag set); release 1.4"
43_bypass_first_signoff,2026-12-21,ffb9ccb,sign-off (bypass),-6.259,,,,,,,"working tree on ffb9ccb; signoff run on the first SRAM test bypass layout on run 41's build: equiv fails 65 registers (context bank 1's select inverted by a chained scan_mode inverter, L5 bank 4's write enable inverted), 842 nets without parasitics (bare brackets in new names), 559 slew misses; stopped after timing"
44_bypass_second_signoff,2026-12-21,ffb9ccb,sign-off (bypass),-2.289,,0.087,0,0,658065,46964,"working tree on ffb9ccb; signoff run on the traced-input bypass layout: equiv, gatesim, frozen (868 cells added, none moved), DRC and LVS pass; electrical (448 slew, 40 capacitance) and slack fail on new loads of far select gates and XORs across a context RAM; record has no bypass row"
45_bypass_signoff_recorded,2026-12-21,e2df49d,sign-off (bypass),0.674,0.000,0.087,0,0,658260,46964,"make signoff-bypass --record on run 41's build: SIGNOFF FAIL, 29 passed, electrical one pin 0.5 ps over 0.75 ns; DRC, LVS, frozen (907 added, none moved), equiv pass; own checks pass but observability (25 repair buffers before macro pins); bypass rows of runs/signoff.csv written"
46_bypass_signoff_pass,2026-12-21,8bb667f,sign-off (bypass),0.674,0.000,0.087,16,0,658410,46964,"signoff run on the bypass layout with global-route repair at 25%: SIGNOFF PASS, 31 checks, record 17 of 17; 928 cells added, none moved; read path 1.580 ns (2.160 in run 39); own checks pass but observability (25 cells); built on run 41's build, not a clean clone; incremental global route left 12 gcell edges 16 tracks over their adjusted capacity, all with free tracks"
47_bypass_pin_taps,2026-12-21,dcffda2,sign-off (bypass),0.679,0.000,0.088,23,0,658707,46964,"make signoff-bypass on run 41's build from the working tree: data and address bits read at their macro pins with the pin nets held, 266 buf_4 taps; SIGNOFF PASS, 31 checks, record 17 of 17; 920 cells added, none moved, 2,726 nets routed again; worst macro pin slew 0.681 ns; every own check passes, observability macro front 0 (1,128 in release 1.4); read path 1.581 ns; incremental global route left 19 gcell edges 23 tracks over their adjusted capacity, all with free tracks, and detailed routing 0 violations"
48_release_1_5_signoff,2026-12-22,dcffda2,sign-off (release 1.4 and bypass),0.679,0.000,0.088,23,0,658707,46964,"make signoff --record from a clean clone, empty HOME, six threads, 123 min: release 1.4 byte for byte run 41 (SIGNOFF PASS, 28 checks; cell count 58,962 fails as listed); bypass byte for byte run 47: SIGNOFF PASS, 29 checks, 920 cells added and 16 router diodes, none moved; every own check passes; lock not compared (clone outside the project folder); overflow is tracks over adjusted capacity on 19 gcell edges, all with free tracks"
49_release_1_5_run,2026-12-22,3a4de4f,sign-off --release (bypass),0.679,0.000,0.088,23,0,658707,46964,"signoff run trk_bypass.toml --release on run 48's build from a clone in the project folder, empty HOME, 56 min: SIGNOFF PASS, 31 checks, lock compared, record 17 of 17, release flag set; figures equal to run 48's"
50_release_1_6_signoff,2026-12-22,4bc7dfa,sign-off,0.761,0.000,0.107,2,0,669995,46870,"make signoff --record from a clean clone inside the project folder, empty HOME, six threads, 68 min: new layout of the RTL with the core reset fixes and the SRAM test bypass in the wrappers; SIGNOFF PASS, 29 checks, lock compared; 61,232 cells in the layout; own checks pass but the cell count and observability (465 cells in front of the macro pins unobserved in capture; release 1.5 none); capture with no flop unknown; read path out of the macros 1.207 ns; the route stage's global route ended 1 to 2 tracks over on 1 to 2 gcell edges, detailed routing 0 violations"
51_release_1_6_run,2026-12-22,75ca886,sign-off --release,0.761,0.000,0.107,2,0,669995,46870,"signoff run trk.toml --release on run 50's build from a clone in the project folder, empty HOME, 62 min: SIGNOFF PASS, 30 checks, lock compared, record 17 of 17, release flag set; the rtl check rests 39 of 26,420 compare points on random cycles, as in run 50"
52_release_1_7_first_signoff,2026-12-23,6393c57,sign-off (stopped),,,,2,0,,46870,"make signoff --record from a clean clone inside the project folder, empty HOME, seven threads: layout of release 1.6's RTL with the bypass inputs joined at the macro pins and no buffering kept from global placement; electrical FAIL (a buffer inserted and routed by the ECO stage at 0.90 ns, 0.886 ns at u_ring_l5.bank[2] din0[3]; u_engine/u_bank1 dout0[16] 28.82 fF against 27.56); slack and power passed, stopped after ir, no record and no own checks"
53_release_1_7_signoff,2026-12-23,0aac2bf,sign-off,0.521,0.000,0.138,2,0,675671,46870,"make signoff --record from a clean clone inside the project folder, empty HOME, seven threads, about 60 min: the ECO stage sizes up held macro pin nets' drivers, keeps a 10% capacitance margin and runs a second round; SIGNOFF PASS, 29 checks, lock compared; 59,546 cells in the layout (bound 59,930 met, 52,000 missed); observability none in front of the macro pins; every other own check passes; read path out of the macros 1.090 ns; the route stage's global route ended 2 tracks over on 2 gcell edges, detailed routing 0 violations"
54_release_1_7_run,2026-12-23,e7be6e3,sign-off --release,0.521,0.000,0.138,2,0,675671,46870,"signoff run trk.toml --release on run 53's build from a clone in the project folder, empty HOME, 54 min: SIGNOFF PASS, 30 checks, lock compared, record 17 of 17, release flag set; the rtl check rests 36 of 26,420 compare points on random cycles, as in run 53"
55_release_1_7_size_signoff,2026-12-23,4ee75ae,sign-off,0.521,0.000,0.138,2,0,675671,46870,"make signoff --record from a clean clone inside the project folder, empty HOME, seven threads, 78 min: the locked limits plan 38,000 cells, so the size check's bound is 57,000 (46,461 cells, buffers and ties aside); the layout is run 53's byte for byte but the GDS's dates; SIGNOFF PASS, 29 checks, lock compared, runs/signoff.csv written byte for byte as run 53's; every own check passes but the cell count against 52,000"
56_release_1_7_size_run,2026-12-23,4ee75ae,sign-off --release,0.521,0.000,0.138,2,0,675671,46870,"signoff run trk.toml --release on run 55's build from a clone in the project folder, empty HOME, 62 min: SIGNOFF PASS, 30 checks, lock compared, size check 46,461 cells within 57,000 (38,000 planned), record 17 of 17, release flag set; the rtl check rests 36 of 26,420 compare points on random cycles, as in run 55"
