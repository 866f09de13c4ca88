Ring fetcher integration notes
==============================

The ring fetcher is a flat hard block, placed twice in the GPU, once per
command-processor cluster. Each copy connects to the host interface on the
west, to the IOMMU on the west, to the memory fabric on the south and to its
cluster's dispatcher on the east. The ports, messages and ordering rules are
those of the Ring fetcher interface. The floorplan and timing plan are in the
Ring fetcher specification.

Clocks
------

============  =========  ========  ===========================================================
clock         frequency  period    relation
============  =========  ========  ===========================================================
``clk_core``  875 MHz    1.142 ns  the fabric clock, one eighth of the 7 GT/s memory data rate
``clk_host``  500 MHz    2.0 ns    asynchronous to ``clk_core``
both, shift   100 MHz    10 ns     scan shift, ``scan_en`` high
============  =========  ========  ===========================================================

The block builds its own clock trees from the clock pins on the north edge. The
AXI, IOMMU and dispatcher ports run on ``clk_core`` and the host link on
``clk_host``. No port is on a divided clock, and no clock leaves the block. The
two domains meet only in the block's crossing FIFO and reset handshake.

Port timing
-----------

Input and output delays count from the mean arrival of the port's clock at the
block's registers, so the chip balances its clock to the block's registers and
not to the clock pin. Every port has a flip-flop at the pin on the block's
side.

================  ============  ================  =================  =======
interface         clock         input delay, max  output delay, max  minimum
================  ============  ================  =================  =======
AXI read          ``clk_core``  630 ps            630 ps             0
dispatcher        ``clk_core``  510 ps            510 ps             0
IOMMU links       ``clk_core``  460 ps            460 ps             0
host link         ``clk_host``  800 ps            800 ps             0
all ports, shift  both          3.0 ns            3.0 ns             0
================  ============  ================  =================  =======

Inputs are timed as driven by a ``BUFx4_ASAP7_75t_R`` and outputs as loaded
with 10 fF. In functional mode the scan ports are quiet, ``scan_en`` is held
low, and the scan data ports are timed at half a period of their chain's clock.

Resets
------

``rst_core_n`` and ``rst_host_n`` are active low and may be asserted at any
time, in either order, without regard to the clocks. The length they must be
held and what each clears are given in the Ring fetcher interface, section
Resets. Both clocks must run while a reset is held.

``rst_core_n`` is also the reset of the block's AXI, IOMMU and dispatcher
ports. The fabric port, the IOMMU and the dispatcher must be reset together
with the block, from the same reset, and drop what they hold for it (reads,
responses, packets). A core reset leaves the host interface running, but the
host sees ``host_ready`` low until the block has left reset, and loses the
words that were in flight. After a core reset every queue is disabled and the
host must write each queue's base and control words again.

``rst_host_n`` resets the host side of the block only. The core keeps its
queues and goes on fetching and dispatching, and the host loses the words that
were in flight.

Pins
----

===========  ======================================================================  ====
side         ports                                                                   pins
===========  ======================================================================  ====
west, north  ``host_*``                                                              66
west, south  ``iommu_req_*``, ``iommu_rsp_*``                                        94
south, west  ``m_axi_ar*``                                                           69
south, east  ``m_axi_r*``                                                            267
east         ``disp_*``                                                              268
north        ``clk_core``, ``clk_host``, ``rst_core_n``, ``rst_host_n``, ``scan_*``  37
===========  ======================================================================  ====

The counts are for ``OUTSTANDING`` of 64, the value the block is built with,
801 signal pins in all. Signal pins are on M4 on the west and east edges and on
M5 on the north and south edges. The die is 261.360 um wide and 163.350 um
high (42,693 um2, aspect 1.60), the outline locked at RTL freeze.

Routing and power
-----------------

The block routes its signals on M2 to M7. Every third M7 track, starting with
the first track of the grid, is left free over the whole block for GPU
top-level routes, and the block's own routing keeps off it. M8 and M9 carry
only the block's power grid. The chip may route over the block on the reserved
M7 tracks and must not route on M8 or M9 there.

