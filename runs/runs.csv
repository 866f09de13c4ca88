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
32,sign-off: signoff run --record on run 31,as run 18,84454,12933,55,-7.1,,-1.6,,1504 shorts,10_first_pass.rst,20940d0
33,detailed routing with the clock trunk rules off (43df10e); not finished in this pass,as run 18,84308,13082,55,0.5,0,8.2,0,26368 after the first iteration,10_first_pass.rst,43df10e
34,second pass: synthesis to global routing; 20 ps setup and 20% slew repair margins,a62df4d,83163,12944,55,20.1,0,,0,,11_second_pass.rst,a62df4d
35,detailed routing of run 34,a62df4d,83163,12944,55,27.3,0,-9.2,,0 router violations,11_second_pass.rst,a62df4d
36,repair after routing of run 35 (a25234f); stopped in its detailed routing,a62df4d,,,,,,,,,11_second_pass.rst,a25234f
37,fill and final report of run 35 without repair (ECO_REPAIR = 0); GDS,a62df4d,83163,12944,55,27.3,0,-9.2,,,11_second_pass.rst,8399a02
38,sign-off: signoff run --record on run 37 (8399a02),a62df4d,83163,12782,55,27.3,,-9.2,,33580 routing-check markers,11_second_pass.rst,8399a02
39,sign-off: signoff run --record on the database rebuilt with e21e58b,a62df4d,83163,12782,55,27.3,,-9.2,,0,11_second_pass.rst,e21e58b
40,trial: clock tree and global routing of run 34's placed database (make grt),a62df4d,83320,12954,55,20.1,0,9.3,0,,12_third_pass.rst,0ecd39c
41,trial: repair after routing of run 35 with its SPEF read back; stopped in detailed routing,a62df4d,,,,,,,,,12_third_pass.rst,03c28e7
42,trial: flow/scripts/eco.tcl on run 35 with 28 slew and 159 hold buffers; stopped in detailed routing,a62df4d,,,,,,,,,12_third_pass.rst,83e3ed6
43,trial: as run 41 with the guides of unchanged nets removed; stopped in detailed routing,a62df4d,,,,,,,,,12_third_pass.rst,03c28e7
44,third pass to GDS: make signoff NUM_CORES=12 from a clean clone,a62df4d,83320,12954,55,31.3,0,-7.2,0,0 router violations,12_third_pass.rst,03c28e7
45,sign-off: signoff run --record on run 44 inside make signoff,a62df4d,83320,12791,55,31.3,,-7.2,,0,12_third_pass.rst,03c28e7
46,"sign-off in part: signoff run --only lock,slack,clocks,electrical on run 44",a62df4d,83320,12791,55,31.3,,-7.2,,,12_third_pass.rst,03c28e7
47,trial: gated clock branches of hold endpoints to SLVT on run 44; not kept,a62df4d,,,,31.3,,-11.0,,,12_third_pass.rst,03c28e7
48,trial: global routing of run 44's clock tree database with a 20 ps hold margin; not kept,a62df4d,89680,13417,56,-33.8,-441.1,19.7,,,12_third_pass.rst,f97ea11 with the margin changed
49,trial: clock tree and global routing of run 44's placed database (memory clocks; hold margins by class),a62df4d,84575,13046,55,20.3,0,10.0,0,,13_fourth_pass.rst,ccc0af8
50,"kit update measured: signoff run --only slack,clocks,electrical with the scaled rules on run 44",a62df4d,83320,12791,55,0.1,,-16.5,,,13_fourth_pass.rst,0ab1508
51,timer trial: the banned instances of run 44 swapped on run 50's parasitics,a62df4d,83320,,,-6.2,,-15.8,,,13_fourth_pass.rst,0ab1508
52,fourth pass: detailed routing of run 49 to GDS (make final),a62df4d,84575,13046,55,19.6,0,-1.8,0,0 router violations,13_fourth_pass.rst,10e1278
53,sign-off: signoff run --record on run 52; stopped after ten checks,a62df4d,84575,,,,,,,,13_fourth_pass.rst,10e1278
54,sign-off: signoff run --record on run 52 with the lock compared,a62df4d,84575,12883,55,19.6,,-1.8,,0,13_fourth_pass.rst,a2cfafa
55,timer trial: Vt swaps of 6 to 7 cells on run 54's parasitics,a62df4d,84575,,,19.6,,0.7,,,13_fourth_pass.rst,a2cfafa
56,trial: make eco with ECO_REPAIR=1 on run 44; stopped in the sixth window group,a62df4d,83483,,,31.3,,5.0,,,13_fourth_pass.rst,52c6deb with earlier window code
57,trial: a patch of 3000 buffers and inverters resized on run 44; built and not routed,a62df4d,83320,,,,,,,,13_fourth_pass.rst,52c6deb
58,CI rehearsal: .ci/run NUM_CORES=3,a62df4d,,,,,,,,,13_fourth_pass.rst,a2cfafa
59,repair and final stages on run 52's routed database: make final,a62df4d,84575,13046,55,19.6,0,1.2,,,13_fourth_pass.rst,2ec12c7
60,"sign-off in part: signoff run --only lock,parasitics,slack,electrical on run 59",a62df4d,84575,13046,55,19.6,,1.2,,,13_fourth_pass.rst,4ee3c7f
61,timer trial: setup Vt swaps on run 59's routed database,a62df4d,84575,,,41.7,0.0,1.2,,,14_fifth_pass.rst,31ca3cb
62,kit-update ECO trial: kit_eco.tcl on run 59's final database,a62df4d,84536,,,8.3,,1.4,,,14_fifth_pass.rst,b6cb048 with the misses as warnings
63,timer trial: slew drivers to a faster Vt on run 59's routed database,a62df4d,84575,,,,,,,,14_fifth_pass.rst,31ca3cb
64,fifth pass: make grt from the fourth pass's placed database beside the locked limits; 5249 hold buffers after the tree,a62df4d,85128,,55,20.4,0,10.0,0,,14_fifth_pass.rst,4f84a13
65,fifth pass: make route of run 64,a62df4d,85128,,55,,,,,0 router violations,14_fifth_pass.rst,4f84a13
66,fifth pass: make final of run 65,a62df4d,85128,,55,41.6,0,-6.1,,0,14_fifth_pass.rst,9455cd9
67,signoff run --record on run 66 in its clone; stopped after 16 checks; slack fails on m_axi_rdata[1] to u_fetch_engine.beat_data[1] (hold -5.8 ps SS; -1.9 TT; -4.6 FF; 5 endpoints); electrical; lvs; routing; equiv; crossings; corners pass,a62df4d,85128,,55,,,-5.8,,,14_fifth_pass.rst,9455cd9
68,kit-eco on run 66 (pipeline trial): 162 banned cells to LVT; setup +10.8 ps SS and hold +1.1 ps FF in the flow's scaled timing; 15 slew violations on one net; banned check passes on netlist and GDS; own checks pass; its signoff run stopped after 15 checks (frozen passes; electrical fails on the slew; slack fails as run 67),a62df4d,85089,,55,10.8,,1.1,,,14_fifth_pass.rst,9455cd9
69,fifth pass: make final of run 65 in a second clone,a62df4d,85128,,55,41.6,0,1.0,,0,14_fifth_pass.rst,0b21dca
70,sign-off: signoff run --record on run 69; stopped after 23 checks,a62df4d,85128,,55,,,,,,14_fifth_pass.rst,028307c
71,kit-update ECO: make kit-eco on run 69,a62df4d,85089,,55,10.8,,1.1,,,14_fifth_pass.rst,028307c
72,sign-off: signoff run --record on run 71 (ring_fetcher_eco),a62df4d,85128,,55,10.8,,1.1,,0,14_fifth_pass.rst,028307c
73,own checks of both levels (xcheck; vt-check; scan-check; check-floorplan; check-banned) and make views in run 69's clone,a62df4d,85128,,55,,,,,,14_fifth_pass.rst,028307c
74,CI rehearsal: .ci/run from a clean clone of 9455cd9; empty HOME; NUM_CORES=3 beside detailed routing; 12 passed in 44 min 48 s,a62df4d,,,,,,,,,14_fifth_pass.rst,9455cd9
75,sign-off: signoff run --record on run 69 with the lock compared (ring_fetcher); 96.7% mutants,a62df4d,85128,12957,55,41.6,0,0.5,,0,14_fifth_pass.rst,f348788
76,make signoff NUM_CORES=8 from an empty work folder (972f318; a324bc7 from detailed routing on),a62df4d,85128,12957,55,41.6,0,0.5,,0,15_sixth_pass.rst,a324bc7
77,kit-update ECO trial outside make: kit_eco.tcl of 45ef22a on run 69's final database,a62df4d,85090,,55,10.8,,1.1,,,15_sixth_pass.rst,45ef22a
78,kit-update ECO: make kit-eco NUM_CORES=4 at c87f939,a62df4d,85090,,55,10.8,,1.1,,,15_sixth_pass.rst,c87f939
79,sign-off in part: signoff run --only on run 78 (ring_fetcher_eco); runs with drc and routing stopped by a memory guard at 44 and 45 GB,a62df4d,85090,,55,,,,,,15_sixth_pass.rst,c87f939
80,kit-update ECO trial outside make: kit_eco.tcl with the check of the rerouted nets; stopped,a62df4d,85090,,55,,,,,,15_sixth_pass.rst,uncommitted: b950eb9 without KIT_ECO_CHECK_GCELLS
81,sign-off: signoff run --release on run 76 (ring_fetcher),a62df4d,85128,12957,55,41.6,0,0.5,,0,15_sixth_pass.rst,a324bc7
82,kit-update ECO trial outside make: kit_eco.tcl of b950eb9; stopped,a62df4d,85090,,55,,,,,,15_sixth_pass.rst,b950eb9
83,kit-update ECO trial outside make: kit_eco.tcl with markers as routing obstructions; its work folder was lost with the machine,a62df4d,85090,,55,,,,,,15_sixth_pass.rst,ec83081
84,checker trial: drt::check_drc twice in one session on the flow's gcd example; obstructions over 4 by 4 um of routed wires,,,,,,,,,,15_sixth_pass.rst,7ef1a87
85,make signoff NUM_CORES=8 from an empty work folder on a new machine (ec83081); stopped in the kit-update ECO with 77 markers in the box in checks 2 and 3,a62df4d,85128,12957,55,41.6,0,0.5,,0,15_sixth_pass.rst,ec83081
86,CI rehearsal: .ci/run NUM_CORES=4,a62df4d,,,,,,,,,16_release.rst,c797dde
87,kit-update ECO from an empty work folder: make kit-eco NUM_CORES=8,a62df4d,85090,,55,10.8,,1.1,0,,16_release.rst,71c730c
88,sign-off: signoff run --release on run 87 (ring_fetcher),a62df4d,85128,12957,55,41.6,0,0.5,,0,16_release.rst,71c730c
89,sign-off: signoff run --record on run 87 (ring_fetcher_eco),a62df4d,85129,12957,55,10.8,0,1.1,,0,16_release.rst,ef70af2
90,sign-off: signoff run --release on run 87 (ring_fetcher_eco),a62df4d,85129,12957,55,10.8,0,1.1,,0,16_release.rst,2c3e4e1
91,own checks and views of both levels: the steps of make signoff at NUM_CORES=2,a62df4d,85129,,55,,,,,,16_release.rst,2c3e4e1
92,release 1.0: make signoff NUM_CORES=8 from an empty work folder,a62df4d,85128,12957,55,41.6,0,0.5,0,0,16_release.rst,2c3e4e1
93,router check over a box: drt::check_drc on run 87's final databases,a62df4d,,,,,,,,,16_release.rst,98a0983
94,swap trial: make swap-trial NUM_CORES=2 on run 87's routed database,a62df4d,,,,10.0,,,,,16_release.rst,74720ff
95,sign-off: signoff run --release on run 92 (ring_fetcher),a62df4d,85128,12957,55,41.6,0,0.5,,0,16_release.rst,2c3e4e1
96,sign-off: signoff run --release on run 92 (ring_fetcher_eco),a62df4d,85129,12957,55,10.8,0,1.1,,0,16_release.rst,2c3e4e1
97,"router check over a box: drt::check_drc on run 87's final databases, cause traced",a62df4d,,,,,,,,,16_release.rst,543d278
98,"read-error ECO: make read-error-netlist, read-error-place, whole-block detailed_route on 8 threads (stopped at 25.6 GB)",f3184ce,,,,,,,,,17_read_error.rst,f3184ce
99,"read-error ECO: window sessions, windows of 2 gcells (stopped)",f3184ce,,,,,,,,,17_read_error.rst,f3184ce
100,"read-error ECO after review: netlist, place, whole-block detailed_route on 4 threads (stopped at 28.5 GB)",37c2f26,,,,,,,,,17_read_error.rst,37c2f26
101,"read-error ECO: window sessions, windows of 5 gcells (stopped)",37c2f26,,,,,,,,,17_read_error.rst,37c2f26
102,"read-error ECO: window sessions with the nets in the way, two side by side (stopped)",73e8d41,,,,,,,,,17_read_error.rst,73e8d41
103,read-error ECO: whole-block global routing for the guides (stopped),37c2f26,,,,,,,,,17_read_error.rst,73e8d41
104,read-error ECO: incremental global routing with unguided nets made again (stopped),37c2f26,,,,,,,,,17_read_error.rst,73e8d41
105,"read-error ECO: guides from pins' boxes, window sessions of 10000 gcells (stopped)",37c2f26,,,,,,,,,17_read_error.rst,73e8d41
106,read-error ECO: window sessions by bands of the die (stopped),37c2f26,,,,,,,,,17_read_error.rst,e491bf4
107,read-error ECO: whole-block detailed_route on 8 threads (stopped at 40.3 GB),37c2f26,,,,,,,,104735,17_read_error.rst,e491bf4
108,read-error ECO placed: make read-error-place; signoff run -D database=8_2_place --only (10 checks); own checks,37c2f26,88321,13331,56.1,,,,,,17_read_error.rst,9c8fbde
109,"sign-off: make signoff-design-read-error (lock, design, bench)",37c2f26,,,,,,,,,17_read_error.rst,9c8fbde
110,"sign-off: signoff run --only coverage,mutants (ring_fetcher_read_error)",37c2f26,,,,,,,,,17_read_error.rst,73e8d41
111,CI rehearsal: .ci/run from a clean clone (12 of 14 passed),37c2f26,,,,,,,,,17_read_error.rst,fd2dc69
112,"CI rehearsal: .ci/run from a clean clone (14 passed, 0 failed, 1856 s)",37c2f26,,,,,,,,,17_read_error.rst,ae3d79d
113,"CI rehearsal: .ci/run from a clean clone (14 passed, 0 failed, 1404 s)",37c2f26,,,,,,,,,17_read_error.rst,60ad01c
114,"route: make read-error-route, three rounds (24 nets left open)",37c2f26,88321,,,,,,0,,17_read_error.rst,3d40778
115,route trial: one window session over run 114's 24 open nets (2 left),37c2f26,88321,,,,,,,2,17_read_error.rst,3d40778
116,"route: make read-error-route, five rounds (every net routed, 14 violations, 22.2 GB)",37c2f26,88321,,,,,,0,14,17_read_error.rst,3d40778
117,"make signoff from a clean clone with the mended RTL (hold -0.97 ps at FF, port skew 80.5 ps)",1821a0d,86529,13069,55.5,39.1,0,-0.97,0,0,18_rtl_mends.rst,e2c3def
118,"CI rehearsal: .ci/run from a clean clone (14 passed, 0 failed, 40 min at NUM_CORES=6)",1821a0d,,,,,,,,,18_rtl_mends.rst,e2c3def
119,"repair stage trials of the port clock balance on run 117's routed database (three, stopped or discarded)",1821a0d,,,,,,-28.7,,,19_port_balance.rst,6fec5a9 with uncommitted edits
120,"make final on run 117's work folder: port clock balance (3 delay buffers, 6 leaf swaps, 113 hold buffers) and repair stage",1821a0d,86645,13077,55.5,38.9,0,1.5,,,19_port_balance.rst,6fec5a9
121,"signoff run ring_fetcher on run 120 (slack and clocks pass; routing and drc fail on 9 corner-spacing markers)",1821a0d,86645,13077,55.5,38.9,0,1.4,0,2,19_port_balance.rst,6fec5a9
122,"make kit-eco and signoff run ring_fetcher_eco (port skew 60.1 ps at SS; routing and drc as run 121)",1821a0d,86645,,,5.3,0,1.2,0,2,19_port_balance.rst,6fec5a9
123,"own checks of both levels on runs 120 and 122 (all pass)",1821a0d,86645,,,,,,,,19_port_balance.rst,6fec5a9
124,"make final with the router's check after the balance: stopped (the balance script was rewritten while it ran)",1821a0d,,,,,,,,,19_port_balance.rst,7dd7dcf
125,"CI rehearsal: .ci/run from a clean clone (14 passed, 0 failed, 42 min at NUM_CORES=4 beside runs 121 to 124)",1821a0d,,,,,,,,,19_port_balance.rst,6fec5a9
126,"drt::check_drc over the whole die of run 120's database (861 markers, each of sign-off's 9 among them)",1821a0d,86645,,,,,,,,19_port_balance.rst,7dd7dcf
127,"make eco with the check after the balance and the new measure: stopped in the balance step before landing (mean 569.8 ps at SS as sign-off's; 707 port registers)",1821a0d,,,,,,,,,19_port_balance.rst,1f18cf0
128,"make final with the scan chains' end registers counted: the balance found 737 port registers as sign-off does, and its check over one box spanning the die was killed at 42 GB",1821a0d,,,,,,,,,20_scan_port_registers.rst,3c679b7
129,"drt::check_drc trials on run 128's routed database: 90 x 60 um boxes 16 to 20 GB; 50 boxes of the new cells' nets 4.0 GB and 7 minutes",1821a0d,,,,,,,,,20_scan_port_registers.rst,3c679b7
130,"make final at db9427e: balance of 737 port registers (3 delay buffers, 10 leaf swaps, 112 hold buffers), 224 nets routed, the check in 52 boxes found 5 markers and none after rerouting 4 nets; setup +38.9 ps SS, hold +1.5 ps FF",1821a0d,86644,13077,55.5,38.9,0,1.5,,0,20_scan_port_registers.rst,db9427e
131,"CI rehearsal: .ci/run from a clean clone (14 passed, 0 failed, 48 min at NUM_CORES=4 beside run 130)",1821a0d,,,,,,,,,20_scan_port_registers.rst,db9427e
132,"signoff run ring_fetcher on run 130: routing and drc fail only on pending rows with nothing under them (0 router violations, 0 DRC); 26 passed",1821a0d,86644,13077,55.5,38.9,0,1.4,,0,20_scan_port_registers.rst,db9427e
133,"make kit-eco on run 130 (336 banned swaps, 11 slew/hold and 81 setup Vt swaps, no new cells; banned check passes)",1821a0d,86644,,,5.3,,1.2,,,20_scan_port_registers.rst,db9427e
134,"signoff run ring_fetcher_eco on run 133, stopped after 47 min: slack passed, routing and clocks fail only on pending rows with nothing under them",1821a0d,,,,,,,,,20_scan_port_registers.rst,db9427e
135,"own checks of both levels at NUM_CORES=2: 9 of 9 pass",1821a0d,86644,,,,,,,,20_scan_port_registers.rst,db9427e
136,"signoff run ring_fetcher on run 130 with its pending rows removed: SIGNOFF PASS, 28 passed; port skew 39.6 ps SS",1821a0d,86644,13077,55.5,38.9,0,1.4,,0,20_scan_port_registers.rst,db9427e
137,"signoff run ring_fetcher_eco on run 133 with its pending rows removed: SIGNOFF PASS, 29 passed; port skew 43.2 ps SS, setup +5.3 ps SS",1821a0d,86644,,,5.3,0,1.2,,0,20_scan_port_registers.rst,db9427e
138,"signoff run ring_fetcher --only lock,design,bench with the throughput figures rounded: 16 of 16; read_beat_pct 100 (4096 beats in 4096 cycles), one queue 99",1821a0d,,,,,,,,,21_throughput_rounding.rst,70f1f4f
139,"make signoff NUM_CORES=8 in a clean clone with an empty HOME: stages through detailed routing equal run 117's (netlist, guides, routed SPEF), the repair stage's balance logs equal run 130's, final DEF and netlist equal run 130's; stopped unfinished in the final stage",1821a0d,,,,,,,,,21_throughput_rounding.rst,70f1f4f
140,"signoff run ring_fetcher --record on run 130: SIGNOFF PASS, 28 passed; mutants 29 of 30, figures equal run 136's",1821a0d,86644,13077,55.5,38.9,0,1.4,,0,21_throughput_rounding.rst,70f1f4f
141,"signoff run ring_fetcher_eco --record on run 133: SIGNOFF PASS, 29 passed; figures equal run 137's",1821a0d,86644,,,5.3,0,1.2,,0,21_throughput_rounding.rst,70f1f4f
142,"make signoff-design-read-error (release 1.1 lock, design, bench): 16 of 16, the same throughput figures",1821a0d,,,,,,,,,21_throughput_rounding.rst,70f1f4f
143,"probe: case workload with the fabric bound at 2N + 8 (136 cycles): read_beat_pct 91, the floor fails",1821a0d,,,,,,,,,21_throughput_rounding.rst,70f1f4f
144,"signoff run ring_fetcher --release -j 3: stopped after 35 min with 2 GB of memory left beside runs 139 and 141",1821a0d,,,,,,,,,21_throughput_rounding.rst,70f1f4f
