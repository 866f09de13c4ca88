First full pass to GDS and sign-off
==================================

The frozen RTL (82a1aa4) was built from a clean build folder on a new machine with the flow of
df7e430: the placement settings of c1fc601 and detailed routing stopped after its first
iteration (``DROUTE_ITERATIONS = 1`` in flow/detail_route.mk), so that a routed database, a
GDS and a full sign-off run exist at all. ``make cts`` ran on eight threads, ``make route`` and
``make final`` on fourteen. The sign-off run was then made on that layout with the sign-off
configuration of 20940d0, which differs from df7e430 only in ``patience = 3``.

Stages
------

Synthesis to global routing repeated the spread trial of runs/09_detailed_route.rst exactly:
75,779 cells after synthesis, and after global routing no overflow, 84,454 cells at 55%,
6,490 hold buffers, +3.5 ps setup at SS and +10.0 ps hold at FF with global-route parasitics.

.. list-table::
   :header-rows: 1

   * - stage
     - elapsed
     - threads
   * - synthesis and floorplan
     - 6 min
     - 8
   * - global placement, placement repair
     - 33 min
     - 8
   * - clock tree with repair
     - 13 min
     - 8
   * - global routing with repair and hold buffers
     - 11 min
     - 14
   * - detailed routing: pin access and one iteration
     - 71 min (15.4 CPU hours, 37.8 GB peak)
     - 14
   * - filler cells, final report with extraction, GDS
     - 24 min
     - 14

Global routing (congestion report of 5_1_grt.log)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              549526        270559           49.23%             0 /  0 /  0
    M3             1063100        401163           37.74%             0 /  0 /  0
    M4              888230        325368           36.63%             0 /  0 /  0
    M5              949444        110993           11.69%             0 /  0 /  0
    M6              781801        140101           17.92%             0 /  0 /  0
    M7              495352         17749            3.58%             0 /  0 /  0
    Total          4727453       1265933           26.78%             0 /  0 /  0

The one detailed routing iteration left 32,096 violations, 725,502 um of wire and 997,247
vias, and every net connected (5_2_route.log)::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    530      0    407      0     39      0     14      0
    EOL                  0   1297      0    255      0    212      0     35      0     10      0      1
    Metal Spacing       24    619      0   1960      0   1396      0    311      0     88      0     12
    Recheck             45   5831      0   3676      0   1093      0    173      0     62      0      0
    Short                0   2040     91    647     23    952     49    210      6     41      0      9
    eolKeepOut           0   7776      0    903      0   1037      0    180      0     39      0      3

The violations of 5_route_drc.rpt, counted in 20 um squares (x to the right, y upwards), lie
wherever there are cells, densest in the upper band of logic, and not at the macros' pin
edges::

     y\x     0    20    40    60    80   100   120   140   160   180   200   220   240
     140   336   374  1096   348     7     0   171   747   900   896   598   321   123
     120   191   447   843   635    36     0   256   469   692  1057   999   878   290
     100   315   408   329   478   241   168   278   312   416   293   310   546   309
      80   194   370   567   371   396   341     8    17   568   111     0    16    60
      60   298   433   344   393   432   372     7    32   492   140     0   332   248
      40   369   714   190   192    22   469    29    15   444   263     0   345   382
      20   173   469    91   170     0   386    33    83   756   207     0   142    51
       0   197   292   150    68     0   129     4    35   432   242     0     2     0

The flow's final report (6_final_func.rpt: functional constraints, OpenRCX parasitics, slow and
fast corners) gave setup WNS -7.1 ps with TNS -15.8 ps, and hold WNS -1.6 ps.

Why detailed routing is slow
----------------------------

``make clip-route`` (flow/scripts/clip_route.tcl) keeps the instances inside a window of a
database, routes them globally again and then in detail, so that variants of one window can be
timed in minutes. Nets that cross the window's edge are cut there, so a window is easier than the
same cells in the whole block; only variants of one window compare. The runs below used the
window x 150-190, y 110-150 um (dense logic, no macro) unless named otherwise. CPU time is of the
first iteration.