The supply pins are the block's M9 straps, VDD and VSS. The block holds its
static drop within 2% of each rail, with each 64x256 macro at 3 mW and each
128x64 macro at 2 mW. The drop is measured from the chip's power bumps over the
block, not from every strap. The bumps are taken in rows 50 um apart, with VSS
and VDD alternating every 25 um along a row, so each rail has a bump every
50 um in both directions (15 VDD and 18 VSS bumps over the block). Each bump
feeds the M9 straps of its net under its 16 um pad. A coarser bump pattern
must be checked again at the chip level, and the drop of the package and the
bumps themselves adds to the block's.

Scan
----

The block has full scan in 16 chains on ``scan_in[15:0]`` and
``scan_out[15:0]``, with one ``scan_en`` for every chain and every clock gate's
test enable. Chain 0 holds the ``clk_host`` flip-flops and shifts on
``clk_host``, and chains 1 to 15 hold the ``clk_core`` flip-flops and shift on
``clk_core``. Both clocks shift at 100 MHz. The scan flip-flops have only an
inverting output, so a chain may invert its data. The chain lengths are given
in the Ring fetcher specification, section Test structures.

Hand-off views
--------------

``make views`` writes the views of the two release 1.0 levels from the final
databases: ``build/views/original`` for the block and ``build/views/eco`` for
the block after the kit-update ECO (``make kit-eco``). Each folder holds the
same set, named ``ring_fetcher``:

===========================  ==========================================================
view                         contents
===========================  ==========================================================
``ring_fetcher.gds``         the routed block with its macros, fill and vias
``ring_fetcher.lef``         the abstract: outline, pins, routing blockages, M9 supply pins
``ring_fetcher_slow.lib``    timing model at SS (0.63 V, 100 C)
``ring_fetcher_typical.lib`` timing model at TT (0.70 V, 25 C)
``ring_fetcher_fast.lib``    timing model at FF (0.77 V, 0 C)
``ring_fetcher.v``           the final Verilog netlist with the scan chains
``ring_fetcher.spef``        parasitics extracted from the routed block
``func.sdc``, ``shift.sdc``  the functional and the scan shift constraints
===========================  ==========================================================

The ECO'd folder also holds the ECO script and its log, with its figures
(``kit_eco.tcl``, ``7_2_kit_eco.log``). The ECO'd block's SPEF and Liberty
come from the updated kit's extraction rules (M2 to M7 capacitance at 110%).

Timing views
~~~~~~~~~~~~

Each Liberty view is written in a session that has only its own corner's
libraries loaded: with several corners loaded the fast view took the slow
corner's clock-to-output delays, which hides hold misses at the top. The views
are written from the functional constraints without their driving cell, so
that no driver delay is counted into the arcs, and with ideal input edges: the
chip adds its own drivers and loads. The models hold setup and hold arcs of the
inputs and clock-to-output arcs of the outputs against ``clk_core`` and
``clk_host``, with the block's clock latency inside them, so the chip balances
its clocks to the clock pins as the models give them. Scan shift is not
modelled; ``shift.sdc`` times it at the chip level.

Kit update
----------

A kit update after the block's sign-off bans every xp33 and xp67 cell of every
Vt and every SLVT and-or-invert and or-and-invert cell of three or more inputs
(173 masters in all), and raises M2 to M7 wire capacitance by 10% in the
placement RC and in the extraction rules. ``make kit-update`` derives the
updated kit from the installed one into the build folder and checks it.

