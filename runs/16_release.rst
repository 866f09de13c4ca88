Release pass: the kit-update ECO signed off, and both levels from an empty work folder
======================================================================================

The sixth pass (runs/15_sixth_pass.rst) left ``ring_fetcher_eco`` failing routing and drc at
five corner-spacing markers between the kit-update ECO's two rerouted nets and nets that its
window session held as fixed shapes. It ended with a new check loop in
flow/scripts/kit_eco.tcl (7ef1a87) that had not run in make: each check of the rerouted nets by
``drt::check_drc`` runs in a session of its own on the written database, and each marker between
a rerouted net and another net becomes a routing obstruction, widened by ``KIT_ECO_KEEPOUT``
(10 nm), for the next window session, which routes only the rerouted nets again. This pass runs
that loop in make, from an empty work folder on this machine, and signs off both levels.

Runs
----

- Run 86, ``.ci/run`` from a clean clone of c797dde with an empty HOME and ``NUM_CORES=4``,
  beside run 87's first stages: ``12 passed, 0 failed`` in about 18 minutes.
- Run 87, ``make kit-eco NUM_CORES=8`` in a clean clone of 71c730c beside a copy of the locked
  limits, from an empty work folder (the flow and the kit-update ECO; the stage inputs are those
  of 7ef1a87, since later commits change only records, runs/signoff.csv and signoff/pending).
  See the tables below.
- Run 88, ``signoff run signoff/ring_fetcher.toml --release -j 6`` on run 87 in its clone:
  **SIGNOFF PASS** ``ring_fetcher``, 29 passed (the record check among them: 21 of 21 figures
  within their bounds of runs/signoff.csv); not applicable: frozen, antenna, rebuilt, levels,
  faults. 30 minutes.
- Run 89, ``signoff run signoff/ring_fetcher_eco.toml --record -j 6`` on run 87 in its clone at
  ef70af2, whose signoff/pending no longer holds the ECO's routing and drc rows: **SIGNOFF PASS**
  ``ring_fetcher_eco``, 29 passed; not applicable: antenna, rebuilt, levels, faults, record (the
  figures were written, not compared). 25 minutes. Its figures are runs/signoff.csv's
  ``ring_fetcher_eco`` rows at 2c3e4e1 (only the wire length changed, 738,110 to 738,111 um).
  A first attempt with ``--release --record`` together stopped at once: signoff writes the
  record only in a run of its own.
- Run 90, ``signoff run signoff/ring_fetcher_eco.toml --release -j 4`` on run 87 at 2c3e4e1,
  beside run 92's first stages: **SIGNOFF PASS** ``ring_fetcher_eco``, 30 passed (the record
  check among them: 21 of 21 figures within their bounds of runs/signoff.csv); not applicable:
  antenna, rebuilt, levels, faults. 35 minutes.
- Run 91, the own checks of both levels, ``make views`` and the layout pictures on run 87 in its
  clone, one after another as ``make signoff`` runs them, each at ``NUM_CORES=2``: every one passed
  (``make xcheck``; ``make vt-check``, ``scan-check`` and ``check-floorplan`` on each level's final
  database; ``make check-banned`` and ``check-banned-selftest`` on the ECO'd netlist and GDS; ``make
  views``; ``make picture-eco`` and ``picture-routed``). From their output: SLVT 4.78% of 85,128
  cells and 4.59% of 85,129; 16 chains with 1,193 bits through each on both levels; the floorplan
  check's 14 items on both, with 1,362 of 4,084 M7 tracks reserved; no instance of the 173 banned
  masters in the ECO'd netlist (85,138 instances) or GDS, and the check failed on both copies
  with one A2O1A1Ixp33_ASAP7_75t_L planted. Both views folders hold the GDS, LEF, netlist, SPEF,
  Liberty at SS, TT and FF and both modes' SDC, the ECO'd one also kit_eco.tcl and its log.
- Run 93, ``drt::check_drc`` over the ECO's check box and a box 10 um wider, on run 87's original
  and ECO'd final databases (see below): 43 and 105 markers, the same on both levels.
- Run 94, ``make swap-trial NUM_CORES=2`` (flow/scripts/swap_trial.tcl) on run 87's routed
  database in its clone: see "A patch of 3,000 Vt swaps" below.
- Run 92, ``make signoff NUM_CORES=8`` in a clean clone of 2c3e4e1 beside a copy of the locked
  limits, from an empty work folder (release 1.0): every one of its 14 steps passed (the flow, the
  kit-update ECO, ``signoff run`` of both levels with ``--record``, the own checks of both levels
  and the views). **SIGNOFF PASS** ``ring_fetcher`` with 28 checks and **SIGNOFF PASS**
  ``ring_fetcher_eco`` with 29 checks (the record check not applicable in a recording run), each
  of the 104 and 109 figures of its report equal to those of runs 88 and 89, and runs/signoff.csv
  unchanged by its records. Its detailed routing took 42 minutes (33.1 GB peak) with the same
  violation counts by iteration; the kit-update ECO's checks gave the same markers as run 87's.
  18:52 to 21:15, 2 hours 23 minutes; the two sign-off runs ran side by side with the ECO.
