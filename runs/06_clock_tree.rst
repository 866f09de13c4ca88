Clock tree with memories, gates and scan order placed by the flow
=================================================================

The stock tree of the trial (04_clock_tree_trial.rst) clocked the registers at about
640 ps, because the tree builder put the memories and every clock gate on an early tree of
their own and then delayed the register tree to match the gated branches below it. Hold
repair then needed 13,659 buffers, most of them on scan inputs, and the parser's decode gate
missed its enable check. The clock step was changed in three places and tried on the placed
database of RTL 28f26e4 (3_place.odb, setup +114.7 ps with ideal clocks).

Memories. Their clock pins leave the net before the tree is built. Afterwards each memory
gets a buffer of its own beside its pins, driven from the net one buffer above the register
leaf nearest to it. The fakeram inputs need 50 ps of hold, so the memories are clocked about
one buffer ahead of their registers instead of level with them. Hanging a memory straight on
that net was tried too, but its 25 fF of clock pin load delayed the register leaves below the
same net by up to 60 ps (the R slice's beat registers among them).

Clock gates. Eleven gates clock more than 80 registers each (up to 307, spread over much of
the parser and reorder buffer), and their subtrees were three to four buffers deep. Each is
now copied, before the tree is built, so that every copy clocks one compact group of at most
80 registers: 31 copies, driven by the same enable and test enable. Shallower subtrees let
the balancer clock the gates later and the registers earlier.

Scan order. Consecutive flip-flops of a chain lay under different leaves, and about half the
scan hops shifted from an early clock into a later one. After the tree each chain keeps its
members and ends, and within every run of 24 neighbours the flip-flops are ordered by falling
clock arrival, so only the joins between runs can shift into a later clock::

    [INFO FLW-0956] Added 31 clock gate copies.
    [INFO CTS-0037] Total number of delay buffers: 43
    [INFO FLW-0961] Reconnected 15235 scan inputs, removed 15 scan buffers.
    [INFO RSZ-0094] Found 59 endpoints with setup violations.
    [INFO RSZ-0046] Found 3130 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5564 hold buffers.

The variants were compared on the tree before repair, with placement parasitics and the M5
clock wire estimate. Hold endpoints are those below zero slack at the fast corner with the
flow constraints (scan enable free); register arrivals are at the slow corner.

.. list-table::
   :header-rows: 1

   * - variant
     - register arrival, median (10-90%), ps
     - memories, ps
     - failing hold endpoints (scan in, data, memory)
     - worst gating check, ps
   * - memories off the tree, own buffer at the leaf (run 3)
     - not taken
     - not taken
     - not taken; 7,072 below the repair's 10 ps margin, against 3,130 in run 4
     - -272
   * - and gates copied (A)
     - 588 (556-603)
     - 583-628
     - 2,747
     - -328
   * - memory pins straight on the leaf's input net (B)
     - 588 (556-603), max 662
     - 548-596
     - 2,723
     - -328
   * - memory buffer beside the pins, fed from the leaf's input net (C)
     - 588 (556-603)
     - 582-617
     - 2,730 (1,916, 408, 401)
     - -328
   * - memory buffer fed one buffer higher (D)
     - 588 (556-603)
     - 546-575
     - 2,580 (1,915, 426, 234)
     - -328
   * - and scan order by clock arrival (E, kept)
     - 588 (556-603)
     - 546-575
     - 1,104 (494, 377, 230)
     - -386

Variant E was then run with repair (run 4, 12 minutes on eight threads). Setup repair closed
every gating check by resizing 96 cells and adding two buffers, and hold repair at both
corners with a 10 ps margin added 5,564 buffers. The figures below are from the stage report
with the functional constraints.

.. list-table::
   :header-rows: 1

   * - after the tree and repair
     - trial 2 (stock tree)
     - run 4
   * - setup WNS at SS, ps
     - -14.2
     - +2.8
   * - setup TNS at SS, ps
     - -14.2
     - 0
   * - hold WNS at FF, ps
     - +4.8
     - +4.2
   * - hold buffers
     - 13,659
     - 5,564 (and 40 from placement)
   * - register arrival, median, ps
     - 644
     - 591
   * - cells
     - 89,072
     - 81,011
   * - utilization
     - 56%
     - 55%

The port registers lie within 32 ps of their mean arrival at SS and 22 ps at FF. Before
hold repair, 494 of the 1,104 failing endpoints of variant E were scan inputs, 377 data
inputs and 230 memory inputs. The data inputs carry most of the total (-11.6 ns of -20.4 ns);
they are mainly the AXI read data slice, whose minimum input delay is zero against the
registers' mean clock arrival, at up to -66 ps. The tightest path is still the parser's decode gate
enable (``head_pop``), closed by repair with a few picoseconds to spare.

Not checked here: clock slew at the typical corner, hold in shift mode on its own, and
anything with routed parasitics. The figures rest on the typical-only memory views and are
estimates.