The block takes the update by ECO on its signed-off database (``make
kit-eco``, flow/scripts/kit_eco.tcl). Outline, pins, pin order and every
signed-off cell's place stay as they were. Every banned SLVT and-or-invert
cell becomes the same cell in LVT on its footprint, and slew, hold and setup
under the updated parasitics are repaired by swaps to a faster Vt. A net that
the swaps leave over the slew limit is split: one new buffer takes its far
loads, placed in fill with every other cell locked, and only the changed nets
are routed again, in a window session that holds the wires around them. Each
check of the rerouted nets by the router's checker, over each net's box, runs
in a session of its own, and a marker between a rerouted net and another net becomes a routing
obstruction for the next window session. On the signed-off build that was
one buffer and two nets; the first check found five corner-spacing markers
and the second none, and the ECO'd block is signed off (runs/16_release.rst).
On the rebuild with the mended RTL and the port clock balance (run 133) the
ECO swapped 336 banned cells on their footprints, 11 more for slew and hold and
81 for setup, added no cell and routed no net again, and the ECO'd block is
signed off (run 137, and run 141 at 70f1f4f; runs/20_scan_port_registers.rst,
runs/21_throughput_rounding.rst); its latest port register is 43.2 ps from the
mean clock arrival at SS, against 57.1 ps.
The flow bars xp33 and xp67 cells in every step, so the signed-off block holds
none. The ECO'd block's netlist and GDS are checked to hold no banned master (``make check-banned``). The chip takes the ECO'd views
in place of the original ones; the pins and the abstract are the same.

What the update changed at the block's boundary, from the sign-off runs of
both levels on the layout before the RTL mends (runs 88 and 89): the mean clock arrival at the port registers
of ``clk_core`` rose from 545.7 to 561.4 ps at SS, 390.3 to 401.2 ps at TT
and 302.1 to 310.4 ps at FF, and that of ``clk_host`` from 202.2 to 206.2 ps
at SS; the worst output setup slack at SS fell from 223.3 to 214.9 ps and
the worst output hold slack at FF from 36.6 to 35.1 ps (both on
``m_axi_araddr[11]`` and ``disp_data[66]``). The chip's clock balance and
its checks against the block's ports therefore take the ECO'd Liberty
views, not the original ones.

Release 1.1: read errors
------------------------

Release 1.1 (level ``ring_fetcher_read_error``) reads
``m_axi_rresp``. A line that the fabric answers with SLVERR, DECERR or EXOKAY
stops its queue, and the block sends an error notice in that queue's stream
on the dispatcher port (Ring fetcher interface, sections Error notice and Read
errors). Ports, pins, pin order, widths and the abstract are those of release
1.0.

What changes at the dispatcher port:

* A transfer with ``disp_count`` = 0 is an error notice, never a packet. Its
  ``disp_queue`` is the stopped queue and dword 0 of ``disp_data`` holds the
  response code, the buffer level and the line's index in its buffer; the
  other dwords are zero. A dispatcher must accept ``disp_count`` = 0 from
  release 1.1 and must not take it as an empty packet.
* The notice follows every packet of its queue that left before it. Packets of
  other queues may come on either side of it.
* The host recovers with its own configuration words: it reconfigures the
  stopped queue and enables it again.

The scan chains keep their ports and their number. The ECO adds 310 scan
flip-flops, each stitched into a ``clk_core`` chain near it, so chains 1 to 15
grow from 1,128 or 1,129 flip-flops to 1,149 or 1,150, and a shift simulation
passes through every chain at its new length. Chain 0 (``clk_host``, 491
flip-flops) is unchanged. These lengths are from the ECO's placed patch of the
database before the RTL mends (run 108); the layout of release 1.1 is deferred.
A chip-level pattern set for release 1.0 does not fit release 1.1.

Host and IOMMU obligations
--------------------------

The block relies on its neighbours keeping these rules, each stated in the Ring
fetcher interface:

* The host writes a queue's base before enabling it, and again after every
  core reset (section Rings).
* The host writes a write pointer only on a packet boundary, and leaves ring
  and indirect-buffer memory unchanged while the queue can still fetch it
  (section Rings).
* The IOMMU answers every miss exactly once, and answers every page request
  with one completion, in the order of the page requests (section Misses and
  faults).
* The IOMMU never answers a miss with a translation that it has already
  invalidated on the response link, sends one invalidation at a time, and
  takes requests whatever the state of its response link (sections
  Invalidations and Order rules). The block takes at most one response
  message in two cycles.
* The fabric returns two beats for every read (section AXI read port).
