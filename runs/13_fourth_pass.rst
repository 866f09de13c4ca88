Fourth pass: memory clocks, hold margins by endpoint class, and the kit update measured
=======================================================================================

The third pass (runs/12_third_pass.rst) failed sign-off only on hold: -7.2 ps at SS on
82 endpoints, the read data of reorder-buffer macros 1 and 3 into their data registers, and
-4.6 ps at FF on 14, the worst on the packet parser's slot data. This pass fixes both classes at
their cause, and measures what the kit update will take from the signed-off database.

Cause
-----

The worst SS path of the third pass, from its sign-off timing report::

    0.4437 ^ clkbuf_memory_4/Y (BUFx12_ASAP7_75t_R)
    0.4465 ^ u_reorder_buffer.g_macro[3].u_sram.u_macro/clk (fakeram7_64x256)
    0.6427 v u_reorder_buffer.g_macro[3].u_sram.u_macro/rd_out[178] (fakeram7_64x256)
    0.6733 v hold12954/Y (BUFx2_ASAP7_75t_R)
    ...
    0.5825 ^ u_reorder_buffer.g_macro[3].u_data_gate.u_icg_1/GCLK (ICGx1_ASAP7_75t_R)
    0.6739 ^ u_reorder_buffer.g_macro[3].data[178]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   -0.0072   slack (VIOLATED)

The macro is clocked from the free-running register tree, one buffer ahead of the registers
near it, while its read data goes into registers behind a clock gate, which are clocked 227 ps
later at SS. The memory's typical-only view gives its read data the same delay at every
corner, so at SS that lead is paid for by hold buffers on the read data. The windows of every
memory, timed by OpenSTA on the third pass's final database with the sign-off parasitics:

=========================  ==============  =============  ==============  ==============
memory                     read setup, SS  read hold, SS  input setup, SS input hold, FF
=========================  ==============  =============  ==============  ==============
queue context              387.8 ps        95.9 ps        346.2 ps        11.6 ps
translation cache ways     373.7-394.8 ps  141.6-152.9    225.9-259.8     26.1-32.4 ps
reorder buffer, macro 0    830.9 ps        24.4 ps        189.4 ps        17.5 ps
reorder buffer, macro 1    806.5 ps        -4.3 ps        200.0 ps        36.0 ps
reorder buffer, macro 2    799.7 ps        34.2 ps        173.4 ps        24.9 ps
reorder buffer, macro 3    735.9 ps        -7.2 ps        184.3 ps        41.5 ps
=========================  ==============  =============  ==============  ==============

The reorder buffer's reads have over 700 ps of setup slack at SS, so their macros need no
early clock, while the queue context and the translation cache, whose reads carry the context
update and the tag compare, keep theirs. The limit on a later clock is the macros' input hold at
FF.

