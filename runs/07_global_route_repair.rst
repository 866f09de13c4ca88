Repair after global routing
===========================

Global routing was run three times from the tree of run 14 (RTL 28f26e4), to try the route
stage before the frozen netlist reached it. Each run took about 11 minutes of pin access and
5 minutes of routing on eight threads, and routed the block with no overflow on any layer,
the reserved M7 tracks left free::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              813713        314079           38.60%             0 /  0 /  0
    M3             1134970        385249           33.94%             0 /  0 /  0
    M4              870857        266010           30.55%             0 /  0 /  0
    M5              934708        101312           10.84%             0 /  0 /  0
    M6              768675        120361           15.66%             0 /  0 /  0
    M7              487970         12685            2.60%             0 /  0 /  0
    Total          5010893       1199696           23.94%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 842891 um

The wirelength is 9% above the trial of 05_global_route_trial.rst, from the 5,564 hold
buffers and the scan hops that the clock-ordered chains lengthen.

The flow's repair at this step then fixed 104 slew violations with 151 buffers and brought
setup from -71.3 ps (60 gating checks, the worst on a head gate copy) to +2.0 ps. Its hold
loop started from 1,225 endpoints below the 10 ps margin, the worst at -104.3 ps on
``u_packet_parser.g_slot[6].slot_data[17]/D``, and after about 600 iterations it sat at
-73.0 ps on the same flip-flop's scan input, adding one buffer an iteration::

          610 |       0 |     755 |            0 |    +0.3% | -73.031 | -1010.409 | u_packet_parser.g_slot[6].slot_data[17]$_DFF_P_/SI
          970 |       0 |    1100 |            0 |    +0.4% | -73.031 |  -977.226 | u_packet_parser.g_slot[6].slot_data[17]$_DFF_P_/SI

This is the stall of the first global routing trial. Run 1 was stopped at iteration 640. Run 2
moved the repair into a hook of the flow's own with ``repair_timing -hold -max_iterations 800``,
but the option did not end the loop, and the run was stopped at iteration 970. With the
placement parasitics of the tree the same flip-flop met hold by 12.8 ps (data) and 11.7 ps
(scan input). Its launching flip-flops and itself hang under the same leaf buffer, through
their slot gates, so with global-route parasitics its branch arrives about 85 ps later at FF
than its neighbours'. Whatever the branch's cause, the resizer's hold loop does not reach the
pin.

The hook now repairs setup as before and then mends hold directly: every endpoint short of the
margin gets a chain of BUFx2 cells in front of its pin, one for each 10 ps missing, where its
setup slack can pay for them, in two rounds with incremental global routing and fresh
parasitics between them. Run 3 stopped on a segmentation fault in the timer's property lookup,
because the path objects were read after the first buffer had changed the netlist. The
endpoints and their setup slacks are now listed before any buffer goes in. On the tree
database with a 14 ps margin, two rounds added 2,445 and 22 buffers and met the margin.

.. list-table::
   :header-rows: 1

   * - run
     - setup after repair, ps
     - hold, ps
     - hold buffers at this step
     - end
   * - 1, flow's repair
     - +2.0
     - -73.0, TNS -1,010
     - 785
     - stopped in the hold loop
   * - 2, hook, bounded loop
     - +2.0
     - -73.0, TNS -977
     - 1,110
     - stopped in the hold loop
   * - 3, hook, pin chains
     - +2.0
     - not reached
     - not reached
     - signal 11 in the hold mending

None of these runs went on to detailed routing. The route stage was next run on the frozen
netlist, with the mending fixed. Not measured: the branch delay of ``g_slot[6].slot_clk`` with
global-route parasitics, since no run saved a database with global routes at this step.