- Runs 95 and 96, ``signoff run --release -j 7`` for ``ring_fetcher`` and ``ring_fetcher_eco``
  on run 92 in its clone, side by side: **SIGNOFF PASS** ``ring_fetcher`` with 29 checks and
  **SIGNOFF PASS** ``ring_fetcher_eco`` with 30 checks, the record check passing in both; about
  25 minutes.

Flow and ECO of run 87
----------------------

============================  ==========================================================
step                          result
============================  ==========================================================
synthesis to placement        20 minutes (global placement 13 min 31 s at 8 threads)
clock tree, global route      7 min 18 s; 5 min 40 s; no overflow
detailed routing              46 minutes (45 min 15 s in the router, 5.6 CPU hours), 32.9 GB
                              peak; violations by iteration 26,029, 3,175, 1,937, 53, 4, 4,
                              0, as runs 65 and 76
repair stage (Vt swaps)       5 min 33 s: 8 slew and hold swaps and 41 setup swaps, as run 69
final stage and GDS           flow done at 18:00:56, 1 hour 32 minutes after the start
kit-update ECO                11 min 51 s to the banned-master check (see below)
============================  ==========================================================

This machine ran the same stages in about half of run 76's time (3 hours 25 minutes to the
GDS, runs/15_sixth_pass.rst) with the same thread count and the same results at every stage
that the records compare.

The kit-update ECO's log (build/kit_eco/logs/7_2_kit_eco.log), its figures lines::

    [INFO FLW-0978] 173 masters banned by the kit update.
    [INFO FLW-0965] Before the ECO, scaled parasitics, slow corner: worst setup slack 11.7, worst hold slack 4.2.
    [INFO FLW-0965] Before the ECO, scaled parasitics, fast corner: worst setup slack 245.3, worst hold slack -0.0.
    [INFO FLW-0979] Before the ECO: cells 85089 SLVT 4067 LVT 5576 RVT 75446.
    [INFO FLW-0965] After 162 banned cells swapped on their footprint, slow corner: worst setup slack 10.8, worst hold slack 4.2.
    [INFO FLW-0965] After the Vt swaps, scaled parasitics, fast corner: worst setup slack 245.3, worst hold slack 1.1.
    [INFO FLW-1002] Split: net9998 (38 loads, driver place10015 at 140.6 126.2 um): 36 loads to kit_split_119592 (BUFx6f_ASAP7_75t_SL) on kit_split_net_119575 at 186.4 137.1 um.
    [INFO FLW-1003] Fill: 95 cells taken out around the new buffers, 94 put back, 1 under them, 1 new ones beside them.
    [INFO FLW-0961] Routing 2 nets again: net9998, kit_split_net_119575.
    [INFO FLW-0986] 2 of 2 nets routed, 0 violations.
    [INFO FLW-1005] Check 1 of the rerouted nets: 48 markers in the box, 5 between a rerouted net and another net:
      Corner Spacing on M3 at 170.5500 127.1980 (net9998 and net10205);
      Corner Spacing on M3 at 176.7420 141.5440 (net11302 and kit_split_net_119575);
      Corner Spacing on M3 at 183.9060 136.7810 (net11285 and kit_split_net_119575);
      Corner Spacing on M3 at 191.0340 128.3860 (_054201_ and kit_split_net_119575);
      Corner Spacing on M2 at 196.0700 140.7600 (_056924_ and kit_split_net_119575).
    [INFO FLW-1009] Routing net9998, kit_split_net_119575 again with 5 obstructions at the markers.
    [INFO FLW-0986] 2 of 2 nets routed, 0 violations.
    [INFO FLW-1005] Check 2 of the rerouted nets: 43 markers in the box, 0 between a rerouted net and another net.
    [INFO FLW-0993] ECO figures: banned cells swapped on the same footprint 162; banned cells replaced otherwise 0;
      buffers added for setup and hold 0; buffers added for slew 1 (nets split); cells added in all 1;
      cells resized for slew and hold 7 + 0 faster and 0 slower (Vt swaps); cells resized for setup 0 (Vt swaps);
      cells changed in all 169; cells removed 1 (fill cells under new buffers; 1 fill cells added in gaps);
      cells moved 0; nets rerouted 2 (0 left in violation or open); banned instances left 0.
    [INFO FLW-0979] After the ECO: cells 85090 SLVT 3906 LVT 5745 RVT 75439.

