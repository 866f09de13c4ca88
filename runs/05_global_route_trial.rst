Global routing trial
====================

Global routing was tried once to see whether the floorplan leaves enough tracks, with the M7
reservation in place. The database came from the global placement of a clean-checkout CI run
(commit 78545f5, the RTL of 28f26e4), and placement with repair, the clock tree and global
routing then ran with the flow of cea6e30 through the ORFS steps ``do-3_4_place_resized`` to
``do-5_1_grt`` on six threads. The clock tree step gave setup +5.2 ps and hold -39.7 ps after
its repair, with placement parasitics.

Global routing itself converged with no overflow on any layer::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              813732        294456           36.19%             0 /  0 /  0
    M3             1134970        354352           31.22%             0 /  0 /  0
    M4              870857        237408           27.26%             0 /  0 /  0
    M5              934708         84880            9.08%             0 /  0 /  0
    M6              768675         99613           12.96%             0 /  0 /  0
    M7              487970         10884            2.23%             0 /  0 /  0
    Total          5010912       1081593           21.58%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 773826 um

Pin access took 14 minutes and the routing 2.5 minutes. M7, with one track in three
blocked, carries 2.2% of its remaining capacity, so the reservation costs the block nothing
at this utilisation.

The repair after global routing fixed the setup endpoints (29) and started on 1,839 hold
endpoints. Its hold loop then stalled at -7.7 ps on one scan input,
``u_packet_parser.g_slot[0].slot_data[19]$_DFF_P_/SI``, adding a buffer every iteration
without moving the worst slack (1,865 buffers after 1,580 iterations, TNS -28.9 ps). The run
was still in that loop when the session ended, so detailed routing, extraction, the GDS and
sign-off timing were not reached. The clock tree that the hold repair works against is the
stock one, whose gates and memory clock pins sit about 336 ps ahead of the registers
(04_clock_tree_trial.rst); that spread is the first thing to fix before routing again.