.. list-table::
   :header-rows: 1

   * - database, variant
     - instances
     - threads
     - CPU time, elapsed
     - violations after the first iteration
   * - 3_place.odb (no clock tree), as built
     - 4,871
     - 3
     - 8:09, 2:50
     - 1,418 (180 after the second)
   * - 3_place.odb, the platform's own supply grid (M5 every 11.88 um, M6 straps)
     - 4,871
     - 3
     - 7:17, 2:33
     - 212 after the second
   * - 3_place.odb, as built
     - 4,871
     - 12
     - 7:50, 0:55
     - 1,418
   * - 4_cts.odb, window 45-105 x 5-60 um (the four translation-cache macros and their channel)
     - 3,952
     - 4
     - 16:26, 4:21
     - 599
   * - 4_cts.odb, window 120-225 x 5-57 um (two reorder-buffer macros and their channel)
     - 5,791
     - 4
     - 37:36, 11:00
     - 1,694
   * - 5_1_grt.odb (tree, hold buffers), as built: 178 nets with the tree's double-spacing rule
     - 5,653
     - 12
     - 94:27, 12:12
     - 2,007
   * - 5_1_grt.odb, the same window with those rules taken off
     - 5,653
     - 10
     - 12:05, 1:27
     - 1,562

The supply grid costs little (its denser M5 straps are not the cause), the macro channels cost
two to five times the CPU of plain logic per instance, and the clock tree's non-default rules
cost most: the tree builder gives each of its 734 trunk nets a double-spacing rule, and with
them the same window took eight times the CPU time and left more violations. The flow now takes
the rules off before global routing (43df10e, flow/scripts/route_layers.tcl), and routes in
detail to the router's limit of 64 iterations. The trunk keeps the clock layers M4 to M7 but no
longer has extra spacing against crosstalk; that is listed as a weakness in the README.

A window holds a quarter of all the rule-bearing trunk nets, since every trunk net that passes
it keeps its pins there, so the whole block gains less than the window. A first run of the
block with the rules off, on eight threads beside the sign-off run, was stopped by the kernel
for want of memory at 50% of its first iteration. The second, on eight threads beside the CI
run of a95e536 (run 33), finished the first iteration as below. Its second iteration took 43
minutes (5.3 CPU hours) and left 3,164 violations; the router was in its third iteration at
the end of this pass, so no database of it was written.

.. list-table:: whole block, first detailed iteration
   :header-rows: 1

   * - figure
     - trunk rules kept (run 31)
     - trunk rules off (run 33)
   * - threads
     - 14, alone
     - 8, beside other runs
   * - elapsed
     - 70.6 min
     - 34.3 min
   * - CPU time
     - 15.4 h
     - 4.3 h
   * - peak memory
     - 37.8 GB
     - 30.7 GB
   * - open violations at 50%, 90%
     - 6,909; 17,903
     - 4,721; 12,838
   * - violations after the iteration
     - 32,096
     - 26,368

The rules took about three quarters of the router's CPU time. After them, the violations are
still mostly M2 end-of-line keep-out (7,341) and recheck markers on M2 and M3 at the cell pins.

Sign-off
--------

The full run (``signoff run signoff/ring_fetcher.toml --record -j 8``, 76 minutes) ended
SIGNOFF FAIL: 19 checks passed, nine failed, six had nothing to judge. Its figures are in
runs/signoff.csv, and each failure has a row in signoff/pending.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause
   * - lock, design, bench, coverage, mutants, size, structure, equiv, gatesim, placement, macros, grid, power, corners, parasitics, constrained, sdc, exceptions, goals
     - pass (gatesim: 24 of 24 runs on the synthesised and the final netlist; power 70.1 mW on the workload)
     -
   * - routing
     - 38 of 42 rule items fail (7,683 M2 end-of-line keep-out markers, 520 V3 and 397 V4 cut spacing, 80 V2 cut shorts, ...)
     - one detailed routing iteration
   * - lvs
     - 1,504 shorts, VDD to VSS among them
     - one detailed routing iteration
   * - drc
     - 13 of 16 rule items fail on 92 sampled windows, most near x 40-50, y 135-145 um
     - one detailed routing iteration
   * - slack
     - setup -7.1 ps at SS (4 endpoints), hold -1.6 ps at FF (one scan input), func and shift
     - no repair after routing
   * - electrical
     - slew over 0.32 ns at 113 pins at SS (worst 0.377 ns), 68 at TT, 89 at FF
     - no repair after routing
   * - clocks
     - clock slew up to 91.6 ps against 60 ps at TT on 117 flip-flop clock pins
     - leaf nets not repaired after routing
   * - ir
     - static drop 2.83% on VDD and 2.44% on VSS against 2%, at the translation cache's macros
     - the grid over the lower-left macros; not yet analysed
   * - crossings
     - the shift-mode entry for the raw resets matched nothing, since shift mode is not searched
     - configuration; the entry was dropped in a95e536, and ``--only crossings`` then passed on the same layout
   * - rtl
     - 9,683 of 17,304 registers and 8 macro inputs not shown equal to the RTL: 523 differ, 12 undecided, the rest unmatched
     - not found; see below