Every hold endpoint under 60 ps was also timed on the third pass's global-routing database
(global-route parasitics) and on its routed database (the flow's extraction), and the change
classed by endpoint:

=====================================================  ======  ==========  ==========  ========
endpoint class                                         corner  endpoints   median      worst 1%
=====================================================  ======  ==========  ==========  ========
memory read data                                       SS      410         -12.1 ps    -18.7 ps
behind a clock gate, launched from another branch      SS      4,310       -1.8 ps     -21.3 ps
behind a clock gate, launched from another branch      FF      10,346      -0.9 ps     -16.2 ps
behind a clock gate, launched from the same branch     FF      4,619       -0.7 ps     -3.6 ps
free-running capture                                   FF      10,129      -1.3 ps     -5.7 ps
=====================================================  ======  ==========  ==========  ========

Every remaining miss of the third pass lay in the first three classes. A gated branch runs on
the signal layers after its gate, and extraction makes it later against the free-running branch
that launches into it than the global-route estimate does.

Changes
-------

Memory clocks (ccc0af8). flow/scripts/clock_memories.tcl feeds the clock buffer of each
reorder-buffer macro through one more buffer of the same size, so those macros are clocked with
the registers around them. The other memories are unchanged.

Hold margins by class (ccc0af8). The hold buffers at the pins after global routing now take
22 ps of margin (``GRT_HOLD_MARGIN_MEMORY``) on memory read data and 14 ps
(``GRT_HOLD_MARGIN_GATED``) on registers behind a clock gate that take data from another branch
of the tree, and 10 ps elsewhere. A branch is found by walking each clock pin's tree up to its
clock gate or clock port. Applied to the third pass, the 14 ps margin would have left three
endpoints within a picosecond of zero.

Trial at global routing (run 49)
--------------------------------

The clock tree and global routing stages ran again on the third pass's placed database.
The hold repair after the tree needed 5,033 buffers against 5,202, and the hook at global
routing reported (5_1_grt.log)::

    [INFO FLW-0972] Hold round 1: 1944 pins short of a 14 ps margin.
    [INFO FLW-0972] Hold round 1: 177 pins short of a 22 ps margin.
    [INFO FLW-0972] Hold round 1: 146 pins short of a 10 ps margin.
    [INFO FLW-0971] Hold round 1: 2511 buffers in front of 2267 pins.
    [INFO FLW-0971] Hold round 2: 16 buffers in front of 16 pins.

.. list-table::
   :header-rows: 1

   * - figure, global-route parasitics
     - third pass
     - trial
   * - worst setup slack, SS
     - +20.1 ps
     - +20.3 ps
   * - worst hold slack over both corners
     - +9.3 ps
     - +10.0 ps
   * - reorder-buffer read hold at SS, worst of the four macros
     - 9.3 to 42.7 ps
     - 25.7 to 69.6 ps
   * - reorder-buffer input hold at FF, worst of the four macros
     - 28.3 to 41.9 ps
     - 12.0 to 24.6 ps
   * - cells, hold buffers
     - 83,320, 6,323
     - 84,575, 7,587
   * - overflow
     - 0
     - 0

Setup did not move, unlike the blanket 20 ps margin of run 48 (-33.8 ps).

Kit update measured on the third pass (runs 50 and 51)
------------------------------------------------------

``make kit-update`` (0ab1508) wrote the updated kit into build/kit_update and checked it against
the installed one: 3,690 coupling and fringe capacitances of M2 to M7 in the extraction rules
and 8 placement capacitances at exactly 110%, every other value unchanged, and the banned
masters all present in the kit's LEF and Liberty. ``make kit-update-selftest`` failed each of
seven spoiled copies as it must. The banned list then held 171 masters; a later change of the
same commit series adds the compound and-or-invert cells A2O1A1O1Ixp25 and O2A1O1Ixp5 in SLVT
(173), which the third pass does not use.

The sign-off command timed the third pass's final database with every corner given the scaled
rules (``rcx`` on ``[[corner]]`` in a configuration outside the repository, ``--only
slack,clocks,electrical -j 2``, 80 minutes). Summed over all 84,169 nets, the SS extraction's
capacitance rose from 128.03 to 140.84 pF. The figures against the third pass's own sign-off
run (installed rules):

=========================  ===========  ===========
figure                     installed    scaled
=========================  ===========  ===========
setup at SS, func          +31.3 ps     +0.1 ps
setup at SS, shift         +424.5 ps    +399.5 ps
hold at SS                 -7.2 ps, 82  -16.5 ps, 94
hold at TT                 +3.4 ps      -0.1 ps, 1
hold at FF                 -4.6 ps, 14  -8.3 ps, 29
data slew at SS            0.3133 ns    0.3418 ns, 4 pins over 0.32
clock slew at TT           59.2 ps      63.5 ps, 3 pins over 60
port skew at SS, clk_core  51.8 ps      50.2 ps
capacitance, worst         11.6 fF      12.7 fF (limit 23.0)
=========================  ===========  ===========

The database holds 184 banned instances, the same count in the database, the final netlist and
the GDS: 27 HB4xp67_ASAP7_75t_R hold buffers, which the repair after the clock tree placed
although ``DONT_USE_CELLS`` names ``*xp*``, and 157 SLVT and-or-invert and or-and-invert cells
(100 AOI21x1, 30 OAI21x1, 9 AOI22x1, 7 AOI211x1, 7 OAI22x1, 4 AOI221x1). Swapped in the timer on
the scaled parasitics, the SLVT cells to LVT on the same footprint and the HB4xp67 to BUFx2,
setup at SS fell from +0.1 to -6.2 ps and hold at FF from -8.3 to -15.8 ps (run 51). The
margins that follow are in the plan, section Kit update margins.

Detailed routing and the final database (runs 52 to 54)
-------------------------------------------------------

The trial's global-routing database went on through detailed routing, the repair stage (off,
so extraction and fill only) and the final report and GDS, by ``make final`` in a clone of
10e1278 beside a copy of the locked limits, whose earlier stages' stamps matched (run 52).
Detailed routing took 108.5 minutes (15.6 CPU hours, 34.3 GB peak) with a CI rehearsal and
the trials beside it, and converged (5_2_route.log, violations after each iteration: 25,571,
3,151, 1,837, 26, 2, 2, 0). Global routing had no overflow; the usage by layer did not move
from the third pass by more than 0.3 points.

