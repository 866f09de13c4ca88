RTL mends after release 1.0: response link, enable live check and held translation lookup
=========================================================================================

Three faults were found in release 1.0's RTL after its layout, and each is in release 1.1's patched
RTL too. The mends (e25f6f9, with 1821a0d for Icarus) change the RTL, so release 1.0's two levels
are built again from an empty work folder and signed off again. Release 1.1's layout ECO, which was
written for the database before the mends, is deferred (runs/17_read_error.rst).

Faults and mends
----------------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - fault
     - cause
     - mend
   * - a response message taken while an invalidation is open
     - ``iommu_rsp_ready`` was computed from the message already decoded, so a message taken at the
       pins and not yet decoded did not count. The link took one message more after an INVAL, and
       an INVAL waiting behind an install hold let ready rise for a cycle before its decode.
     - ready is also low while a taken message waits undecoded and in the cycle after a ready
       cycle; the pin register reads no pin, and the link takes at most one message in two cycles
   * - a line held in the parser across 16 epoch steps parsed into the new stream
     - the held enable's live check covered the fetch engine's runs and the reorder buffer's
       allocated lines only
     - the check also covers the reorder buffer's read-out slots, the parser's skid buffer and
       decode register, a packet in the aligner that can still fire, redirects in the parser and
       the fetch engine, and (release 1.1) an undecided stop
   * - translation hits compared on SRAM output without chip enable
     - a lookup held in the lookup register did not read the macro again, and the platform's
       fakeram models make the output unknown after an edge without chip enable
     - the held lookup reads its set again in every cycle it waits; compare, way select and hit
       latency stay as they were

The coverage exclusion for the planner's unused state codes matched the level-2 default arm of
the context row decode as well, since both read ``default: begin``. The planner's arm is now one
line, and the exclusion names its text (0f7a3e2).

Tests
-----

Each new bench case fails on the RTL of 2243ba5 and passes on the mended RTL; with one unmended
file set put back at a time, only that fault's cases fail. The bench's lines on 2243ba5:

::

  inval_hold:        BENCH FAIL inval_hold cycle 363: response kind 0 tag 0 taken while the INVAL with tag 2, taken at cycle 362, has no INV_DONE
  inval_after_xlate: BENCH FAIL inval_after_xlate cycle 129: response kind 0 tag 1 taken while the INVAL with tag 3, taken at cycle 114, has no INV_DONE
  wrap_held_call:    BENCH FAIL wrap_held_call cycle 1014: queue 9 segment 1 packet 4: 0df632c9 00000102, but only 4 of its packets were decoded before the disable
  wrap_aligned_call: BENCH FAIL wrap_aligned_call cycle 1015: queue 9 segment 0 packet 4: 26353773 00000104 df368030 4d6369ee, but only 4 of its packets were decoded before the disable
  wrap_plain:        BENCH FAIL wrap_plain cycle 934: queue 9 segment 1 packet 4: 10fb07e3 00000804 7823908d d67c8720, but only 4 of its packets were decoded before the disable
  lookup_stall:      BENCH FAIL lookup_stall cycle 354: MISS on slot 1 for space 24 page 6e100003, installed at cycle 99 with no invalidation or other install in its set since

On 2243ba5 every one of the twelve bench runs failed, most of them first on the spurious-MISS
check (``BENCH FAIL random cycle 288: MISS on slot 2 for space 34 page 0ab02217, installed at
cycle 251 with no invalidation or other install in its set since``).

