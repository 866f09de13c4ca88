Release 1.1: AXI read errors by a functional ECO on the kit-updated block
=========================================================================

Release 1.0 did not read ``m_axi_rresp``. Release 1.1 (level ``ring_fetcher_read_error``) stops a
queue at a line answered with an error and sends an error notice in its stream, as a functional
ECO of ``ring_fetcher_eco``'s routed database (Ring fetcher specification, section Release 1.1:
AXI read errors). Release 1.0's RTL and flow scripts are unchanged; ``make`` still builds both 1.0
levels from them. These runs were made on the build of run 87 (71c730c's stage inputs, whose
kit-updated database is the ECO's start) at 8 threads unless stated.

The method
----------

The patched RTL is laid over a copy of release 1.0's (``make read-error-copy``) and synthesized
with the flow's settings and the updated kit's banned masters as dont-use (``make
read-error-synth``): 78,032 cells, 310 flip-flops more than release 1.0's synthesis. The ECO does
not copy that netlist. ``eco/read_error/eco_logic.v`` describes only the added logic, over nets
that the kit-updated database already has: register outputs, the D pins and clock gate enables as
they were, and ports. It is mapped with the same settings (3,179 cells, 351 um2) and
``flow/scripts/read_error_netlist.tcl`` instantiates it, finds every net that it reads by the
registers' and clock gates' names, and moves to its outputs the D pins of the dispatcher port
registers, the doorbell unit's enable, pending, epoch-step and live flags, every copy of the two
output clock gates' enables, and the head-line read's loads of the 128 low-half written flags and
of ``p_drop``. Two handshakes that the patch needs and no register holds are recovered from pins
that they drive: the decode stage's pop from the head register's enable and ``head_valid``'s D
pin, and its take from ``p_valid``'s D pin. The equivalence check of the patched database against
the patched synthesis is the proof.

::

  [INFO FLW-1112] 13 written flags reach the head line's read through an inverter that their own next state shares: each such read gets an inverter of its own.
  [INFO FLW-1110] Patch: 3192 cells added, 310 of them scan flip-flops, 3179 nets added, 541 pins moved to the patch's nets.
  PASS  equiv        6 of 6 items passed, 33 s

Placement (``flow/scripts/read_error_place.tcl``) starts each new cell at the mean of the pins
that it shares a net with, takes every fill cell out, and legalizes the patch with every other
cell locked. Each new flip-flop takes the leaf clock net of the nearest flip-flop of the same
clock source (the free core tree, or the head, skid or slot tag register's gate), and the scan
enable net of its nearest neighbour on that leaf, and is stitched into the clk_core chain of the
nearest flip-flop whose chain has room.

::

  [INFO FLW-1122] Patch placed: 158855 fill cells taken out, legalization moved the patch's cells 2.7 um on average and 18.9 um at most.
  [INFO FLW-1126] Clocks: 310 new flip-flops on the leaf nets of their nearest flip-flops of the same clock (300 moved from the netlist stage's net).
  [INFO FLW-1131] Scan: 310 new flip-flops stitched, chain 0 (clk_host) unchanged, clk_core chains of at most 1150 flip-flops.

Chains 1 to 15 now hold 1,149 or 1,150 flip-flops (1,128 or 1,129 before); chain 0 keeps its 491.

Runs
----

- Run 98, the ECO's first patch: ``make read-error-netlist`` and ``read-error-place``, then
  ``signoff run --only equiv`` on the netlist stage's database. The first equivalence run stopped
  in Yosys on a new inverter whose name was also a net's; with the net renamed, equiv passed 6 of
  6 items. Routing the patch's 4,663 nets (3,274 new) with one ``detailed_route`` of the whole block
  on 8 threads held 21.5 GB when track assignment ended and was stopped at 25.6 GB, a tenth into
  its first iteration.
- Run 99, the same nets in window sessions of the kit-update ECO's kind (``eco_route.tcl``, windows
  two gcells around each net's guides, groups of 8,000 gcells): 13 groups; the first, 402 nets in
  7,993 gcells, ended its first iteration at 6,419 violations and took over five minutes an
  iteration (9.6 GB), and was stopped. A trial of one 41-net group for one iteration routed 24 of
  the 41 nets with 347 violations, 246 of them shorts, most against the gcells blocked outside the
  window.
- The independent review of the specification and RTL (doc/design_review.rst, findings 17 to 22)
  and the bench's first runs found that a beat of the line behind a dropped bad line could still be
  dispatched after the notice (finding 17). The RTL was revised, the bench passed all its runs on
  it, and the netlist stage was built again: 3,192 cells with ``stop_wait`` added, equiv passed 6 of
  6 items again.
- Run 100, the revised patch placed with balanced chains, routed by one ``detailed_route`` of the
  whole block on 4 threads: 12.7 GB when its first iteration began, 15.4 GB at 10% and 28.5 GB at
  20%, when it was stopped. The router holds each finished tile of its first iteration, so its
  memory follows the block, not the patch.
- Run 101, window sessions five gcells around each net's guides, groups of 15,000 gcells: 8
  groups; the first, 1,064 nets in 13,003 gcells, ended its first iteration at 1,441 violations,
  mostly against other nets' wires over the new cells, which a window session holds fixed. Its
  second iteration passed four minutes, and the run was stopped.
- Run 102, the nets in the way routed as well: 2,070 nets with a wire on M1 or M2, or a via from
  M1, over a new cell, 6,624 nets in all, in 40 groups of 10,000 gcells, two sessions side by side
  on 7 threads each. The first two sessions ended their first iteration at 560 and 304
  violations. Each further iteration of the router's schedule took as long as the first, so the
  run was started again with one step a session in the first round. After 8 of the 40 groups,
  1,537 of their 3,016 nets were routed, with 3,728 violations: 186 of group 1's 618 nets had no
  guides, because the global router's incremental mode had routed none of the nets that the
  earlier sessions made. The run was stopped.
- Run 103, the same with a global routing of the whole block for the guides (the flow's layer
  adjustments), three sessions side by side on 5 threads each. The global router was still in
  its maze routing after 12 minutes, with every other net's guides as demand (the flow's own
  global routing had taken 32 seconds), and the run was stopped.
- Run 104, the incremental global routing again, with each unguided net made again under its
  name in the incremental session. The router took them, but was still in its maze routing after
  6 minutes, and the run was stopped.
- Run 105, the global router left out: each net to route keeps its guides and is guided as well
  by its pins' box, two gcells wider, on M2 to M7. The wider windows made 167 groups of 10,000
  gcells, about two hours of sessions at the rate of runs 102 and 103, and the run was stopped.
- Run 106, the nets in three bands of the die by their pins' centre, one window session a band on
  8 threads, three router steps a session. (Groups of up to 60,000 gcells by the kit-update ECO's
  grouping spent over four minutes in Tcl merging the windows and were given up.) The first band,
  1,697 nets in 38,925 gcells with 35,953 other nets held, ended the router's first iteration at
  14,637 violations (17.8 GB), mostly shorts and end-of-line keep-outs on M2 to M4 against held
  wires, and its second iteration had them at 14,209 at 30% after four minutes. Window sessions
  do not converge on a patch of this size, and the run was stopped.
- Run 107, the whole block in one ``detailed_route`` on 8 threads, the 4,554 changed nets guided
  by their pins' box as well, over the memory budget (see run 98). Its first iteration ended at
  104,735 violations, most of them where the new cells sit under other nets' wires, and the
  process was stopped at 40.3 GB as the second began, since the machine has 47 GB.
- Runs 103 to 105 were made with working-tree versions of flow/scripts/read_error_route.tcl
  between af19d6d and e491bf4; e491bf4 holds run 106's version and 9c8fbde run 107's.
- Run 108, on the placed patch: the placement stage again, with the new cells' supplies
  connected and each new flip-flop stitched ahead of the next scan input where a hold buffer on
  the chain also drives functional loads. The first version left 6,384 supply pins unconnected
  and forked seven chains, which the sign-off grid check, ``make scan-check`` and ``make
  check-floorplan`` each reported; the second still forked chain 7 behind such a buffer. Then
  ``signoff run signoff/ring_fetcher_read_error.toml -D database=8_2_place --only
  lock,design,size,equiv,structure,crossings,frozen,placement,macros,grid -j 6``: 10 passed
  (SIGNOFF PARTIAL), and ``make vt-check``, ``scan-check`` and ``check-floorplan`` on the same
  database and ``make xcheck`` on the patched RTL passed.
- Run 109, ``make signoff-design-read-error`` (lock, design and bench as CI runs them) at
  9c8fbde: bench 16 of 16 items, ``bench_read_beat_pct`` 100.
- Run 110, ``signoff run signoff/ring_fetcher_read_error.toml --only coverage,mutants -j 4`` at
  73e8d41's bench: coverage 100% of lines and branches (2 of 779 points left out, as in release
  1.0), mutants 93.3% (28 of 30) and 100% of control (20 of 20). Survivor 23 also survived in
  release 1.0. Survivor 27 inverts the reset value of one queue's ``touched`` flag, which every
  grant of that queue sets right again before any run-end clear can read it: a k-induction
  proof in SymbiYosys over copies of the doorbell unit and fetch engine showed the clear term
  equal with every bit of ``touched`` reset to 1, its cover check reached such a clear, and the
  same setup found the difference when the grant branch was inverted instead. It is an
  equivalent mutant, and no test was added.

- Run 111, ``.ci/run`` from a clean clone of fd2dc69 with an empty HOME and ``NUM_CORES=8``: 12
  of 14 steps passed in 1,409 seconds. ``signoff-design-read-error`` failed because a clean
  build had no updated kit, whose extraction rules the level's corners name, and
  ``early-read-error`` passed but had synthesized the patched copy without the banned masters,
  since its recipe read their list before it made the updated kit. Both targets take the updated
  kit as a prerequisite from ae3d79d, and both then passed from a clean build. The synthesis and
  ECO logic of runs 98 to 110 had the banned masters as dont-use, since the updated kit was in
  their build.
- Run 112, ``.ci/run`` in the same way from a clean clone of ae3d79d: ``14 passed, 0 failed`` in
  1,856 seconds. The level's two steps ran after the flow lane's own steps and made it the
  longer lane, so from 60ad01c they run in the side lane.
- Run 113, ``.ci/run`` in the same way from a clean clone of 60ad01c: ``14 passed, 0 failed`` in
  1,404 seconds. The flow lane (synthesis, floorplan and global placement of the block, and its
  checks) sets that time; the side lane, with release 1.1's steps, ended about ten minutes
  earlier. Later commits change records, a picture target and the picture scripts, which CI does
  not run.

::

  PASS  equiv        6 of 6 items passed, 82 s
  PASS  frozen       5 of 5 items passed, 121 s
  SIGNOFF PARTIAL ring_fetcher_read_error (not signed off): 10 passed; not run: bench, coverage, ...
  SCAN PASS 16 chains, longest 1150 flip-flops, 1214 bits through each
  VT PASS 8_2_place.odb: SLVT 5.14% of 88321 standard cells (4540), limit 32%
  XCHECK PASS no unknown control output, 9 packets, 2778 core cycles

.. image:: placed_read_error.png
   :width: 640
   :alt: the placed patch of run 108, new cells in magenta over the placed block

The patch gathers in three places (``make picture-read-error-placed``, run 108): a dense patch
north of the reorder buffer's middle macro pair, which holds the 256 line-code flip-flops and
their write decode and read multiplexer, a strip west of it along the head line's read and the
parser's epoch lookup, and the notice multiplexer at the dispatcher port registers on the east
edge.

Routing the spread patch (runs 114 to 116)
------------------------------------------

The cause of runs 98 to 107's failures was the placement, not the router. A global routing of
run 108's placed patch with only its 3,194 new nets, every other net's wires left out of the
count, still overflowed 517 gcells on every layer (M6 at 4% use) and took 584 seconds: the
line-code patch alone needed more tracks than its gcells have. Bins of 5 x 5 um there held up to
97% of their area in cells. The memory of one detailed routing of the whole block is the block's:
on 8 threads it held 15.1 GB at 10% of its first iteration and 25.2 GB at 20% with jemalloc in
place of the C library's allocator, against 15.9 and 26.7 GB in run 107; with two allocator arenas
its pin access ran five times slower and the trial was stopped. The flow's own detailed routing of
the block peaked at 32.9 GB.

- The placement stage now spreads the patch by the global placer, with every other cell locked,
  to a target density of 0.3 of each bin's free area (``READ_ERROR_SPREAD_DENSITY``) before
  legalization. Trials at 0.7 left bins at up to 84%; at 0.3 the fullest bin with a new cell holds
  72%, and the new nets' own global routing has no overflow and takes 7 seconds (33,196 um of
  wire, against 122,208 um with the detours of run 108's placement). Chains, clocks and scan
  enables are stitched as before: chains 1 to 15 at 1,149 or 1,150 flip-flops, chain 0 at 491.
- The route stage takes the nets in the way (2,965 nets with a wire on M1 or M2, or a via from
  M1, over a new cell) with the 4,603 nets of the patch, 7,568 in all. Their guides come from a
  global routing of the whole block in a session of its own with every signal wire taken off
  (``read_error_guides.tcl``): 89,172 nets, no overflow, 28% of the resources used. The global
  router's incremental mode, tried in a trial session, gave no guides to nets made before its
  own session (9,264 of the new cells' pins stayed on unguided nets).
- Run 114, ``make read-error-route NUM_CORES=8`` with the route script before 3d40778 (three
  rounds, windows four gcells wide each round): four window sessions in the first round
  routed 1,687, 1,006, 3,953 and 922 nets with 10, 1, 80 and 2 violations, the largest session
  covering 47,951 of the die's 130,988 gcells at a peak of 21.4 GB. Rounds 2 and 3 routed the
  nets at violations again with the held nets there, and 24 nets were left, most of them
  buffered nets of 25 to 83 pins with shorts on M2 against held wires; the stage destroyed their
  wires in its last round and so left them open (5,636 s, 21.9 GB peak).
- Run 115, one window session eight gcells wide over run 114's 24 open nets (``eco_route.tcl``
  by hand, 11 router steps, 8 threads): all 24 routed, 2 shorts left, each against a held net.
- Run 116, the route stage with five rounds, each round's windows two gcells wider than the
  last's, and a net in violation in the last round keeping its wires (3d40778): rounds 1 to 3 as
  in run 114, then 24 and 13 nets in rounds 4 and 5. Every net is routed, and 14 router
  violations are left in the dense part of the patch (shorts and end-of-line spacing on M2 and
  M3 against held wires), in 7,722 s at a peak of 22.2 GB (``/usr/bin/time`` over the stage and
  its sessions).

::

  [INFO FLW-1147] 7587 nets routed in 5 rounds and 17 window sessions: 14 violations left, 0 nets open.
  [INFO FLW-1141] Every net is routed.
  route: elapsed 7721.51 s, peak memory 22182368 KB

The 14 violations are not yet repaired, and the repair stage, extraction, GDS, views, timing and
the level's sign-off have not run on run 116's database. The next step is an ECO stage on the
routed database that routes the nets at those violations again with their neighbours unheld.

Before and after
----------------

The kit-updated block is run 89's sign-off; release 1.1 is the placed patch of run 108, which is
not routed, so its layout figures are not measured.

=====================  ================================  ====================================
figure                 ``ring_fetcher_eco`` (run 89)      ``ring_fetcher_read_error`` (run 108)
=====================  ================================  ====================================
cells placed           85,129                            88,321 (3,192 added, 0 removed)
cells resized, moved   169 resized, 0 moved (from 1.0)   0 resized, 0 moved
synthesized cells      74,894                            78,023
SLVT share             4.59%                             5.14%
utilization            55.2%                             56.1%
scan chains 1 to 15    1,128 or 1,129 flip-flops         1,149 or 1,150
setup at SS            +10.8 ps                          not measured (not routed)
hold at FF             +1.1 ps                           not measured
slew, clock slew       0.3125 ns, 44.5 ps                not measured
port skew, IR drop     50.5 ps, 1.57%                    not measured
nets rerouted          2                                 7,587 routed (run 116)
router violations      0                                 14 left (run 116)
peak memory, routing   not recorded                      22.2 GB (run 116)
=====================  ================================  ====================================

What failed or went unchecked
-----------------------------

- The patch is routed with 14 router violations left (run 116), so the level has no final
  database, GDS, SPEF, views or picture yet. Its sign-off misses stand in signoff/pending.
- The routing budget of about 24 GB was not kept by any run that routed the whole block; the
  window sessions of run 116 kept it (22.2 GB).
- The repair stage (flow/scripts/read_error_final.tcl) has not run.
- ``make signoff`` with the third level has not been run.
- The notice's starvation under one ``disp_ready`` pattern and the cost of a run of bad lines
  (findings 19 and 20) are stated limits, not fixed. The models' epoch-wrap case is open for
  both releases.


Deferred after the RTL mends
----------------------------

These runs patched release 1.0's database from before the RTL mends of e25f6f9
(runs/18_rtl_mends.rst). The mends change logic that the patch hooks onto, among them the
doorbell unit's live flag, so ``eco/read_error/eco_logic.v`` and the ECO scripts in
flow/read_error.mk and flow/scripts/read_error_*.tcl apply to that earlier database, which
2243ba5 builds. They stay in the tree outside ``make signoff``. The patched RTL, its bench and the
early sign-off of its synthesis carry the mends and stay in CI.
