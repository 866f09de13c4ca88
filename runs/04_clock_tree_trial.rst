Clock tree trial
================

The clock tree step (``make -f $FLOW_HOME/Makefile do-4_1_cts``) was tried on the placed
databases to see what the placement leaves for it. The flow's clock files set the clock wire
estimate to M5, build the tree from BUFx12, BUFx8 and BUFx4, then read the constraints again
with the tree marked as built and repair setup and hold. Figures are with placement parasitics
and the M5 clock wire estimate.

On the first placement, repair after the tree found 10,661 failing setup endpoints, most of
them scan-enable pins of clock gates at up to -197 ps. The flow constraints bounded scan
enable by one core period and referred it to the registers' mean clock arrival, so the tree's
latency was added to a 17,000-load test net. Scan enable changes only between shift and
capture at the 100 MHz test clock, so the flow constraints now bound it by what shift mode
leaves it (10 ns less 3 ns outside) against the clock without a register's arrival.

On the current placement the repair then started from 60 failing endpoints.

.. list-table::
   :header-rows: 1

   * - after the tree
     - setup WNS, ps
     - setup TNS, ps
     - hold WNS, ps
     - hold buffers
     - cells
     - utilisation
   * - functional mode
     - -14.2
     - -14.2
     - +4.8
     - 13,659
     - 89,072
     - 56%

The one failing endpoint is a clock-gating check::

    Endpoint: u_packet_parser.u_decode_gate.u_icg (clock gating-check end-point)
      launch clock network delay (propagated)     642.2
      ... 739 ps of enable logic ...
      u_packet_parser.u_decode_gate.u_icg/ENA    1381.6
      capture clock network delay (propagated)    306.2

The tree builder places the clock gates on the macros' tree, 336 ps ahead of the registers
that compute their enables, and the registers see a latency of about 640 ps. The 13,659 hold
buffers, mostly on scan-in pins, come from the same spread between gated and free branches.
This is work for the clock stage: the gates want the registers' latency, and the memories'
clock pins their own place on the register tree. Not run: routing, extraction and sign-off
timing on this tree.
