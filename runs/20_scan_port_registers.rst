Scan chain port registers and the router's check in boxes
=========================================================

Runs 120 to 127 (runs/19_port_balance.rst) left both levels short of sign-off: 9 corner-spacing
markers beside nets that the port clock balance had rerouted, and on the kit-updated block a
reorder-buffer tag register 60.1 ps after the mean clock arrival at SS, against 57.1 ps. These
runs take run 117's stages through detailed routing as they were (their inputs did not change)
and rebuild the repair stage and everything after it.

Cause
-----

The register over the limit, ``u_reorder_buffer.g_line[108].tag[16]``, is the first register of
scan chain 9. Sign-off's timing paths of the functional mode at SS show it as the endpoint of a
path from ``scan_in[9]``, and ``g_line[70].tag[16]`` as the start of a path to ``scan_out[11]``:
``flow/constraints/func.sdc`` gives the scan inputs and outputs port budgets (571 ps against the
mean clock arrival), so the chains' first and last registers are port registers. The balance
step left every port whose name starts with ``scan_`` out of its data ports, and so counted 707
port registers where sign-off counts 737. Its walk back from the outputs was not the gap: the
tag registers do not reach the address port.

The router's check after the balance (7dd7dcf) ran over one box, the bounding box of all the
nets that the balance had rerouted. Those nets lie all over the die, and ``drt::check_drc`` over
that box was killed by the kernel at 42 GB (run 128).

Fix
---

- 3c679b7: the balance's data ports leave out only clocks, resets and ``scan_en``. Run 128 then
  found 737 port registers, as sign-off does, and the tag register at +55.4 ps got a faster
  clock buffer in two rounds.
- db9427e: the check covers each rerouted net's guide box, widened by a gcell, with overlapping
  boxes joined where the joint box is no larger than the two; the boxes' reports are joined,
  and a box without a report fails the check (``eco_check_boxes`` in
  ``flow/scripts/eco_patch.tcl``, ``flow/scripts/eco_check.tcl``). The kit-update ECO uses the
  same check.

Runs
----

- Run 128, ``make final NUM_CORES=8`` at 3c679b7 on run 117's work folder: the balance found
  737 port registers and balanced them, then stopped when its check session was killed for
  memory (42 GB resident; ``[ERROR FLW-1010]``).
- Run 129, ``drt::check_drc`` trials on run 128's routed database (``5_2_eco_balance_check_1.odb``)
  at 4 threads: boxes of 90 x 60 um took 16 to 20 GB and 2.5 to 3.5 minutes each, and three such
  boxes checked in one session gave the same markers as each in a session of its own (79 and
  153). The 50 boxes of the new cells' nets (14,765 gcells of 130,988) took 4.0 GB and 7
  minutes and gave 65 markers.
- Run 130, ``make final NUM_CORES=8`` at db9427e on the same work folder: the balance, its
  routing, two checks, the repair stage and the final stage. Setup +38.9 ps at SS and hold
  +1.5 ps at FF in the flow's final report.
- Run 131, ``.ci/run`` from a clean clone of db9427e with an empty HOME at ``NUM_CORES=4``,
  beside run 130: ``14 passed, 0 failed`` in 48 minutes.
- Run 132, ``signoff run signoff/ring_fetcher.toml --record -j 6`` on run 130's database:
  **SIGNOFF FAIL**, 26 passed; routing and drc failed only because their pending rows had
  nothing under them (sign-off asks for the rows to go), with 0 router violations and 0 DRC
  violations.
- Run 133, ``make kit-eco NUM_CORES=8`` on run 130's database: 336 banned cells swapped on their
  footprint, 11 Vt swaps for slew and hold and 81 for setup, no new cells; setup +5.3 ps at SS
  and hold +1.2 ps at FF in its own report; the banned-master check passed.
- Run 134, ``signoff run signoff/ring_fetcher_eco.toml --record -j 6`` on run 133's database,
  stopped after 47 minutes: slack passed, and routing and clocks failed only because their
  pending rows had nothing under them. The three rows of ``ring_fetcher_eco`` were then taken
  out and the run started again as run 137.
- Run 135, the own checks of both levels on runs 130 and 133 at ``NUM_CORES=2``: ``xcheck``, ``vt-check``, ``scan-check``
  and ``check-floorplan`` of both, and ``check-banned`` with its self-test on the ECO'd block:
  9 of 9 pass (SLVT 6.62% and 6.26% of 86,644 cells; 16 chains, 1,193 bits through each;
  1,362 of 4,084 M7 tracks reserved; no banned master in 86,653 netlist instances or the GDS).
- Run 136, ``signoff run signoff/ring_fetcher.toml --record -j 6`` on run 130's database with the
  rows of ``ring_fetcher`` taken out: **SIGNOFF PASS**, 28 passed, 6 not
  applicable (frozen, antenna, rebuilt, levels, faults, record).
- Run 137, ``signoff run signoff/ring_fetcher_eco.toml --record -j 6`` on run 133's database with
  the rows of ``ring_fetcher_eco`` taken out, beside run 136: **SIGNOFF PASS**, 29 passed, 5 not
  applicable (antenna, rebuilt, levels, faults, record).

The balance (run 130)
---------------------