The fault-3 check is made at the IOMMU port, because the bench also runs on netlists and reads no
signal inside the design: it fails a MISS for a page of one queue whose translation is still
cached. Pages shared by queues are left out of it, and any other install in the set counts as a
possible eviction. The wrap cases allow the old period four packets after its disable (the
line's first half, past the decode stage when the disable lands), so they follow the parser's
stages. The two invalidation cases set up their timing from the RTL's latencies and would need a
new look if those change.

Runs
----

- Run 117, ``make signoff NUM_CORES=8`` in a clean clone of e2c3def beside a copy of the locked
  limits, from an empty work folder, started at 00:03. The flow passed: global placement, the
  tree and global routing as before, and detailed routing converged (violations after each
  iteration 26,136, 2,953, 1,739, 60, 4, 4, 0; 33.1 GB peak). The kit-update ECO passed with its
  banned-master check. ``signoff run`` of ``ring_fetcher`` (``--record``, 55 minutes beside the
  ECO) gave **SIGNOFF FAIL**: 26 checks passed, slack and clocks failed. Its figures are
  runs/signoff.csv's ``ring_fetcher`` rows. The own checks of both levels, run beside the
  sign-off runs at ``NUM_CORES=2`` in the same clone, all passed (below). ``signoff run`` of
  ``ring_fetcher_eco`` (``--record``, after the ECO, 58 minutes) gave **SIGNOFF FAIL**: 27 checks
  passed, slack and clocks failed; setup +5.7, +165.0 and +224.0 ps and hold +4.0, +6.5 and
  -0.60 ps at SS, TT and FF, IR drop 1.57%, 68.1 mW. Both levels' figures are runs/signoff.csv's
  rows as these runs wrote them. ``make signoff`` then went on to the own checks and views, which
  had not finished when these records were written. ``make picture-eco``
  wrote runs/routed_eco.png from this build.
- Run 118, ``.ci/run`` from a clean clone of e2c3def with an empty HOME and ``NUM_CORES=6``, beside
  run 117's first stages: ``14 passed, 0 failed`` in 40 minutes. Coverage left 1 of 739 points out;
  mutants passed with survivors 23, 90 and 96, as before.

Results of run 117
------------------

::

  FAIL  slack        34 of 36 items passed, 636 s
        fail hold/func/FF: -0.00097 ns (at least 0), u_queue_scheduler.upper_mask[45]$_SDFFE_PP1P_/QN to u_doorbell_config.g_wptr[18].value[8]$_DFF_P_/SI; 1 of 36805 endpoints miss, by 0.00097 ns in all
  FAIL  clocks       15 of 16 items passed, 2430 s
        fail port_skew/func/SS/clk_core: 0.080512 ns (at most 0.0571), u_packet_parser.disp_data[128]$_DFF_P_/CLK at 0.4892, mean 0.5697; 56 of 737 port registers over
  SIGNOFF FAIL ring_fetcher (not signed off): 26 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The hold miss is a scan path with no data cell: the QN of ``upper_mask[45]`` drives the scan
input of ``g_wptr[18].value[8]`` directly, and the capture clock runs through that write pointer's
clock gate and two buffers (clkbuf_0 in RVT, the leaf already SLVT). The repair stage reported it
and changed nothing::

  [WARNING FLW-0967] No faster version of BUFx12_ASAP7_75t_SL for clkbuf_1_0__f_u_doorbell_config.g_wptr[18].u_wptr_gate.gated_clk (hold).
  [INFO FLW-0997] Hold round 1: 1 endpoints under 1.0 ps, 0 data cells swapped to a slower Vt; worst hold slack now 1.2 ps at SS, -1.0 ps at FF.

The kit-update ECO left the same endpoint at -0.6 ps (FLW-0995). A faster Vt for the gated
branch's first buffer, or a delay cell on the scan input, is the repair to add to the repair stage;
it was not made in this run. The port skew of 80.5 ps (47.3 ps on release 1.0's layout, run 88)
was not traced further.

.. list-table:: before and after the mends, ``ring_fetcher``
   :header-rows: 1

   * - figure
     - release 1.0 (run 88, 71c730c)
     - mended RTL (run 117, e2c3def)
   * - synthesized cells
     - 74,894
     - 75,274
   * - placed cells
     - 85,128
     - 86,529
   * - setup at SS, TT, FF
     - +41.6, +187.2, +250.0 ps
     - +39.1, +174.6, +231.8 ps
   * - hold at SS, TT, FF
     - +7.7, +6.9, +0.5 ps
     - +1.2, +5.8, -0.97 ps
   * - clock slew at TT
     - 42.3 ps
     - 58.2 ps
   * - clk_core port skew at SS
     - 47.3 ps
     - 80.5 ps
   * - static IR drop
     - 1.57%
     - 1.57% (11.0 mV)
   * - power
     - 67.6 mW
     - 67.7 mW
   * - wire length
     - 738,085 um
     - 722,212 um
   * - SLVT share
     - 4.78%
     - 6.63%
   * - mutants, control mutants
     - 96.7%, 100%
     - 96.7%, 90.0%

Own checks on run 117's databases (``NUM_CORES=2``): ``make xcheck`` (``XCHECK PASS no unknown
control output``), ``vt-check`` (SLVT 6.63% and 6.25% of 86,529 cells), ``scan-check`` (16 chains,
1,193 bits through each, on both levels), ``check-floorplan`` (14 items on both, 1,362 of 4,084 M7
tracks reserved), ``check-banned`` (no instance of the 173 banned masters in the ECO'd netlist of
86,538 instances or its GDS) and ``check-banned-selftest``.

What failed or went unchecked
-----------------------------

- Hold at FF on both levels and port skew on ``ring_fetcher``, as above, and on
  ``ring_fetcher_eco`` the port skew (80.6 ps, 59 of 737 port registers over) and the clock slew
  at TT at one pin (61.9 ps at ``u_fetch_engine.rob_write_data[152]``, against 60 ps); all stand
  in signoff/pending.
- ``signoff run --release`` was not run on either level.
- Mutants: two control mutants in the fetch engine's kept-entry logic survive (90 and 96, with
  23 in the parser's restart offsets), so control mutants are at 90.0% against 100% before the
  new macro models; they need a better test.
- The Murphi models were not run (``rumur`` is not installed on this machine).
- Release 1.1's layout ECO was not run on the mended database.
