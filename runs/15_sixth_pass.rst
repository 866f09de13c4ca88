Sixth pass: the kit-update ECO splits its one slew net, and both levels from an empty work folder
=================================================================================================

The fifth pass (runs/14_fifth_pass.rst) signed off ``ring_fetcher`` (run 75) and failed the
kit-update ECO's sign-off on one item: the data slew of one net, 0.3316 ns at SS against 0.32 ns
(run 72). Its stages had been rebuilt in clean clones whose earlier stages' stamps matched, never
from an empty work folder. This pass mends the ECO's slew at its cause and runs ``make signoff``
from an empty work folder.

Cause of the slew miss
----------------------

The updated kit took net9998 over the limit: 38 loads across 63 by 18 um, driven by
place10015, a BUFx6f that is SLVT already, with 35 fF of wire and 13 to 21 fF of pins. Timed
with the updated extraction (flow session, slow and fast corners loaded):

- the slew is 61 ps at the driver's output and 332 ps at the far loads, and the driver stands at
  the west end of the net (140.6, 126.2 um) while 33 of its loads lie between x = 170 and 203 um:
  the wire's resistance, not the driver, sets the far loads' slew;
- the driver upsized in the timer, on the same parasitics (run 77): BUFx8 325.1 ps, BUFx10
  321.4 ps, BUFx12 and BUFx12f 319.3 ps, BUFx16f 316.6 ps, BUFx24 314.8 ps at the worst pin. A
  stronger driver at the same end keeps almost no margin.

Fix
---

flow/scripts/kit_eco.tcl now splits a net that the Vt swaps leave over the slew or capacitance
limit: its driver keeps the loads within half of the farthest load's distance, and a new buffer
of the driver's master takes the others from their centre (``insert_buffer -load_pins``). The
fill cells near that place are taken out, the buffer is placed with every other cell locked, the
fill cells that it doesn't cover are put back under their names, and the span left beside it is
filled with fill cells of the same Vt. The changed nets lose their wires, get guides from
incremental global routing, and are routed in a scratch session of their own window
(flow/scripts/eco_route.tcl), which holds the wires of the nets around them as special wires;
the routed wires are copied back. The placement and window-routing procedures are in
flow/scripts/eco_patch.tcl. The repair stage (flow/scripts/eco.tcl) keeps its own copy of them in
its branch for ``ECO_REPAIR = 1``, which is off, so that the original block's stage inputs stayed
as they were at 972f318 for run 76.

The placer's own ``filler_placement`` was tried for the gaps first (run 77's first attempt): it
still held the fill cells taken out, placed 94 fill cells over those put back, and
``check_placement`` failed with 94 overlaps. The fill is therefore put back by the script.

Runs
----

