Global placement without timing-driven mode
===========================================

Global placement took 22 of the 38 minutes of the first placement, most of it in the
timing-driven passes, which buffer and resize the whole netlist between placement rounds.
CI places the block on every landing, so one placement was run from the same floorplan
database with ``GPL_TIMING_DRIVEN = 0`` and nothing else changed.

.. list-table::
   :header-rows: 1

   * - global placement
     - its time, s
     - placement time, min
     - setup WNS, ps
     - hold WNS, ps
     - cells
     - area, um2
     - SLVT
   * - timing- and routability-driven
     - 1,379
     - 38 (from synthesis)
     - +116.1
     - +0.1
     - 71,795
     - 20,769 (52%)
     - 6.6%
   * - routability-driven only
     - 388
     - 20 (from the floorplan)
     - +9.7
     - 0.0
     - 76,303
     - 21,319 (54%)
     - 11.2%

Without the timing-driven passes the buffer trees that synthesis left in place survive into
repair, for example four BUFx2 in series after the parser's read-slot register, and repair
then meets timing only by cloning 102 gates, swapping 169 cells to a faster threshold and
adding 4,500 cells. The flow SDC, which leaves scan enable free, started repair at -1,431 ps
on the scan-enable tree and ended at -11.5 ps on 61 scan-enable endpoints
(``RSZ-0062 Unable to repair all setup violations``).

The timing-driven mode stays. Its 116 ps of setup margin is what the later steps and the kit
update ECO draw on, and it keeps SLVT and area lower. CI therefore runs longer than its
20-minute aim. Not run: the clock tree and routing of either database.