The first ``signoff run --record -j 12`` (run 53) was stopped after its first ten checks by a
10 GB memory limit that its shell had taken over from a trial's control group, and gave no
verdict. The second (run 54), in the same clone at a2cfafa, compared the lock and ended
**SIGNOFF FAIL**: 25 checks passed, clocks and electrical failed, and slack stayed open. The
own checks passed: ``xcheck``, ``vt-check`` (SLVT 4.76% of 84,575 cells), ``scan-check`` (16
chains, 1,193 bits through each) and ``check-floorplan`` (0 failures).

.. list-table::
   :header-rows: 1

   * - check
     - third pass (run 45, 03c28e7)
     - fourth pass (run 54)
   * - hold at SS
     - -7.2 ps, 82 endpoints
     - +1.1 ps
   * - hold at FF
     - -4.6 ps, 14 endpoints
     - -1.8 ps, 5 endpoints (6.1 ps in all)
   * - hold at TT
     - +3.4 ps
     - -0.01 ps, 1 endpoint
   * - setup at SS (func)
     - +31.3 ps
     - +19.6 ps
   * - data slew
     - 0.3133 ns at SS
     - 0.3216 ns at FF, 9 pins over 0.32 ns
   * - clock slew at TT
     - 59.2 ps
     - 84.8 ps, 3 pins over 60 ps
   * - port skew at SS, clk_core
     - 51.8 ps
     - 51.3 ps
   * - cells, utilization
     - 83,320, 55%
     - 84,575, 55.0%
   * - IR drop, power
     - 1.57%, 67.6 mW
     - 1.57%, 67.6 mW

The tools' own lines::

    OPEN  slack        32 of 36 items passed, 533 s
            fail hold/func/FF: -0.001816 ns (at least 0), u_doorbell_config.cmd_payload[3]$_DFFE_PP_/QN
              to u_doorbell_config.g_wptr[48].value[3]$_DFF_P_/D; 5 of 36805 endpoints miss, by 0.006061 ns in all
            fail hold/func/TT: -1e-05 ns (at least 0), u_packet_parser.p_data[121]$_DFFE_PP_/QN
              to u_packet_parser.g_slot[11].slot_data[25]$_DFF_P_/D; 1 of 36805 endpoints miss
    FAIL  electrical   11 of 13 items passed, 513 s
            fail slew/func/FF: 9 pins over; worst _092953_/B 0.3216 ns (at most 0.32)
    FAIL  clocks       14 of 16 items passed, 2303 s
            fail slew/func/TT: 84.799 ps (at most 60), u_packet_parser.g_slot[9].slot_data[12]$_DFF_P_/CLK;
              3 of 17424 pins over

