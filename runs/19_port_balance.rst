Port clock balance, hold buffers and clock-pin slew on the routed database
==========================================================================

Run 117 left both levels short of sign-off on slack and clocks (runs/18_rtl_mends.rst). These
runs take run 117's stages through detailed routing as they were (their inputs did not change)
and rebuild the repair stage and everything after it.

Cause
-----

The port budgets count from the mean clock arrival of all ``clk_core`` registers, and sign-off
holds every port register within 57.1 ps of it. A scratch measurement on run 117's final
database (late arrivals at SS, extracted wires) put the dispatch registers behind two of the
four copies of the parser's output gate (``u_packet_parser.u_out_gate.u_icg`` and ``u_icg_1``)
50 to 86 ps before the mean, and two address registers on ``clkbuf_leaf_32_clk_core_regs``
62 ps after it. That leaf hangs 80 um from its parent buffer, and its stage took 118 ps at SS.
The tree builder balances gated branches only coarsely, and the copies of one gate came out
with subtrees of different depth.

The hold miss at ``u_doorbell_config.g_wptr[18].value[8]/SI`` is a scan input fed straight from
a register. The repair stage had only clock-leaf swaps for it, and the leaf was already SLVT.

Fix
---

A balance step now runs on the extracted routed database before the repair stage
(``flow/scripts/eco_balance.tcl``, doc/plan.rst, Clock trees). Late port registers get a
faster clock leaf, or the nearest buffer above it. A gate whose port registers are on average
more than 40 ps early gets BUFx4 delay buffers on its output until the earliest is within
40 ps. Endpoints that are then under 3 ps of hold get BUFx2 hold buffers at their pins, which
also covers the scan input that run 117 missed. The new cells are placed with the rest locked,
their nets are routed in windows, and the database is extracted again before the repair
stage. The repair stage and the kit-update ECO also give a faster driver to any register clock
pin over 68 ps of slew at SS, and a hold swap passes from an SLVT leaf to the buffer above it.

::

  [INFO FLW-0940] Before the balance: 707 port registers, mean of all registers 609.0 ps at SS; earliest u_packet_parser.disp_data\[128\]$_DFF_P_ -85.9 ps, latest u_fetch_engine.ar_address\[8\]$_DFFE_PP_ +61.7 ps; 143 more than 40 ps from the mean.
  [INFO FLW-0941] Gate u_packet_parser.u_out_gate.u_icg: delay buffer 2 on its output; its 66 port registers now -17.4 ps from the mean on average, the earliest -27.2 ps.
  [INFO FLW-0941] Gate u_packet_parser.u_out_gate.u_icg_1: delay buffer 1 on its output; its 67 port registers now -26.2 ps from the mean on average, the earliest -28.0 ps.
  [INFO FLW-0940] After the balance: 707 port registers, mean of all registers 609.2 ps at SS; earliest u_packet_parser.disp_data\[45\]$_DFF_P_ -29.0 ps, latest u_fetch_engine.beat_last$_DFF_P_ +37.0 ps; 0 more than 40 ps from the mean.
  [INFO FLW-0944] 3 delay buffers on clock gates, 6 clock buffers to a faster Vt, 113 hold buffers.
  [INFO FLW-0968] 226 nets routed in 2 rounds, 0 left in violation or open.
  [INFO FLW-0973] Round 1, clock slew: 75.1 ps at u_fetch_engine.rob_write_data[152]$_DFF_P_/CLK; clkbuf_4_14__f_clk_core_regs BUFx12_ASAP7_75t_R to BUFx12_ASAP7_75t_L.

Of the 113 hold buffers, 101 came in the first round and 12 in the second. 64 went on scan
inputs; most of the others are on the D pins of the delayed dispatch registers and on input
port paths of the read data. The extracted database before the repair had 4.3 ps of hold at
SS and 1.5 ps at FF, against 1.3 and -6.2 ps before the balance.

Runs
----