(Long lines are wrapped here.) Check 1 found the five markers of run 76's sign-off routing
check at the same places. Each check session took about 7 seconds. Each window session of the
two nets took a little over 2 minutes at 4 threads (windows of 1,829 gcells, 8,199 other nets
held), 5.7 GB at its peak; in the second, with the five obstructions, the router's steps left 29,
6, 6 and 0 violations. The 43 markers that both
checks report besides them each name a single net that the ECO did not touch (end-of-line
keep-out, end-of-line spacing, metal spacing and one minimum width, on 9 nets); the loop leaves
them alone by design. Run 93 ran the same checker, each call in a session of its own at 2
threads, on run 87's original final database, which the ECO starts from: over the same box
(139.080, 125.970 to 202.920, 144.780 um, the two rerouted nets' guides) it reports the same 43
markers, line for line, and over a box 10 um wider on every side 105 markers on both the
original and the ECO'd database, again the same. They are therefore not of the ECO's making.
The sign-off's routing and drc checks, which read the whole block, find none of them on either
level (runs 88 and 89); why ``drt::check_drc`` over a box reports them was not examined.

Before and after the kit-update ECO
-----------------------------------

Sign-off figures of run 88 (original, installed extraction) and run 89 (ECO'd, updated
extraction at every corner), from their report.json:

==============================  =============================  ==============================
figure                          ``ring_fetcher`` (run 88)      ``ring_fetcher_eco`` (run 89)
==============================  =============================  ==============================
setup, SS / TT / FF             +41.6 / +187.2 / +250.0 ps     +10.8 / +177.0 / +244.8 ps
hold, SS / TT / FF              +7.7 / +6.9 / +0.5 ps          +4.2 / +4.3 / +1.1 ps
data slew, SS / TT / FF         0.3152 / 0.3096 / 0.3156 ns    0.3125 / 0.2810 / 0.2887 ns
capacitance, worst pin          12.87 fF at FF (23.04)         13.92 fF at FF (23.04)
clock slew (TT)                 42.3 ps                        44.5 ps
port skew, clk_core at SS       47.3 ps (57.1)                 50.5 ps (57.1)
static IR drop, VDD / VSS       1.45% / 1.57%                  1.45% / 1.57%
power at TT (workload)          67.58 mW                       67.98 mW
wire capacitance                127.3 pF                       140.1 pF
placed cells, cell area         85,128; 12,956.7 um2           85,129; 12,956.8 um2
SLVT share (``make vt-check``)  4.78% of 85,128 (4,067)        4.59% of 85,129 (3,906)
frozen (signoff's count)        not applicable                 1 added, 0 removed, 169
                                                               resized, 0 moved, 2 nets
                                                               rerouted
router violations, DRC          0, 0                           0, 0
==============================  =============================  ==============================

The ECO's own count agrees with the frozen check: 1 cell added (the split's buffer), 169 cells
changed (162 banned SLVT and-or-invert cells to LVT on their footprint and 7 Vt swaps for slew
and hold), none moved, 2 nets rerouted. The one cell that the ECO log counts as removed is a
fill cell under the new buffer, which the frozen check does not count.

A patch of 3,000 Vt swaps
-------------------------

``make swap-trial`` swaps 3,000 RVT logic cells to LVT on their footprint, in the order of their
names, on the repair stage's routed and extracted database (5_2_route.odb and its SPEF), annotates
the nets again from the SPEF, times both corners and writes a trial database. Run 94, its
lines::

    [INFO FLW-1020] Load, annotation and first timing: 109.9 s.
    [INFO FLW-1020] 3000 cells swapped: 4.0 s.
    [INFO FLW-1020] Nets annotated again: 40.3 s.
    [INFO FLW-1020] Timing again: 23.2 s.
    [INFO FLW-1020] Trial database written: 1.5 s.
    [INFO FLW-1020] Trial in all: 178.8 s.
    swap trial: elapsed 179.81 s, peak memory 3579240 KB

A patch of this size by swaps therefore costs the repair stage about 3 minutes and 3.6 GB at 2
threads, plus the final stage's new GDS (the final stage took 7 min 26 s in run 87), and routes
nothing. The swapped cells were chosen by name, not by slack, so the slack did not move (setup
+10.0 ps at SS and hold -7.8 ps at SS, -4.3 ps at FF before and after: the routed database
before the repair stage's own swaps, with the constraints read on the extracted tree). A patch
of thousands of added cells, which needs new wires, was not tried: the repair stage's window
routing is off (``ECO_REPAIR = 0``) for the memory reasons in runs/13_fourth_pass.rst.

What failed or went unchecked
-----------------------------

- ``drt::check_drc`` over a box reports markers (43 in the ECO's check box, 105 in a box 10 um
  wider) that the sign-off's checks of the whole block do not; they are the same on the original
  database (run 93), and their cause was not examined.
- The repair stage's branch with new wires (``ECO_REPAIR = 1``) was not run, and no patch of
  thousands of added cells was routed (run 94 timed 3,000 swaps, which need no wire); the original block keeps 0.5 ps of hold at FF and does not keep
  the plan's 0.290 ns data-slew margin (0.3156 ns at FF).
