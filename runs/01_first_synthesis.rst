First synthesis and the size of the outstanding-fetch table
===========================================================

The first synthesis of the complete RTL sized the outstanding-fetch table. The flow's
synthesis (Yosys through ORFS, the slow corner, the ABC speed script with the adder map
removed, RVT, LVT and SLVT libraries, no scan) was run twice on the RTL of the day.

.. list-table::
   :header-rows: 1

   * - OUTSTANDING
     - cells
     - flip-flops
     - clock gates
     - buffers
     - area, um2 (macros 9,225)
     - SLVT
   * - 128
     - 75,401
     - 17,192
     - 375
     - 6,111
     - 19,332
     - 9.1%
   * - 64
     - 73,797
     - 17,056
     - 311
     - 6,038
     - 19,166
     - 9.2%

At 128 entries the count was 51% above the plan's estimate of 50,000 cells, so the table
was set to 64 entries, the smallest size the specification accepts. The table itself is a
small part of the block: the count fell by only 1,604 cells. Most of the excess lies in the
reorder buffer, whose 128 line tags are held in flip-flops behind 128-way read multiplexers
(about 25,000 cells synthesised alone), and in the packet parser (about 12,000).

The floorplan is sized from the netlist at 64 entries with its flip-flops already replaced by
scan flip-flops: 11,446 um2 of cells and 9,225 um2 of macros give a core of
252.288 x 157.680 um at 52.0% and a die of 259.200 x 162.000 um, both 1.6:1.

Not run here: placement, which has its own record.
