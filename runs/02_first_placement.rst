First placement at 875 MHz
==========================

The block was taken from synthesis through placement with repair (``make place``) on the
RTL with 64 outstanding entries, 73,483 cells synthesised. Scan flip-flops replace every
flip-flop before the floorplan, the chains are stitched after global placement, and the
clock gates are those of the RTL. The floorplan sized the core from the scan netlist to
252.288 x 157.680 um (52.0%), and the floorplan check passed on the placed database:
outline 1.600:1 for die and core, every macro fixed in R0 or MY with its halo blocked and
free of cells, 801 signal pins on their edges, 17,056 scan flip-flops on 16 chains with the
host flip-flops alone in chain 0, supply straps on M8 and M9 with M9 pins, and 1,350 of
4,050 M7 tracks reserved.

Timing was read with the functional constraints (scan enable low), placement parasitics,
ideal clocks, 5% derates, 10% on the memories and the specified uncertainties. Setup is
taken at the slow corner and hold at the fast one.

.. list-table::
   :header-rows: 1

   * - database
     - setup WNS, ps
     - setup TNS, ps
     - hold WNS, ps
     - cells
     - SLVT
   * - after global placement
     - +117.4
     - 0
     - -5.2
     - 71,749
     - 6.6%
   * - after placement with repair
     - +116.1
     - 0
     - +0.1
     - 71,795
     - 6.6%

Setup was met before repair. The repair found no setup violation (``RSZ-0098``) and 40 hold
endpoints, all on memory data inputs, which took 39 buffers (``RSZ-0032``). The worst setup
path after repair is the invalidation flag of an outstanding-table entry::

    _126026_/QN (SDFHx4_ASAP7_75t_R)            99.2
    place7346/Y (BUFx2_ASAP7_75t_L)             535.1   fanout 22
    _094712_/Y (AND3x4_ASAP7_75t_R)             668.5   fanout 46
    u_fetch_engine.g_entry[50].inv/D            960.0   required 1076.2, slack 116.1

The next group is the translation cache's page register after the tag compare
(``rsp_ppage``, slack from 120 ps), which shares the memory access cycle as planned.

Global placement, timing- and routability-driven, took 22 minutes of the 38 at four
threads. The figures rest on the typical-only memory views and are estimates. Not run:
clock tree, routing, extraction and sign-off timing.