::

  [INFO FLW-0940] Before the balance: 737 port registers, mean of all registers 569.8 ps at SS; earliest u_packet_parser.disp_data\[128\]$_DFF_P_ -80.6 ps, latest u_fetch_engine.ar_address\[8\]$_DFFE_PP_ +59.3 ps; 146 more than 40 ps from the mean.
  [INFO FLW-0942] Round 1: u_reorder_buffer.g_line\[108\].tag\[16\]$_DFF_P_ is +55.4 ps from the mean; clock buffer clkbuf_2_1__f_u_reorder_buffer.g_line[108].tag_clk BUFx12_ASAP7_75t_R to BUFx12_ASAP7_75t_L.
  [INFO FLW-0942] Round 2: u_reorder_buffer.g_line\[108\].tag\[16\]$_DFF_P_ is +43.7 ps from the mean; clock buffer clkbuf_2_1__f_u_reorder_buffer.g_line[108].tag_clk BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL.
  [INFO FLW-0940] After the balance: 737 port registers, mean of all registers 569.9 ps at SS; earliest u_queue_context.b_level\[0\]$_DFF_P_ -29.7 ps, latest u_fetch_engine.ar_address\[8\]$_DFFE_PP_ +39.5 ps; 0 more than 40 ps from the mean.
  [INFO FLW-0944] 3 delay buffers on clock gates, 10 clock buffers to a faster Vt, 112 hold buffers.
  [INFO FLW-0968] 224 nets routed in 2 rounds, 0 left in violation or open.
  [INFO FLW-1011] Check 1 of the rerouted nets in 52 boxes of 14808 gcells in all.
  [INFO FLW-1005] Check 1 of the rerouted nets: 64 markers in the box, 5 between a rerouted net and another net: Corner Spacing on M3 at 9.0900 119.4080 (_005609_ and _005669_); Corner Spacing on M2 at 29.5480 134.2440 (_005609_ and net11330); Corner Spacing on M2 at 8.0200 41.4000 (_006633_ and net15924); Corner Spacing on M3 at 231.6060 151.5290 (clknet_2_3__leaf_u_reorder_buffer.g_line[117].tag_clk and net16390); Corner Spacing on M2 at 235.0360 103.7340 (net9592 and net15692).
  [INFO FLW-1009] Routing _005609_, net15924, net16390, net15692 again with 5 obstructions at the markers.
  [INFO FLW-1005] Check 2 of the rerouted nets: 59 markers in the box, 0 between a rerouted net and another net.

Two of the five markers of check 1 are at the places of run 121's M2.S.6 and M3.S.6 DRC
violations (29.55 134.25 and 231.62 151.53 um). The other markers in the boxes lie among nets
that the balance did not reroute; sign-off's routing check finds none of them (below), as on
run 97, where such markers came from the checker's tiles.

Results
-------

::

  SIGNOFF PASS ring_fetcher: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
        note: the deck ran on 92 of the die's 459 windows; --seed draws others
        note: 38721 markers lie in 14 rules that stock blocks break too, and are not judged
  PASS  clocks       16 of 16 items passed
  SIGNOFF PASS ring_fetcher_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  PASS  drc          3 of 3 items passed
        note: the deck ran on 92 of the die's 459 windows; --seed draws others

.. list-table:: Both levels, runs 121 and 122 (6fec5a9) against runs 136 and 137 (db9427e)
   :header-rows: 1

   * - figure
     - ``ring_fetcher``, run 121
     - ``ring_fetcher``, run 136
     - ``ring_fetcher_eco``, run 122
     - ``ring_fetcher_eco``, run 137
   * - setup at SS, TT, FF
     - +38.9, +174.6, +231.8 ps
     - +38.9, +175.1, +231.8 ps
     - +5.3, +165.0, +223.9 ps
     - +5.3, +162.8, +224.4 ps
   * - hold at SS, TT, FF
     - +4.3, +6.0, +1.4 ps
     - +4.3, +6.5, +1.4 ps
     - +5.9, +6.3, +1.2 ps
     - +4.2, +4.1, +1.2 ps
   * - clk_core port skew at SS, TT, FF
     - 55.3, 35.4, 33.0 ps
     - 39.6, 31.5, 33.0 ps
     - 60.1, 38.5, 34.5 ps
     - 43.2, 33.2, 34.5 ps
   * - clock slew at TT
     - 53.8 ps
     - 53.8 ps
     - 54.5 ps
     - 54.5 ps
   * - router violations, DRC
     - 9, 2
     - 0, 0
     - 9, 2
     - 0, 0
   * - static IR drop, power
     - 1.57%, 67.7 mW
     - 1.57%, 67.7 mW
     - 1.57%, 68.1 mW
     - 1.57%, 68.1 mW
   * - cells
     - 86,645 placed
     - 86,644 placed
     - 86,654 instances
     - 86,653 instances

At SS the latest port register of ``ring_fetcher`` is now ``u_fetch_engine.ar_address[8]``,
39.6 ps after the mean of 569.8 ps, which the balance measured at +39.5 ps. On the kit-updated
block the latest is ``u_reorder_buffer.g_line[96].tag[25]``, 43.2 ps after the mean of
585.8 ps: the update's 10% wire capacitance took the 40 ps target's margin up as planned, and
left 13.9 ps of the 57.1 ps limit.

What failed or went unchecked
-----------------------------

- ``make signoff`` was not run from a clean clone at this commit: the databases come from run
  117's work folder (its stages through detailed routing, whose inputs have not changed since
  e2c3def), with the repair stage and everything after it built again here.
- Sign-off's drc ran the deck on 92 of the die's 459 windows, as it draws them; the rest of the
  die was not checked by the deck in these runs.
- ``make views`` was not run on these databases, and ``signoff run --release`` was not run.
- Release 1.1's layout ECO was not run on this database.

The pictures runs/routed.png and runs/routed_eco.png are of runs 130 and 133 (``make
picture-routed``, ``make picture-eco``).