- Run 77, trial outside make (kit_eco.tcl of 45ef22a, fifth pass's final database of run 69):
  net9998's 36 far loads to a new BUFx6f_ASAP7_75t_SL at (186.4, 137.1 um); both nets routed in
  one window of 1,829 gcells with 8,199 other nets held, 24 violations after the first step and
  none after the second; the far loads' slew after extraction with the updated rules 87 ps at SS,
  the worst data slew of the block 312.5 ps (a parser slot register's D pin). The worst path
  through the net gained 70.7 ps of setup at SS (224.5 against 153.8 ps), since the far loads'
  next stage (place10011, a BUFx5) no longer takes a 331 ps input slew.
- Run 78, ``make kit-eco NUM_CORES=4`` at c87f939 in a clean clone seeded with the fifth pass's
  build (stamps matched to the final stage): 16 minutes. The same split and routing as run 77;
  the window session took 2 minutes 4 seconds and 5.5 GB. Banned-master check: none of the 173
  banned masters in the netlist or the GDS.
- Run 79, ``signoff run signoff/ring_fetcher_eco.toml --only ...`` on run 78, beside run 76's
  detailed routing: frozen passed (6 of 6 items); electrical passed every item (data slew
  0.3125 ns at SS, 0.2810 ns at TT, 0.2887 ns at FF) and failed only on the pending row, which
  had nothing under it, so the row was removed (a324bc7). A run with drc and routing was stopped
  by a guard script when the machine's used memory passed 45 GB beside the detailed router.
- ``drt::check_drc`` in a box of 77 by 32 um around both nets, on run 78's database before and
  after the ECO: no marker in either (8 to 9 s each). This is the router's own checker, not a
  sign-off check.

The ECO's figures from its log (run 78, FLW-0993), by class:

=============================================  =====
class                                          cells
=============================================  =====
banned cells swapped on the same footprint     162
banned cells replaced otherwise                0
buffers added for setup or hold                0
buffers added for slew (one net split)         1
cells resized for slew and hold (Vt swaps)     7
cells resized for setup (Vt swaps)             0
cells moved                                    0
fill cells taken out under the new buffer      1
fill cells added beside it                     1
nets rerouted                                  2
=============================================  =====

From an empty work folder (run 76)
----------------------------------

``make signoff NUM_CORES=8`` in a clean clone of 972f318 placed beside a copy of the locked
limits, with an empty work folder, started at 01:22. At 03:22, while detailed routing ran, the
clone's checkout was moved to a324bc7 (``git merge --ff-only``). a324bc7 differs from 972f318 in
the kit-update ECO's inputs (flow/kit.mk, flow/scripts/kit_eco.tcl and eco_patch.tcl, the ECO's
input list and log lines in the Makefile), the comments of signoff/ring_fetcher_eco.toml,
signoff/pending, doc/ and runs/. No input of a stage built before the move differs, the
running make had parsed the same rules for the original block's stages, and every step after
the move (repair stage, final stage, the ECO, both sign-off runs, the own checks, the views) read
a324bc7's files; the kit-update ECO's sub-make recomputed the earlier stages' stamps from
a324bc7 and rebuilt none of them.

============================  ==========================================================
step                          result
============================  ==========================================================
synthesis to placement        58 minutes (global placement 27 min 52 s at 8 threads)
clock tree, global route      13 min 32 s; 11 min 24 s; no overflow
detailed routing              105 minutes, 13.1 CPU hours, 33.1 GB peak; violations by
                              iteration 26,029, 3,175, 1,937, 53, 4, 4, 0
repair stage (Vt swaps)       8 min 23 s: 8 slew and hold swaps, 41 setup swaps; setup
                              +41.6 ps at SS, hold +8.8 ps at SS and +1.0 ps at FF
final stage and GDS           flow done at 04:47 (3 h 25 min)
``signoff run`` ring_fetcher  **SIGNOFF PASS**, 28 checks passed, lock compared (05:35)
kit-update ECO                16 minutes; the same split and routing as run 78; banned
                              check passes
``signoff run``               **SIGNOFF FAIL**: 27 checks passed; routing and drc failed
ring_fetcher_eco              (05:59)
own checks, views             see the status in README.md
============================  ==========================================================

Every figure of the flow that the fifth pass recorded came out the same: the router's
violation counts in each iteration equal run 65's, the repair stage's swaps and slack equal
run 69's, and the original block's sign-off figures equal run 75's (setup +41.6 ps at SS, hold
+7.7, +6.9 and +0.5 ps at SS, TT and FF, data slew 0.3156 ns at FF, clock slew 42.3 ps, port skew
47.3 ps, IR drop 1.57%, 67.6 mW). The database files themselves differ in their bytes, since they
hold the clone's paths.

The ECO'd block failed on the wires of its own patch:

- routing: 5 corner-spacing markers, 4 between kit_split_net_119575 and the nets _054201_,
  net11285, net11302 (M3) and _056924_ (M2), and 1 between net9998 and net10205 (M3);
- drc: 3 markers of M3.S.6, corner-to-corner spacing of 20 nm, at three of the same places
  (170.56 127.20, 191.04 128.39 and 183.92 136.78 um); the deck ran on 92 of 459 windows.

Every other check passed: frozen (1 cell added, 169 resized, none removed or moved, 2 nets
rerouted, as the ECO's log counts), electrical (data slew 0.3125 ns at SS, 0.2810 ns at TT,
0.2887 ns at FF), slack (setup +10.8 ps at SS, hold +4.2, +4.3 and +1.1 ps), clocks (44.5 ps),
LVS, IR drop and the rest.