Hold. Both classes of the third pass are gone: no read of a reorder-buffer macro is among the
ten worst SS endpoints, whose worst (+1.1 ps) is a parser slot register, and the five FF misses (-1.8 to -0.3 ps) are registers behind a clock gate that take data
from another branch, which kept the 14 ps margin at global routing and lost 16 ps or more.

Setup. The worst path is the same in both passes, the reorder buffer's 128:1 tag multiplexer
from ``u_reorder_buffer.read_line[0]`` into ``g_macro[0].tag[29]``, and its data path is 15.7 ps
slower: the 1,264 more hold buffers moved cells along its four placement buffers of fanout 34
to 48. The 30 ps floor kept for the kit update is therefore not kept (plan, section Kit update
margins, asks for 38 ps).

Clock slew. Two registers of the parser's slot 9 (``slot_data[11]`` and ``[12]``) stand about
38 um from their leaf buffer, whose other six loads lie within 17 um of it, and their leaf net
has 20.5 fF of wire. A third pin, ``u_reorder_buffer.g_macro[3].data[120]``, is at 62.1 ps.

Data slew. The nine pins share one net, driven by ``place10463`` (BUFx10 in LVT), 1.6 ps over
the limit at FF, where the SDC limit of 0.32 ns binds and the Liberty limits do not.

Vt swaps on the routed database (run 55)
----------------------------------------

RVT, LVT and SLVT versions of an ASAP7 cell share footprint and pins, so a swap needs no new
wire. In the timer, on the sign-off parasitics of run 54, the slew driver went from LVT to
SLVT and the clock leaves of the five FF endpoints from RVT to LVT, so that they are clocked
earlier. Hold at FF rose from -1.8 to +0.1 ps, and the worst endpoint moved to a scan input
downstream of a faster leaf (``u_reorder_buffer.g_line[90].tag[21]/SI``); with that leaf swapped
too it was +0.7 ps. Hold at TT rose to +5.5 ps and at SS to +4.0 ps, setup did not move at any
corner, and no pin stayed over the slew limit. The clock slew of the slot 9 leaf, whose wire
dominates, fell only from 84.8 to 81.5 ps with an SLVT driver, while ``g_macro[3].data[120]`` fell
from 62.1 to 56.2 ps.

The repair stage now makes these swaps itself after extraction, in up to three rounds
(12e0634, 2ec12c7): slew drivers over their limit, and the clock leaves of endpoints under
1 ps of hold at either corner, with the flow's constraints (scan enable free). ``make final``
with it ran on run 52's routed database in the same clone, in 26 minutes (run 59). Its first
run stopped on an instance name with bracket escapes, which 2ec12c7 fixed. The stage's log
(5_2_eco.log)::

    [INFO FLW-0968] Round 1, slew: place10463 BUFx10_ASAP7_75t_L to BUFx10_ASAP7_75t_SL.
    [INFO FLW-0968] Round 1, hold: clkbuf_1_1__f_u_doorbell_config.g_wptr[48].u_wptr_gate.gated_clk BUFx12_ASAP7_75t_R to BUFx12_ASAP7_75t_L.
    ...
    [INFO FLW-0969] 9 cells swapped to a faster Vt.
    [INFO FLW-0965] After the Vt swaps, slow corner: worst setup slack 19.6, worst hold slack 4.0.
    [INFO FLW-0965] After the Vt swaps, fast corner: worst setup slack 244.9, worst hold slack 1.2.

The second round found nothing left under the margin, and no pin was over its slew limit at
SS or FF after the swaps. The final report of the filled database gives setup +19.6 ps and hold
+1.2 ps over both corners.

