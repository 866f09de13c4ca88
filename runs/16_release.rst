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
- Run 88, ``signoff run signoff/ring_fetcher.toml --release -j 6`` on run 87 in its clone, the lock
  compared: **SIGNOFF PASS** ``ring_fetcher``, 29 passed (the record check among them: 21 of 21
  figures within their bounds of runs/signoff.csv); not applicable: frozen, antenna, rebuilt,
  levels, faults. 30 minutes.
- Run 89, ``signoff run signoff/ring_fetcher_eco.toml --record -j 6`` on run 87 in its clone at
  ef70af2, whose signoff/pending is empty (the ECO's routing and drc rows taken out), the lock
  compared: **SIGNOFF PASS** ``ring_fetcher_eco``, 29 passed; not applicable: antenna, rebuilt,
  levels, faults, record (the figures were written, not compared). 25 minutes. Its figures are
  runs/signoff.csv's ``ring_fetcher_eco`` rows at 2c3e4e1 (only the wire length changed, 738,110 to
  738,111 um). A first attempt with ``--release --record`` together stopped at once: signoff writes
  the record only in a run of its own.
- Run 90, ``signoff run signoff/ring_fetcher_eco.toml --release -j 4`` on run 87 at 2c3e4e1, beside
  run 92's first stages, the lock compared: **SIGNOFF PASS** ``ring_fetcher_eco``, 30 passed (the
  record check among them: 21 of 21 figures within their bounds of runs/signoff.csv); not
  applicable: antenna, rebuilt, levels, faults. 35 minutes.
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
- Runs 95 and 96, ``signoff run --release -j 7`` for ``ring_fetcher`` and ``ring_fetcher_eco`` on
  run 92 in its clone, side by side, the lock compared: **SIGNOFF PASS** ``ring_fetcher`` with 29
  checks and **SIGNOFF PASS** ``ring_fetcher_eco`` with 30 checks, the record check passing in
  both; about 25 minutes.
- Run 97, ``drt::check_drc`` over the ECO's check box with flow/scripts/drc_markers.tcl on run
  87's ECO'd and original final databases, at the flow's gcell step and at a step of 600 nm: see
  "Box markers of drt::check_drc" below.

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
kit-update ECO                11 min 51 s; the banned-master check passed (see below)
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

Box markers of drt::check_drc
-----------------------------

Run 97 reran run 93's check on the ECO'd final database (build/kit_eco/results/6_final.odb, the
file that runs 89 and 90 signed off), each check in a session of its own::

    DRC_MARKERS_DB=build/kit_eco/results/6_final.odb DRC_MARKERS_BOX="139080 125970 202920 144780" \
      DRC_MARKERS_REPORT=build/checks/drc_markers/repo_570.rpt \
      openroad -threads 4 -no_init -exit flow/scripts/drc_markers.tcl

It reports the 43 markers of the ECO's second check, line for line, and the original final
database gives the same 43 in another order. The box 10 um wider on every side gives 105. A
session takes about 40 s and 7.9 GB at its peak (16.7 GB for the wider box). Of the 43 markers,
40 name one net (10 nets in all) and 3 name two nets, none of which the ECO rerouted.

The checker cuts the block into tiles of 7 by 7 gcells (3.99 um here, with 570 nm gcells) and
checks each tile in a worker of its own. A worker reads every wire, patch and via whose box comes
within 4.000 um of its tile, a via with all of its layers, and it keeps the markers that it finds
out to that rim. Where a short wire lies just beyond the rim between two vias that reach inside
it, the worker holds the two via pads without the wire that joins them and reports the gap
between them. Where only a patch reaches inside, it reports the patch's width. All 43 markers
lie within 32 nm of such a rim, as do all 105 of the wider box, while boxes of the same sizes
placed at random fall that close to a rim about 4% of the time. Two of them, with their nets'
M2 shapes from the database::

    violation type: Metal Spacing
            srcs: net:net10344
            bbox = (151.8710, 139.6620) - (151.8790, 139.6800) on Layer M2
    violation type: Min Width
            srcs: net:_056153_
            bbox = (139.6310, 144.0540) - (139.6400, 144.0720) on Layer M2

===========================  ====================  ====================  ===========================
M2 shape                     x (um)                y (um)                read by the worker
===========================  ====================  ====================  ===========================
net10344, VIA23 pad          151.843 to 151.871    139.662 to 139.680    yes (M3 pad from 139.657)
net10344, wire               151.848 to 151.902    139.662 to 139.680    no
net10344, VIA12 pad          151.879 to 151.907    139.662 to 139.680    yes (M1 pad from 139.660)
_056153_, wire               138.600 to 139.626    144.054 to 144.072    no
_056153_, VIA12 pad          139.603 to 139.631    144.054 to 144.072    no
_056153_, patch              139.631 to 139.640    144.054 to 144.072    yes
===========================  ====================  ====================  ===========================

The first marker comes from the worker of the tile from y 131.670 to 135.660 um, which reads up to
y 139.660 um. In the database the M2 of net10344 there is one bar from 151.843 to 151.907 um, at
the A pin of place10359 (BUFx3_ASAP7_75t_L), with no line end at the marker. Without the wire the
two pads stand 8 nm apart end to end, under the M2 spacing of 0.018 um and inside the
end-of-line keep-out (LEF58_EOLKEEPOUT 0.025 EXTENSION 0.0 0.0125 0.031), which gives the metal
spacing marker and three keep-out markers at the same place. The second comes from the worker
of the tile from x 143.640 to 147.630 um, which reads down to x 139.640 um. Net _056153_ ends in
an M2 bar from 138.600 to 139.640 um whose last 9 nm is a patch of the router's (``RECT ( 14 -9
23 9 )`` at the VIA12 in the DEF), and the patch read alone is 9 nm wide against the M2 width of
0.018 um. The other eight nets are the first case on M2, M3 and M5, with pads 2 to 34 nm apart.
The three markers that name two nets have the same cause. At 170.99, 139.65 um, for example,
the missing M2 wire of _058649_ leaves its via pad's corner 19.7 nm from a pad of net10395,
under the corner spacing of 0.020 um, where the wire would run beside net10395's M2 at the
allowed 0.018 um. None of the 43 markers is a fault of the layout on either level.

Moving the rims removes them. With ``DRC_MARKERS_GCELL=600`` (tiles of 4.2 um) the same command
reports 19 markers, all on the new rims. Of the 43, 39 are gone, and the 4 left (net8849 on M5
at x 155.568 to 155.592 um) sit on the rim of x = 159.600 um, a tile edge at both steps. The
sign-off's routing check runs the same checker over strips of the block at gcell steps of 2,428
and 3,042 nm (tiles of 17.0 and 21.3 um). In run 89 its tile reports (build/signoff_eco/routing)
hold 127 and 21 markers, every one within 36 nm of a rim of its own tiling and none at the same
place at both steps, and its rules item reports 0 violations.

The ECO's check loop acts on any marker that names a rerouted net and another net, and a rim
marker of that kind would make it lay an obstruction for a fault that is not there. A second
check at another gcell step tells the two apart, unless the marker's place is a rim at both
steps.

The checker's source for this build was not read, so its 4.000 um reach is taken from the
shapes (read at 4.000 um, not at 4.002 um), not from its code. The 105 markers of the wider box
were placed against the rims but not looked at one by one. Whether the sign-off's drc deck,
which ran on 92 of the die's 459 windows, covered these places was not checked.