The worst setup path at SS runs from the reorder buffer's ``read_line[0]`` (fanout 30, then an
inverter with fanout 82 and three buffers) through the tag compare to
``u_reorder_buffer.g_macro[3].tag[24]``, whose clock comes through the macro's tag clock gate
76 ps earlier than the launch clock::

    0.5331 ^ u_reorder_buffer.read_line[0]$_SDFFE_PP0P_/CLK (SDFHx4_ASAP7_75t_R)
    0.6571 ^ u_reorder_buffer.read_line[0]$_SDFFE_PP0P_/QN (fanout 30)
    0.7124 v _073365_/Y (INVx13_ASAP7_75t_L, fanout 82)
    1.0619 v place9554/Y (BUFx5_ASAP7_75t_L, fanout 54)
    1.5531 v u_reorder_buffer.g_macro[3].tag[24]$_DFF_P_/D
    1.5989   capture clock at the flip-flop, through u_reorder_buffer.g_macro[3].u_tag_gate
    1.5460   data required time (35 ps uncertainty, 7 ps pessimism removed, 24.9 ps setup)
   -0.0071   slack (VIOLATED)

The worst hold path at FF is a scan shift from ``u_reorder_buffer.g_line[44].tag[36]`` to the
scan input of ``g_line[55].tag[38]``, 1.6 ps short.

The rtl check compares the final netlist with the RTL register by register. Of its points, 523
registers differ outright: the 256-bit row register ``u_queue_context.c_row``, the 64 four-bit
epoch counters and ``b_current_epoch`` and ``b_op`` of the same unit, and
``u_translation_cache.victim``; 9,160 registers depend on those and stay unmatched. The same
final netlist passes every bench run from random starts (gatesim) and is proved equal to the
synthesised netlist (equiv), and the RTL has not changed since the freeze, so the difference
lies between the RTL as the check reads it and the synthesised netlist. The differing
registers of the queue context (``b_op``, ``b_current_epoch``, ``c_row``) sit behind the RTL's
own clock-gate cells (``u_b_gate``, ``u_c_gate``), and the epoch counters' next states read
them. Synthesis reads the RTL with Yosys's own reader, the check with read_slang; for the queue
context the two readings were proved equal (flow/checks/reader_equiv.ys, 2,625 points, 4 s),
and the same script failed on a copy with one comparison inverted, so the readers are not the
cause there. The cause was not found in this pass.

The static drop (signoff's ir/VDD.voltage.csv, the worst cell supply pin in each 20 um square,
in mV against 700 mV) is highest in the lower left, over and beside the four translation-cache
macros (x 49-99, y 9-56 um), and the worst point, 19.8 mV, is the supply pin of way 0 itself::

     y\x     0    20    40    60    80   100   120   140   160   180   200   220   240
     160   1.8   1.6   2.0   3.4   7.3   7.5   4.4   2.2   1.6   1.1   0.8   0.6   0.4
     140   2.2   1.7   2.9   3.2   7.4   7.6   4.3   2.2   1.9   2.1   1.1   0.7   0.6
     120   3.8   3.5   3.7   3.5   2.6   8.6   4.0   4.6   3.2   2.8   2.2   1.6   1.3
     100   4.5   4.2   4.9   4.9   6.8   6.9   7.0   7.4   7.3   4.5   5.1   4.0   3.1
      80   4.3   4.3   5.3   5.5   6.3   6.6   6.0   9.1   8.0   4.4   7.6   4.0   6.2
      60   6.0   6.4  10.7  10.5  10.1   8.3   7.1     -   8.0   6.5     -   6.3   7.2
      40   5.0   6.3  17.8  11.0  17.1   8.4   6.4     -   8.2   6.4     -   5.9   6.1
      20   6.4   7.5   8.5   9.5     -   9.5   7.5   9.8   8.8   5.4   8.2   4.4   3.6
       0   7.4  10.3  19.8  15.1  19.0  11.3   8.5   9.9  10.0   9.9   9.5   4.6   2.6

The bumps lie close by (VDD feed points at x 32.7 and 80.7 um, y 25.7 to 37.7 um), so the drop
is in the grid between M8 and the macros' M4 pins: each 2 mW macro is fed only where the core's
M5 straps cross its pins, and M5 reaches M8 only through the single-cut via rows of the stacks
at the M5 and M8 crossings. Denser straps or more cuts over the macros are the next step; no
change was tried in this pass.

The own checks ran on the final database of this pass: ``make vt-check`` (SLVT 5.93% of 84,454
cells), ``make check-floorplan`` (16 chains of 17,494 scan flip-flops, 1,362 of 4,084 M7 tracks
reserved, supplies, flavours: 0 failures), ``make scan-check`` on 6_final.v (16 chains, longest
1,134 flip-flops, 1,198 bits through each) and ``make xcheck`` all passed.