``signoff run --only lock,parasitics,slack,electrical -j 12`` on that database, in this
repository at 4ee3c7f (run 60, 7 minutes), passed the lock, extraction, every timing item and
every electrical item, and failed slack and electrical only on their pending rows, which were
then removed::

    FAIL  electrical   13 of 14 items passed, 415 s
            fail pending/*: nothing fails under the pending row ring_fetcher:electrical: remove the row
    FAIL  slack        36 of 37 items passed, 427 s
            fail pending/*: nothing fails under the pending row ring_fetcher:slack: remove the row

=====================  ==================  ==================
figure                 run 54              run 60
=====================  ==================  ==================
hold at SS             +1.1 ps             +4.0 ps
hold at TT             -0.01 ps, 1         +5.5 ps
hold at FF             -1.8 ps, 5          +1.2 ps
setup at SS (func)     +19.6 ps            +19.6 ps
data slew, worst       0.3216 ns at FF     0.3188 ns at FF
=====================  ==================  ==================

The clocks check was not run on this database. The clock slew of the slot 9 leaf is unchanged
by the swaps, so it is still expected to fail there, and its pending row stays. That leaf needs
a buffer and new wire, which the swaps cannot give.

Repair with new wires (runs 56 and 57)
--------------------------------------

Detailed routing of a repaired block was taken apart first. The router cuts the block into
about 2,700 tiles of 7 by 7 gcells and works them in four batches. In its first three
iterations it skips no tile, even when the database already holds wires (nets that keep their
wires are only not queued again), every tile loads every shape in it, and a finished tile keeps
its shapes until its batch ends. Memory therefore follows a quarter of the block, whatever is
left to route: about 1 GB for each percent of the first iteration, and 14.6 GB at 10% with only
1,814 open wires. The repair session's own timing data and parasitics are a fixed 3.1 GB.

flow/scripts/eco_route.tcl therefore routes the repair's nets in scratch sessions of their own
windows, a net's pins and guides with two gcells around them, with the wires of nearby nets
held as special wires, and copies the new wires back. On the third pass's routed database the
repair (hold at both corners, slew) changed 163 cells (4 resized, 24 slew and 135 hold buffers)
and 334 nets, about 5 minutes, and the session's estimate after it was +5.0 ps of hold at SS
and +3.1 ps at FF. Through ``make eco`` with ``ECO_REPAIR=1`` (run 56), five of eleven groups of
up to 3,000 gcells routed in 26 minutes (3.2 to 4.7 GB each), and the sixth was stopped by a
9 GB limit at 70% of its first iteration. Outside make, a dense group of 38 nets left 118
violations after the first iteration, and its second iteration did not finish in 12 minutes.
``check_drc`` around copied-back wires then found markers that the scratch router had not
reported: nets that only passed through a window had been dropped with the instances outside
it. With those nets held, 47 nets routed without violations in two rounds (8 minutes, 2.2 GB),
and ``check_drc`` still found 30 markers in that box against 11 on the routed database, 13 of
them on no rerouted net. The stage stays off (``ECO_REPAIR = 0``).

A patch of 3,000 buffers and inverters each resized one drive up (run 57) touches 5,785 nets
whose windows cover 86% of the block, about 318 groups, or some 26 hours at five minutes a
group. It was built (1 minute 18, 2.0 GB) but not routed. The kit-update ECO cannot go through
windows at that size.

CI (run 58)
-----------

``make ci`` now runs the steps on the RTL (design, bench, coverage and mutants by the sign-off
command, and the four-state check with its self-test) beside the flow's lane (synthesis to
global placement, the constraint, floorplan, early and SLVT checks). From a clean clone of
a2cfafa with an empty HOME and ``NUM_CORES=3``, beside detailed routing, it printed ``12 passed,
0 failed`` in 67 minutes 45 seconds; the RTL lane took 14 minutes. The flow lane is the time,
and most of it is global placement of 73,697 cells.

Not run or not checked
----------------------

The fourth pass's database was not extracted with the scaled rules of the kit update. The
database with the swaps (run 59) has not been through a sign-off run, and its hand-off views
were not written. The cause of the slot 9 leaf's spread is in the clock tree's clustering: its
two far registers sat 46 um from the leaf buffer already after the tree was built, in the third
pass as in this one, and only this pass's routing of that leaf broke the limit. The leaf move
after the tree puts a buffer at the centre of its registers, which a spread cluster defeats.