- Run 119, three trials of the balance on run 117's routed database, stopped or discarded. The
  first matched the timer's escaped instance names against the database's and found only 12
  port registers. The second swapped leaves while incremental global routing was open, which
  dropped the swapped leaves' wires, and the extracted database had -28.7 ps of hold at FF.
  The third added delay buffers until a gate's average passed the mean, put three on one gate
  and needed hold buffers for up to 47 ps. The step now swaps first and stops at the earliest
  register.
- Run 120, ``make final NUM_CORES=8`` at 6fec5a9 on run 117's work folder: the stages through
  detailed routing stayed as run 117 built them, and the repair stage (with the balance) and the
  final stage ran again. Setup +38.9 ps at SS and hold +1.5 ps at FF in the flow's report.
- Run 121, ``signoff run signoff/ring_fetcher.toml --record -j 6`` on run 120's database:
  **SIGNOFF FAIL**, 24 passed. Slack and clocks pass, and sign-off asks for their pending rows
  to go. Routing and drc fail on corner spacing beside the balance's nets (below).
- Run 122, ``make kit-eco NUM_CORES=8`` and ``signoff run signoff/ring_fetcher_eco.toml --record
  -j 6`` beside run 121: the kit-update ECO passed with its banned-master check (336 banned
  cells swapped on their footprint, 11 Vt swaps for slew and hold and 81 for setup, setup +5.3 ps at SS and hold
  +1.2 ps at FF in its own report). Sign-off: **SIGNOFF FAIL**, slack passes (sign-off asks for
  its pending row to go), routing and drc fail on the same markers as run 121, and clocks fails
  on port skew at SS (below).
- Run 123, the own checks of both levels on runs 120 and 122 at ``NUM_CORES=1``: ``xcheck``,
  ``vt-check``, ``scan-check`` and ``check-floorplan`` of both, and ``check-banned`` with its
  self-test on the ECO'd block, all pass.
- Run 124, ``make final NUM_CORES=8`` at 7dd7dcf (the router's check after the balance's
  routing). It stopped in the balance step with ``[ERROR STA-0341] incomplete command at end of
  file``: the script file was rewritten for the next change while the session was still reading
  it. The check after the balance has therefore not run.
- Run 126, ``drt::check_drc`` over the whole die of run 120's final database in a session of its
  own (``flow/scripts/eco_check.tcl``, 8 threads, about 9 minutes): 861 markers, among them
  each of the 9 that sign-off's routing check reports (76 corner-spacing markers in all). The
  rest come from the checker's tiles, as on run 97. Each of the 9 lies between two nets of which at least one
  connects to a buffer that the balance added, so the loop of 7dd7dcf, which routes again only
  the nets that the balance routed, would take up all 9.
- Run 127, ``make eco NUM_CORES=8`` at 1f18cf0 (the repair stage with 7dd7dcf and b247446),
  stopped in the balance step before landing. Its measure now gives sign-off's numbers: the
  mean at SS 569.8 ps (sign-off 569.7 ps on run 117) and the earliest port register 80.6 ps
  before it (sign-off 80.5 ps). It still found 707 port registers, so the walk back from the
  outputs adds none, and the reorder buffer's tag registers that sign-off counts are not among
  them; how sign-off reaches those 30 registers from a port was not traced.
- Run 125, ``.ci/run`` from a clean clone of 6fec5a9 with an empty HOME at ``NUM_CORES=4``,
  beside runs 121 to 124: ``14 passed, 0 failed`` in 42 minutes. Bench, coverage and mutants
  passed with case ``keep_hold``.

Results of run 121
------------------

