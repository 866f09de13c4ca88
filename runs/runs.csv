run,stage,rtl,cells,cell_area_um2,utilisation_pct,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,record,commit
1,synthesis,OUTSTANDING=128,75401,10107,,,,,,,01_first_synthesis.rst,40991c4
2,synthesis,OUTSTANDING=64,73797,9941,,,,,,,01_first_synthesis.rst,10ca26a with uncommitted unit edits
3,synthesis,OUTSTANDING=64 with later unit fixes,73483,9932,,,,,,,02_first_placement.rst,845e272
4,global placement,as run 3,71749,11538,52,117.4,0,-5.2,,,02_first_placement.rst,845e272
5,placement with repair,as run 3,71795,11544,52,116.1,0,0.1,,,02_first_placement.rst,845e272
6,placement with repair; global placement without timing-driven mode,as run 3,76303,12094,54,9.7,0,0.0,,,03_untimed_global_placement.rst,845e272
7,synthesis,OUTSTANDING=64 at the reorder buffer's write-select fix,73491,9932,,,,,,,,28f26e4
8,placement with repair,as run 7; scan enable bounded at 7 ns in the flow constraints,71738,11540,52,114.7,0,0.0,,,,cea6e30
9,clock tree trial,as run 5,,,,,,,,,04_clock_tree_trial.rst,845e272
10,clock tree trial,as run 7,89072,13235,56,-14.2,-14.2,4.8,,,04_clock_tree_trial.rst,cea6e30
11,global routing trial,RTL of 28f26e4 from the global placement of 78545f5,,,,,,-7.7,0,,05_global_route_trial.rst,cea6e30
12,clock tree with repair; memories off the tree; stopped during hold repair,as run 7,,,,-37.2,-37.2,-60.6,,,06_clock_tree.rst,cea6e30 with uncommitted clock scripts
13,clock tree variants without repair; gates copied; memory buffers; scan order by clock arrival,as run 7,,,,-386.5,,-99.6,,,06_clock_tree.rst,cea6e30 with uncommitted clock scripts
14,clock tree with repair,as run 7,81011,12629,55,2.8,0,4.2,,,06_clock_tree.rst,6dcfb47
15,global routing with the flow's repair; stopped in its hold loop,as run 7,,,,2.0,0,-73.0,0,,07_global_route_repair.rst,6dcfb47 with uncommitted route scripts
16,global routing with repair in a hook and a bounded hold loop; stopped in the hold loop,as run 7,,,,2.0,0,-73.0,0,,07_global_route_repair.rst,96752a3
17,global routing with hold by pin buffer chains; signal 11 in the mending,as run 7,,,,2.0,0,,0,,07_global_route_repair.rst,e7691b2
18,synthesis,frozen RTL 82a1aa4,75779,10264,,,,,,,08_frozen_build.rst,d4092fb
19,placement with repair,as run 18,73966,11900,52,98.1,0,0.1,,,08_frozen_build.rst,96752a3
20,clock tree with repair,as run 18,84592,13091,55,1.2,0,6.2,,,08_frozen_build.rst,96752a3
21,global routing with repair; hold mended at the pins,as run 18,86871,13266,56,3.2,0,9.1,0,,08_frozen_build.rst,0c7d83f
22,detailed routing; 60% of the first iteration after 53 min with 19582 violations open when recorded,as run 18,,,,,,,,,08_frozen_build.rst,0c7d83f
23,global routing again from the tree of run 20; faster mending; supplies connected; clock layers unchanged,as run 18,86870,13266,56,3.2,0,9.1,0,,08_frozen_build.rst,dedd6bf
24,global routing with repair; rebuild of runs 18 to 21 on a new machine; same figures,as run 18,86870,13266,56,3.2,0,9.1,0,,09_detailed_route.rst,e356ff8
25,detailed routing of run 24 on 12 threads; first iteration 100 min; stopped 10 min into the second,as run 18,,,,,,,,42600 after the first iteration,09_detailed_route.rst,e356ff8
26,global routing; padding trial (one site beside each cell; M2 0.5 and M3 0.3) from the placement of run 24,as run 18,86964,13271,56,0.0,0,9.1,0,,09_detailed_route.rst,e356ff8 with trial settings
27,detailed routing of run 26 on 12 threads; stopped at 50% of the first iteration,as run 18,,,,,,,,8173 open at 50%,09_detailed_route.rst,e356ff8 with trial settings
28,global routing; spread trial (density 0.52 with the settings of run 26) from the floorplan of run 24,as run 18,84454,13095,55,3.5,0,10.0,0,,09_detailed_route.rst,c1fc601
29,detailed routing of run 28 on 12 threads; stopped inside the first iteration at the end of the session,as run 18,,,,,,,,17903 open at 80%,09_detailed_route.rst,c1fc601
30,placement to global routing of the frozen netlist on a new machine (flow df7e430); same figures as run 28,as run 18,84454,13095,55,3.5,0,10.0,0,,10_first_pass.rst,df7e430
31,detailed routing of run 30 on 14 threads; one iteration (DROUTE_ITERATIONS = 1) in 71 min; fill and GDS,as run 18,84454,13095,55,-7.1,-15.8,-1.6,,32096 router violations,10_first_pass.rst,df7e430
32,full sign-off run on run 31: SIGNOFF FAIL; rtl crossings routing ir drc lvs slack clocks electrical fail,as run 18,84454,12933,55,-7.1,,-1.6,,1504 shorts,10_first_pass.rst,20940d0
33,clock trunk rules taken off before global routing (43df10e); detailed routing on 8 threads beside other runs; first iteration 34 min and 4.3 CPU hours; second 43 min with 3164 left; not finished in this pass,as run 18,84308,13082,55,0.5,0,8.2,0,26368 after the first iteration,10_first_pass.rst,43df10e
34,"second pass: synthesis to global routing with -nofsm -nordff, the valid bit without a flip-flop, M8 at a 6 um pitch, 20 ps setup and 20% slew repair margins, 20 um sink clusters",a62df4d,83163,12944,55,20.1,0,,0,,11_second_pass.rst,a62df4d
35,detailed routing of run 34 on 12 threads; 86 min and 15.1 CPU hours; converged after seven iterations,a62df4d,83163,12944,55,27.3,0,-9.2,,0 router violations,11_second_pass.rst,a62df4d
36,repair after routing of run 35 (a25234f): 363 cells changed; its detailed routing rerouted the whole block over the existing wires and was stopped at 42 GB and 2070206 violations,a62df4d,,,,,,,,,11_second_pass.rst,a25234f
37,fill and final report of run 35 without repair (ECO_REPAIR = 0); GDS,a62df4d,83163,12944,55,27.3,0,-9.2,,,11_second_pass.rst,8399a02
38,full sign-off run on run 37 (8399a02): SIGNOFF FAIL; routing drc lvs fail on the router's patches lost in the repair stage's extraction; slack clocks electrical open; rtl and ir pass but for their stale pending rows,a62df4d,83163,12782,55,27.3,,-9.2,,33580 routing-check markers,11_second_pass.rst,8399a02
39,full sign-off run on the database rebuilt with e21e58b (patches kept): SIGNOFF FAIL; routing drc lvs ir rtl pass but for their stale first-pass pending rows; slack clocks electrical open,a62df4d,83163,12782,55,27.3,,-9.2,,0,11_second_pass.rst,e21e58b
40,trial: clock tree and global routing of run 34's placed database with leaf buffers moved (381 of 1489) and hold mended at both corners; clock pins over 56 ps at SS 983 to 277,a62df4d,83320,12954,55,20.1,0,9.3,0,,12_third_pass.rst,0ecd39c
41,trial: repair after routing of run 35 with its SPEF read back (89 hold buffers; 311 nets rerouted); no violation but 34 GB at 20% of the first iteration; stopped,a62df4d,,,,,,,,,12_third_pass.rst,03c28e7
42,trial: flow/scripts/eco.tcl on run 35 (leaf moves; 28 slew and 159 hold buffers; 927 nets rerouted); 29 GB at 20% of the first iteration; stopped,a62df4d,,,,,,,,,12_third_pass.rst,83e3ed6
43,trial: as run 41 with the guides of unchanged nets removed; 14.6 GB at 10% of the first iteration; stopped,a62df4d,,,,,,,,,12_third_pass.rst,03c28e7
44,third pass: make signoff from a clean clone; synthesis to GDS in 3 h 15 min; detailed routing 78 min and 14.0 CPU hours; converged after seven iterations,a62df4d,83320,12954,55,31.3,0,-7.2,0,0 router violations,12_third_pass.rst,03c28e7
45,full sign-off run of run 44 inside make signoff: SIGNOFF FAIL; 24 pass; clocks and electrical fail only on stale pending rows; slack open; lock N/A outside the repository,a62df4d,83320,12791,55,31.3,,-7.2,,0,12_third_pass.rst,03c28e7
46,signoff run --only lock slack clocks electrical on run 44 with the pending rows updated: lock clocks electrical pass; slack open,a62df4d,83320,12791,55,31.3,,-7.2,,,12_third_pass.rst,03c28e7
47,trial: clock cells of 140 hold endpoints' gated branches swapped to SLVT on run 44 (97 cells); misses moved to scan inputs (-11.0 ps at SS); not kept,a62df4d,,,,31.3,,-11.0,,,12_third_pass.rst,03c28e7
48,trial: global routing of run 44's clock tree database with the pins' hold margin at 20 ps instead of 10; 7454 hold buffers at 6370 pins against 1094 at 751; setup -33.8 ps (tns -441.1 ps); not kept,a62df4d,89680,13417,56,-33.8,-441.1,19.7,,,12_third_pass.rst,f97ea11 with the margin changed
49,trial: clock tree and global routing of run 44's placed database with the reorder-buffer macros clocked through one more buffer and hold margins by endpoint class (22 ps memory read data; 14 ps gated capture from another branch); 7587 hold buffers; no overflow,a62df4d,84575,13046,55,20.3,0,10.0,0,,13_fourth_pass.rst,ccc0af8
50,sign-off timing (slack clocks electrical) of run 44's final database with M2 to M7 capacitance at 110% in the extraction rules: SIGNOFF FAIL; clock slew 63.5 ps at TT; data slew 0.3418 ns at SS; hold -16.5 ps SS -8.3 ps FF -0.1 ps TT,a62df4d,83320,12791,55,0.1,,-16.5,,,13_fourth_pass.rst,0ab1508
51,timer trial on run 50's parasitics: the 184 banned instances of run 44 swapped (157 SLVT and-or-invert cells to LVT on the same footprint; 27 HB4xp67 to BUFx2); setup at SS 0.1 to -6.2 ps; hold at FF -8.3 to -15.8 ps,a62df4d,83320,,,-6.2,,-15.8,,,13_fourth_pass.rst,0ab1508
52,fourth pass: detailed routing of run 49 to GDS by make final in a clone beside the locked limits; detailed routing 108.5 min and 15.6 CPU hours (34.3 GB); converged after seven iterations,a62df4d,84575,13046,55,19.6,0,-1.8,0,0 router violations,13_fourth_pass.rst,10e1278
53,full sign-off run of run 52 stopped after ten checks by a 10 GB memory limit inherited from a trial's control group; no verdict,a62df4d,84575,,,,,,,,13_fourth_pass.rst,10e1278
54,full sign-off run of run 52 with the lock compared: SIGNOFF FAIL; 25 pass; clocks (clock slew 84.8 ps at TT; 3 pins) and electrical (slew 0.3216 ns at FF; 9 pins) fail; slack open (hold -1.8 ps FF; -0.01 ps TT); own checks pass,a62df4d,84575,12883,55,19.6,,-1.8,,0,13_fourth_pass.rst,a2cfafa
55,timer trial on run 54's parasitics: one slew driver LVT to SLVT and the clock leaves of the FF hold endpoints RVT to LVT (6 to 7 cells); hold FF -1.8 to +0.7 ps; TT +5.5 ps; SS +4.0 ps; no slew pin over; setup unchanged; the slot 9 leaf's clock slew 84.8 to 81.5 ps,a62df4d,84575,,,19.6,,0.7,,,13_fourth_pass.rst,a2cfafa
56,trial: make eco with ECO_REPAIR=1 on run 44 (163 cells and 334 nets in 11 window groups); five groups routed in 26 min; the sixth stopped by a 9 GB limit; check_drc found markers the scratch router did not report; not kept on,a62df4d,83483,,,31.3,,5.0,,,13_fourth_pass.rst,52c6deb with earlier window code
57,trial: 3000 buffers and inverters of run 44 resized one drive up; 5785 nets whose windows cover 86% of the block; about 318 groups; built and not routed,a62df4d,83320,,,,,,,,13_fourth_pass.rst,52c6deb
58,CI rehearsal: .ci/run from a clean clone of a2cfafa; empty HOME; NUM_CORES=3; RTL lane beside the flow lane; 12 passed in 67 min 45 s beside detailed routing,a62df4d,,,,,,,,,13_fourth_pass.rst,a2cfafa
59,make final on run 52's routed database with the repair stage's Vt swaps (9 cells: one slew driver LVT to SLVT; eight clock leaves RVT to LVT); flow timing with extracted parasitics: setup +19.6 ps SS; hold +4.0 ps SS and +1.2 ps FF; no slew pin over at SS or FF; not signed off,a62df4d,84575,13046,55,19.6,0,1.2,,,13_fourth_pass.rst,2ec12c7
60,signoff run --only lock parasitics slack electrical on run 59 in the repository: every timing and electrical item passes (hold +4.0 SS +5.5 TT +1.2 FF; slew 0.3188 ns at FF); slack and electrical fail only on their stale pending rows; clocks not run,a62df4d,84575,13046,55,19.6,,1.2,,,13_fourth_pass.rst,4ee3c7f
61,timer trial on run 59's routed database (fourth pass): setup Vt swaps under 38 ps at SS after the 9 slew and hold swaps; 8 cells in one round; setup +19.6 to +41.7 ps SS; hold +4.0 SS and +1.2 FF unchanged; flow timing,a62df4d,84575,,,41.7,0.0,1.2,,,14_fifth_pass.rst,31ca3cb
62,kit-update ECO trial on run 59's final database (fourth pass) with kit_eco.tcl; scaled extraction; setup SS -11.9; 158 banned SLVT cells to LVT on their footprint (-16.4); 5 setup swaps (+8.3); 5 slew and hold swaps (hold +2.9 SS; +1.4 FF); 11 pins of one net over the slew limit with an SLVT driver; the 27 HB4xp67 left (no twin on their footprint); flow timing,a62df4d,84536,,,8.3,,1.4,,,14_fifth_pass.rst,b6cb048 with the misses as warnings
63,timer trial on run 59's routed database: slew drivers to a faster Vt against a 0.290 ns limit; 5 drivers swapped; pins over 0.290 ns 55 to 35; the 35 left on one net with an SLVT BUFx10 driver,a62df4d,84575,,,,,,,,14_fifth_pass.rst,31ca3cb
64,fifth pass: make grt in a clean clone of 4f84a13 beside a copy of the locked limits from the fourth pass's placed database (stamps matched); place repair with the dont-use list; clock stage split 251 leaf nets with 271 buffers; 5249 hold buffers after the tree; global routing: no overflow; 7888 hold buffers,a62df4d,85128,,55,20.4,0,10.0,0,,14_fifth_pass.rst,4f84a13
65,fifth pass: make route of run 64; 103 min; 12.8 CPU hours at 8 threads; 33.4 GB peak; violations 26029 3175 1937 53 4 4 0,a62df4d,85128,,55,,,,,0 router violations,14_fifth_pass.rst,4f84a13
66,fifth pass: make final of run 65 with the repair stage timing the ports from the global-route SDC; 3 slew and hold swaps and 43 setup swaps; setup +41.6 ps SS; hold +1.9 ps FF in the stage; the final report on the extracted tree shows hold -6.1 ps SS and -3.9 ps FF on four m_axi_rdata input paths,a62df4d,85128,,55,41.6,0,-6.1,,0,14_fifth_pass.rst,9455cd9
67,signoff run --record on run 66 in its clone; stopped after 16 checks; slack fails on m_axi_rdata[1] to u_fetch_engine.beat_data[1] (hold -5.8 ps SS; -1.9 TT; -4.6 FF; 5 endpoints); electrical; lvs; routing; equiv; crossings; corners pass,a62df4d,85128,,55,,,-5.8,,,14_fifth_pass.rst,9455cd9
68,kit-eco on run 66 (pipeline trial): 162 banned cells to LVT; setup +10.8 ps SS and hold +1.1 ps FF in the flow's scaled timing; 15 slew violations on one net; banned check passes on netlist and GDS; own checks pass; its signoff run stopped after 15 checks (frozen passes; electrical fails on the slew; slack fails as run 67),a62df4d,85089,,55,10.8,,1.1,,,14_fifth_pass.rst,9455cd9
69,fifth pass: make final of run 65 in a second clone with the constraints read again on the extracted tree in the repair stage; 8 slew and hold swaps and 41 setup swaps; setup +41.6 ps SS; hold +8.8 ps SS and +1.0 ps FF in the stage and in the final report,a62df4d,85128,,55,41.6,0,1.0,,0,14_fifth_pass.rst,0b21dca
70,signoff run --record on run 69; stopped after 23 checks; every item passes; clocks fails only because the pending row ring_fetcher:clocks has nothing failing under it,a62df4d,85128,,55,,,,,,14_fifth_pass.rst,028307c
71,make kit-eco on run 69: scaled extraction; 162 banned SLVT cells to LVT on their footprint; 7 slew and hold Vt swaps; setup +11.7 to +10.8 ps SS; hold +4.2 SS and +1.1 FF; 15 slew violations on net9998 (SLVT BUFx6f driver; 38 loads) left; banned check passes,a62df4d,85089,,55,10.8,,1.1,,,14_fifth_pass.rst,028307c
72,signoff run --record on run 71 (ring_fetcher_eco; updated extraction at every corner; lock compared): SIGNOFF FAIL; 28 checks pass; electrical fails on data slew 0.3316 ns at SS (15 pins of net9998); frozen passes (169 cells resized; none added removed or moved; no net rerouted); setup +10.8 ps SS; hold +1.1 ps FF; clock slew 44.5 ps; the pending row was added after the run started (a first run was stopped by the machine's memory),a62df4d,85128,,55,10.8,,1.1,,0,14_fifth_pass.rst,028307c
73,own checks of both levels and make views in run 69's clone: xcheck; vt-check (4.78% and 4.59% SLVT); scan-check (16 chains; 1193 bits); check-floorplan (0 failures; 1362 of 4084 M7 tracks); check-banned and its self-test; views of both levels,a62df4d,85128,,55,,,,,,14_fifth_pass.rst,028307c
74,CI rehearsal: .ci/run from a clean clone of 9455cd9; empty HOME; NUM_CORES=3 beside detailed routing; 12 passed in 44 min 48 s,a62df4d,,,,,,,,,14_fifth_pass.rst,9455cd9
75,signoff run --record on run 69 in its clone beside a copy of the locked limits (lock compared): SIGNOFF PASS ring_fetcher; 28 checks pass; setup +41.6 ps SS; hold +7.7 SS +6.9 TT +0.5 FF; clock slew 42.3 ps; port skew 47.3 ps; IR 1.57%; 67.6 mW; 0 DRC; 96.7% mutants,a62df4d,85128,12957,55,41.6,0,0.5,,0,14_fifth_pass.rst,f348788
76,"make signoff NUM_CORES=8 from an empty work folder in a clean clone of 972f318 beside a copy of the locked limits; checkout moved to a324bc7 during detailed routing (it changes only the kit-update ECO's inputs, records and signoff/pending); flow 3 h 25 min with detailed routing 105 min at 8 threads (33.1 GB peak; violations 26029 3175 1937 53 4 4 0 as in run 65); repair stage 8 slew and hold and 41 setup swaps (as run 69); SIGNOFF PASS ring_fetcher (28 checks; setup +41.6 ps SS; hold +0.5 ps FF; as run 75); kit-eco: 162 banned cells to LVT; 7 slew and hold swaps; net9998 split by one BUFx6f; 2 nets rerouted; SIGNOFF FAIL ring_fetcher_eco on routing (5 corner-spacing markers) and drc (3 of M3.S.6) at the rerouted nets; 27 checks pass (data slew 0.3125 ns SS)",a62df4d,85128,12957,55,41.6,0,0.5,,0,15_sixth_pass.rst,a324bc7
77,"kit_eco.tcl of 45ef22a outside make on run 69's final database: net9998 split (36 of 38 loads to a new BUFx6f_ASAP7_75t_SL); both nets routed in one window session without router violations; far loads 87 ps at SS after extraction with the updated rules; worst data slew 312.5 ps; the placer's filler_placement overlapped the fill put back (94 overlaps) in a first attempt",a62df4d,85090,,55,10.8,,1.1,,,15_sixth_pass.rst,45ef22a
78,"make kit-eco NUM_CORES=4 at c87f939 in a clean clone seeded with the fifth pass's build (stamps matched to the final stage): 16 min; split and routing as run 77; window session 2 min 4 s and 5.5 GB; banned check passes",a62df4d,85090,,55,10.8,,1.1,,,15_sixth_pass.rst,c87f939
79,"signoff run --only on run 78 beside run 76's detailed routing: frozen passes (6 items); electrical passes every item (0.3125 ns SS; 0.2810 ns TT; 0.2887 ns FF) and fails only on its pending row; two runs with drc and routing stopped by a memory guard at 44 and 45 GB; a check by drt::check_drc with its box given in microns instead of database units covered almost nothing and found no marker",a62df4d,85090,,55,,,,,,15_sixth_pass.rst,c87f939
80,"kit_eco.tcl with the check of the rerouted nets (drt::check_drc over their guides) outside make on run 76's ECO start database: check 1 found the 7 nets of the sign-off's 5 corner-spacing markers; routed again in two window groups without scratch-router violations; check 2 found the same 5 markers in the same places; stopped",a62df4d,85090,,55,,,,,,15_sixth_pass.rst,uncommitted: b950eb9 without KIT_ECO_CHECK_GCELLS
81,"signoff run signoff/ring_fetcher.toml --release on run 76 in its clone (a324bc7): SIGNOFF PASS; 29 checks pass with the record check",a62df4d,85128,12957,55,41.6,0,0.5,,0,15_sixth_pass.rst,a324bc7
82,"kit_eco.tcl of b950eb9 outside make on run 76's ECO start database: check 1 as run 80; the 7 nets routed again in one window session (3438 gcells; 11206 other nets held); 101 scratch-router violations after the first step; stopped in the second step to land the pass; no result",a62df4d,85090,,55,,,,,,15_sixth_pass.rst,b950eb9
83,"kit_eco.tcl with markers as routing obstructions (KIT_ECO_KEEPOUT 10 nm) outside make on run 76's ECO start database: check 1 found the 5 corner-spacing markers of run 76's sign-off; the split's nets routed again with 5 obstructions took a different path at 191.04 128.39 um; checks 2 and 3 in the same session gave the same 5 markers (a stale checker, run 84); its work folder was lost with the machine",a62df4d,85090,,55,,,,,,15_sixth_pass.rst,ec83081
84,"drt::check_drc called twice in one session on the flow's gcd example (ASAP7) routed by the flow: 5 markers, then 5 again after M2 and M3 obstructions were laid over 4 by 4 um of routed wires; 763 in a new session on the same database; the ECO's marker parser counts 763 of 763 and 762 of 763 on a copy with one bbox line spoiled, which stops the stage (FLW-1006)",,,,,,,,,,15_sixth_pass.rst,7ef1a87
85,"make signoff NUM_CORES=8 from an empty work folder in a clean clone of ec83081 beside a copy of the locked limits, on a new machine: flow to GDS; SIGNOFF PASS ring_fetcher, 28 checks, with run 75's figures (setup +41.6 ps; hold +0.5 ps FF; 67.6 mW); the kit-update ECO ran ec83081's check loop (all 7 nets at markers in one window session; checks in the routing's session), check 1 48 markers in the box, check 2 and 3 77; stopped in round 3 to land; no ECO'd result",a62df4d,85128,12957,55,41.6,0,0.5,,0,15_sixth_pass.rst,ec83081
86,.ci/run from a clean clone of c797dde; empty HOME; NUM_CORES=4 beside the first stages of run 87; 12 passed in about 18 min,a62df4d,,,,,,,,,16_release.rst,c797dde
87,make kit-eco NUM_CORES=8 from an empty work folder in a clean clone of 71c730c beside a copy of the locked limits (stage inputs of 7ef1a87): flow to GDS in 1 h 32 min (detailed routing 46 min; 32.9 GB peak; violations 26029 3175 1937 53 4 4 0 as runs 65 and 76); repair stage 8 slew and hold and 41 setup swaps as run 69; kit-eco 11 min 51 s: 162 banned cells to LVT; 7 slew and hold swaps; net9998 split by one BUFx6f; 2 nets rerouted; check 1 48 markers in the box and 5 corner-spacing markers between a rerouted net and another net; rerouted with 5 obstructions; check 2 43 markers and none between a rerouted net and another net; banned check passes,a62df4d,85090,,55,10.8,,1.1,0,,16_release.rst,71c730c
88,signoff run signoff/ring_fetcher.toml --release -j 6 on run 87 in its clone (lock compared): SIGNOFF PASS ring_fetcher; 29 checks with the record check (21 of 21); setup +41.6 ps SS; hold +0.5 ps FF; 30 min,a62df4d,85128,12957,55,41.6,0,0.5,,0,16_release.rst,71c730c
89,signoff run signoff/ring_fetcher_eco.toml --record -j 6 on run 87 at ef70af2 (signoff/pending empty; lock compared): SIGNOFF PASS ring_fetcher_eco; 29 checks; setup +10.8 ps SS; hold +1.1 ps FF; data slew 0.3125 ns SS; clock slew 44.5 ps; port skew 50.5 ps; 0 router and 0 DRC violations; frozen 1 added 169 resized 0 removed 0 moved 2 nets rerouted; 25 min,a62df4d,85129,12957,55,10.8,0,1.1,,0,16_release.rst,ef70af2
90,signoff run signoff/ring_fetcher_eco.toml --release -j 4 on run 87 at 2c3e4e1 (lock compared): SIGNOFF PASS ring_fetcher_eco; 30 checks with the record check (21 of 21); 35 min,a62df4d,85129,12957,55,10.8,0,1.1,,0,16_release.rst,2c3e4e1
91,own checks of both levels on run 87 in its clone at NUM_CORES=2: xcheck; vt-check (4.78% and 4.59% SLVT); scan-check (16 chains; 1193 bits); check-floorplan (1362 of 4084 M7 tracks); check-banned and its self-test; make views of both levels; pictures; all pass,a62df4d,85129,,55,,,,,,16_release.rst,2c3e4e1
92,make signoff NUM_CORES=8 from an empty work folder in a clean clone of 2c3e4e1 beside a copy of the locked limits (release 1.0): 14 of 14 steps pass; SIGNOFF PASS ring_fetcher (28 checks) and ring_fetcher_eco (29 checks) with every report figure equal to runs 88 and 89; own checks of both levels and views pass; detailed routing 42 min (33.1 GB; violations as run 87); 2 h 23 min in all,a62df4d,85128,12957,55,41.6,0,0.5,0,0,16_release.rst,2c3e4e1
93,drt::check_drc in a session of its own (2 threads) on run 87 final databases: over the ECO check box (139.080 125.970 202.920 144.780 um) 43 markers on the original database line for line the same as the ECO check 2; over a box 10 um wider 105 on the original and 105 on the ECO database the same; the sign-off checks find none,a62df4d,,,,,,,,,16_release.rst,98a0983
94,make swap-trial NUM_CORES=2 on run 87 routed database in its clone: 3000 RVT logic cells to LVT by name; load and first timing 109.9 s; swaps 4.0 s; annotation 40.3 s; timing 23.2 s; 179.8 s and 3.6 GB in all; slack unchanged (setup +10.0 ps SS),a62df4d,,,,10.0,,,,,16_release.rst,74720ff
95,signoff run signoff/ring_fetcher.toml --release -j 7 on run 92 in its clone (2c3e4e1; lock compared): SIGNOFF PASS ring_fetcher; 29 checks with the record check,a62df4d,85128,12957,55,41.6,0,0.5,,0,16_release.rst,2c3e4e1
96,signoff run signoff/ring_fetcher_eco.toml --release -j 7 on run 92 in its clone beside run 95 (2c3e4e1; lock compared): SIGNOFF PASS ring_fetcher_eco; 30 checks with the record check,a62df4d,85129,12957,55,10.8,0,1.1,,0,16_release.rst,2c3e4e1