Cause. The window session holds every other net's wires as special wires. Its router kept
spacing to them but not corner spacing: the scratch router reported no violation, and the
sign-off's checker (``drt::check_drc``, which the routing check runs) flags the five places
once the wires are back in the block. Run 79's attempt at that check gave no marker only
because its box was given in microns, while the command reads database units; with the box in
database units (85 by 37 um around both nets) the same checker found the five markers among 118
in the box, most of them markers on single nets that the sign-off's own reading of the wires
does not report.

The rest of run 76 passed: the original block's four-state check, SLVT share (4.78% of 85,128
cells), scan shift (16 chains, 1,193 bits through each) and floorplan check (0 failures, 1,362
of 4,084 M7 tracks reserved); the ECO'd block's SLVT share (4.59% of 85,129), scan shift, floorplan
check, banned-master check and its self-test; the views of both levels. The run ended at 06:29
(5 hours 7 minutes) with ``make signoff`` failing only on the ECO'd block's sign-off.

Mending the patch's wires (runs 80 and 82)
------------------------------------------

flow/scripts/kit_eco.tcl now runs ``drt::check_drc`` over the rerouted nets' guides after the
window routing, and routes each net at a marker with a rerouted net again, with the other net
no longer held. Both trials ran outside make on run 76's start database of the ECO.

- Run 80: check 1 found 48 markers in the box and exactly the 7 nets of the sign-off's 5
  markers (net9998, net10205, net11302, kit_split_net_119575, net11285, _054201_, _056924_).
  They were routed again in two window groups, without violations by the scratch router, and
  check 2 found the same 5 markers in the same places: each group held the other's nets as
  special wires. The trial was stopped.
- Run 82 (b950eb9): the nets at markers go to one window session together
  (``KIT_ECO_CHECK_GCELLS`` = 8000): 7 nets in windows of 3,438 gcells with 11,206 other nets
  held; the scratch router's first step left 101 violations, and its second step had reached 10% after
  2 minutes 35 seconds (12.9 GB in the scratch session) when the trial was stopped, with the
  pass's time used up. It gave no result: whether one session clears the markers is not known.

Release runs (run 81)
---------------------

``signoff run signoff/ring_fetcher.toml --release`` on run 76's database in its clone gave
SIGNOFF PASS: 29 checks, the record check among them (21 figures equal to runs/signoff.csv).
The release run of ``ring_fetcher_eco`` was not made, since its two open items fail any release
run.

What failed or went unchecked
-----------------------------

- ``ring_fetcher_eco`` fails routing and drc at its patch's wires (signoff/pending); the mending
  in kit_eco.tcl has been tried outside make only, and no sign-off run has judged it.
- The repair stage's branch with new wires (``ECO_REPAIR = 1``) was not run this pass; it keeps
  its own copy of the window procedures.
- The original block keeps 0.5 ps of hold at FF and does not keep the plan's 0.290 ns data-slew
  margin (0.3156 ns at FF).
- The pre-checks of run 79 beside detailed routing were stopped by memory; a sign-off run beside
  detailed routing does not fit the machine's 47 GB.

Checker in one session, and the rebuild on a new machine (runs 83 to 85)
------------------------------------------------------------------------

- Run 83 routed the split's nets again with each marker's box (widened by 10 nm) as a routing
  obstruction: the new route at 191.04 128.39 um took another path, yet checks 2 and 3 in the
  same session listed the same 5 markers.
- Run 84 shows why: on the flow's gcd example, ``drt::check_drc`` called a second time in one
  session reported its first call's 5 markers after M2 and M3 obstructions had been laid over
  routed wires; a new session on the written database reported 763. The second checks of runs
  80 and 83 therefore say nothing of the new routes. kit_eco.tcl (7ef1a87) writes the database
  and runs each check in its own session (kit_eco_check.tcl); a report whose markers it cannot
  all read stops the stage (FLW-1006; 762 of 763 read on a spoiled copy).
- Run 85, ``make signoff NUM_CORES=8`` from an empty work folder on a new machine at ec83081:
  SIGNOFF PASS for ``ring_fetcher`` with 28 checks and run 75's figures. Its kit-update ECO ran
  ec83081's loop (the checkout moved to 7ef1a87 after the ECO had started): check 1 found 48
  markers in the box and 7 nets at them; each later round of the 7 nets in one window session
  took about 40 minutes, and it was stopped in round 3 to land. The loop of 7ef1a87 has not run
  in make, and ``ring_fetcher_eco`` is not signed off.