::

  PASS  slack        36 of 37 items passed (fail pending/*: nothing fails under the pending row ring_fetcher:slack: remove the row)
  PASS  clocks       16 of 17 items passed (fail pending/*: nothing fails under the pending row ring_fetcher:clocks: remove the row)
  FAIL  routing      5 of 7 items passed
        fail rules/Corner_Spacing/M2: 4 in .../routing/violations.txt: _002651_ and _002660_ at 91.829 58.797 um, _005609_ and net11330 at 29.549 134.253 um, ...
        fail rules/Corner_Spacing/M3: 5 in .../routing/violations.txt: _002660_ and _024466_ at 91.791 58.794 um, ...
  FAIL  drc          3 of 5 items passed
        fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (29.55, 134.25) in ring_fetcher; stock blocks have none
        fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (231.62, 151.53) in ring_fetcher; stock blocks have none

The slack and clocks lines are sign-off's own, as failed items of its pending check; every
timing item in them passed.

.. list-table:: ``ring_fetcher``, before and after the balance
   :header-rows: 1

   * - figure
     - run 117 (e2c3def)
     - run 121 (6fec5a9)
   * - setup at SS, TT, FF
     - +39.1, +174.6, +231.8 ps
     - +38.9, +174.6, +231.8 ps
   * - hold at SS, TT, FF
     - +1.2, +5.8, -0.97 ps
     - +4.3, +6.0, +1.4 ps
   * - clk_core port skew at SS, TT, FF
     - 80.5, 49.8, 33.9 ps
     - 55.3, 35.4, 33.0 ps
   * - clock slew at TT
     - 58.2 ps
     - 53.8 ps
   * - placed cells
     - 86,529
     - 86,645
   * - router violations, DRC
     - 0, 0
     - 9, 2 (corner spacing)
   * - control mutants
     - 90.0%
     - 100% (bench case ``keep_hold``, db50809)

The worst port register is now late, ``u_reorder_buffer.g_line[108].tag[16]`` at 55.3 ps after
the mean at SS, with 1.8 ps to spare. The balance step had not counted it as a port register:
it took the outputs' registers from the timer, which gives one path for each output, and the
reorder buffer's tag registers reach the address port through muxes (707 port registers found
against sign-off's 737). On the kit-updated block (run 122) the same register is 60.1 ps late:

::

  FAIL  clocks
        fail port_skew/func/SS/clk_core: 0.060146 ns (at most 0.0571), u_reorder_buffer.g_line[108].tag[16]$_DFF_P_/CLK at 0.6459, mean 0.5858; 2 of 737 port registers over

From b247446 the balance finds the outputs' registers by walking the netlist back from each
data output, and measures the arrivals that the port budgets use (midway between early and
late, over every register of the clock). Run 127 shows the measure equal to sign-off's, but
the walk found no more port registers than the timer did, so the tag registers are still not
counted.

.. list-table:: ``ring_fetcher_eco``, runs 117 and 122
   :header-rows: 1

   * - figure
     - run 117 (e2c3def)
     - run 122 (6fec5a9)
   * - setup at SS, TT, FF
     - +5.7, +165.0, +224.0 ps
     - +5.3, +165.0, +223.9 ps
   * - hold at SS, TT, FF
     - +4.0, +6.5, -0.60 ps
     - +5.9, +6.3, +1.2 ps
   * - clk_core port skew at SS, TT, FF
     - 80.6 ps at SS
     - 60.1, 38.5, 34.5 ps
   * - clock slew at TT
     - 61.9 ps
     - 54.5 ps
   * - static IR drop, power
     - 1.57%, 68.1 mW
     - 1.57%, 68.1 mW

Corner spacing
--------------

The window sessions route the new nets with every other net's wires held as special wires,
and their router does not check corner spacing against those. The kit-update ECO already
checks its rerouted nets with the router's own checker and routes again around each marker
(run 76); the balance stage had no such check. That check is now shared (``eco_check_windows``
in ``flow/scripts/eco_patch.tcl``) and runs after the balance's routing.

What failed or went unchecked
-----------------------------

- Routing and drc on both levels at 6fec5a9, and port skew at SS on ``ring_fetcher_eco``, as
  above; they stand in signoff/pending. Neither level is signed off.
- The router's check after the balance (7dd7dcf) has not been run to its end, nor has any
  stage after it. The balance's measure (b247446) was seen to match sign-off's in run 127; its
  port-register set still misses sign-off's 30 others, among them the tag register over the
  limit on ``ring_fetcher_eco``.
- Port skew at SS on ``ring_fetcher`` passes with 1.8 ps to spare.
- ``signoff run --release`` was not run.
- Release 1.1's layout ECO was not run on this database.
