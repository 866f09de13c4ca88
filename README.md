# Ring fetcher

The ring fetcher is the command-ring fetcher of a GPU queue manager. It takes
doorbells and configuration words for 64 queues from the host interface,
schedules the queues round-robin, translates their ring and indirect-buffer
addresses through its own 512-entry translation cache, reads command lines over
an AXI4 read port with out-of-order IDs, and sends whole packets of up to eight
dwords to the dispatcher. A translation fault suspends only its own queue and
replays it in order once the IOMMU completes the page request. The block is one
flat hard block in ASAP7 at 875 MHz with nine SRAM macros (five
fakeram7_64x256, four fakeram7_128x64).

![fourth pass, routed without violations (run 52, flow of 10e1278): routing layers in colour, macros outlined](runs/routed.png)

The specification is in doc/: the plan with floorplan and clocking
(doc/plan.rst), the ports, commands and ordering rules (doc/interface.rst),
the integration notes (doc/integration.rst) and the design review table
(doc/design_review.rst).

## Targets and results

Figures from RTL simulation rest on behavioural models of the two fakeram
macros, and every timing figure rests on their typical-only views with a 10%
derate: they are estimates. The layout figures come from the fourth pass
(runs/13_fourth_pass.rst). Its clock tree and global routing ran on the third
pass's placed database, and `make final` in a clone of 10e1278, beside a copy
of the locked limits, routed it to the GDS. The whole `signoff run` (run 54,
in that clone at a2cfafa) compared the lock and gave **SIGNOFF FAIL**: hold
misses by 1.8 ps at FF on five endpoints, the clock slew of two registers is
84.8 ps at TT, and nine pins are 1.6 ps over the slew limit at FF. Later
commits add Vt swaps to the repair stage (12e0634, 2ec12c7). `make final` with
them on the same routed database swapped 9 cells (run 59), and `signoff run
--only lock,parasitics,slack,electrical` on the result (run 60, 4ee3c7f)
passed every timing and electrical item; its clock slew was not rechecked.

| target | requirement | measured | run | commit |
|---|---|---|---|---|
| read throughput, sustained workload | `bench_read_beat_pct` at least 100 (one beat per cycle) | 100 | bench `test=workload`; run 54 | a2cfafa |
| one busy queue | full rate (design review finding 1) | 99 beats per 100 cycles | bench `test=one_queue+...`; run 54 | a2cfafa |
| translation hit latency | at most 5 cycles from fetch request to AR | 4 by construction; the RTL assertion holds in every bench run | all bench runs | a2cfafa |
| bench | every run passes | 16 of 16 items, BENCH PASS; 12 runs holding 19 cases | run 54 | a2cfafa |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30 (96.7%), 20 of 20 in control | run 54 | a2cfafa |
| coverage | 90% of lines and branches | 100% of lines, 100% of branches (the planner's unreachable default arm excluded) | run 54 | a2cfafa |
| gate-level simulation | every bench run on the synthesized and the final netlist | pass (gatesim) | run 54 | a2cfafa |
| netlist against RTL | the final netlist proved equal to the RTL (`rtl`) | pass | run 54 | a2cfafa |
| size | about 50,000 cells (estimate); `OUTSTANDING` 64 to 128 | 74,894 standard cells after synthesis at `OUTSTANDING` = 64; 84,575 in the final database | run 52 | 10e1278 |
| outline | 1.6:1 at 52% starting utilization, locked at 42,690 to 42,697 um2 and 1.59 to 1.61 | die 261.360 x 163.350 um (42,693 um2, 1.60), core 254.448 x 159.030 um; 51.8% starting, 55.0% final | run 54 (goals) | a2cfafa |
| core clock, setup at SS | 1.142 ns, 5% OCV, 35 ps uncertainty; 38 ps kept for the kit update (plan, Kit update margins) | +19.6 ps; +20.3 ps after global routing; the kit-update margin is **not kept** | run 54 | a2cfafa |
| hold | 8 ps uncertainty, no xp33 or xp67 cells | +1.2 ps at FF, +5.5 ps at TT, +4.0 ps at SS after 9 Vt swaps (run 60); -1.8 ps at FF on 5 endpoints before them (run 54); 7,587 hold buffers | run 60 | 4ee3c7f |
| slew | Liberty and SDC limits | met: 0.3188 ns at FF against 0.32 ns after the net's driver went to SLVT (run 60); 0.3216 ns on 9 pins before (run 54) | run 60 | 4ee3c7f |
| clock slew | 60 ps at TT | **84.8 ps** at TT on two registers of the parser's slot 9, 38 um from their leaf buffer (3 pins over); port skew 51.3 ps against 57.1 ps at SS | run 54 | a2cfafa |
| routing | M2 to M7 signal, one M7 track in three reserved, DRC and LVS clean | global routing with no overflow, detailed routing with no router violation after seven iterations; routing, drc and lvs pass; 1,362 of 4,084 M7 tracks reserved | runs 52 and 54 | a2cfafa |
| SLVT share | at most 32% of cells | 9.70% synthesized, 4.76% in the final database | `make vt-check` after run 54 | a2cfafa |
| scan | 16 chains by location, shift simulation | 16 chains, longest 1,129 flip-flops, 1,193 bits through each chain of the final netlist | `make scan-check` after run 54 | a2cfafa |
| four-state reset check | no control output unknown after reset | pass | `make xcheck` after run 54 | a2cfafa |
| floorplan and scan targets | utilization, keep-outs, pin sides, macros, chains, layers, supplies | 0 failures on the final database | `make check-floorplan` after run 54 | a2cfafa |
| constraints | sdc, constrained, exceptions, corners | pass | run 54 | a2cfafa |
| static IR drop | within 2% per rail | 1.57% (11.0 mV) | run 54 | a2cfafa |
| power | from the workload's activity | 67.6 mW | run 54 | a2cfafa |
| sign-off | SIGNOFF PASS | **SIGNOFF FAIL** in the last full run: 25 checks pass with the lock compared, clocks and electrical fail, slack open (run 54); after the Vt swaps slack and electrical pass (run 60, partial); clocks stays in signoff/pending | runs 54 and 60 | a2cfafa, 4ee3c7f |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | written by `make views` from the third pass's database; not yet from the fourth | third pass | 03c28e7 |
| kit-update ECO | every target met after the update | the update is derived and checked (`make kit-update`); on the third pass it costs 31.1 ps of setup at SS, 28.5 ps of data slew and 4.4 ps of clock slew, and its 184 banned instances cost 6.3 ps more (runs 50 and 51); the ECO itself is not started | runs 50 and 51 | 0ab1508 |

## RTL freeze

The RTL is frozen at commit 82a1aa4 (rtl/ and models/ as of that commit). The
last changes before the freeze were the second review's fixes (the kept
page-crossing translations and the split IOMMU link) and the parser's decode
register, which now loads through an enable because its clock gate missed
the enable setup after every clock tree tried (runs/06_clock_tree.rst). Any
later RTL change needs a reason from a report, a review or a failing test.

One change followed the freeze (a62df4d): the translation cache writes the
constant valid bit of an entry straight to its macro's `wdata[63]` instead
of through a flip-flop that only ever loaded 1. The reason is the `rtl` check
of the first pass, which compared that flip-flop with the constant that
synthesis left in its place (runs/11_second_pass.rst). Synthesis also keeps
state registers and registered memory indices as written since then
(`-nofsm -nordff`).

| figure | value |
|---|---|
| synthesized cells | 74,903 (OUTSTANDING = 64, a62df4d); 75,779 at 82a1aa4 |
| synthesized cell area | 11,715.4 um2 with scan flip-flops (a62df4d); 10,263.7 um2 before scan and 11,801.1 um2 with scan at 82a1aa4 |
| macro area | 9,225.1 um2 (five 64x256, four 128x64) |
| core outline | 254.448 x 159.030 um (40,464.9 um2), 52.0% at 1.6:1 for the netlist of 82a1aa4, 51.7% for that of a62df4d |
| die outline | 261.360 x 163.350 um |

The outline is fixed in flow/floorplan.mk (`CORE_OUTLINE_UM`). It was derived
from the frozen netlist with scan by the floorplan step, at the utilization
and aspect ratio of the specification, and was kept for the netlist of
a62df4d.

## Status

The design is **not signed off**. Closed: the specification and both review
tables, the two Murphi protocol models (updated for the split IOMMU link), the
reference model, the complete RTL at full size, frozen at 82a1aa4 with one
later change for the `rtl` check (a62df4d), the self-checking bench (12 design
runs holding 19 cases, the second review's among them), mutants and coverage in
CI, the constraints for both modes, the flow from RTL to GDS at 875 MHz with
the clock trees built from both clock pins, the memories' clocks placed from
their read and input windows, hold margins by endpoint class, the own checks,
the kit-update derivation, and CI. The fourth pass routed clean, the locked
outline and every layout, power and equivalence check pass (run 54), and
with 9 Vt swaps on the routed database setup, hold and slew pass at every
corner (run 60). The one known miss is the clock slew of one leaf
(runs/13_fourth_pass.rst).

Open:
- Clock slew: 84.8 ps at TT on two registers of the parser's slot 9 that stand
  38 um from their leaf buffer, where the tree builder clustered them. A
  faster driver leaves 81.5 ps, so the leaf needs a buffer and new wire, or
  the clock stage must split such a cluster.
- Repair with new wires is off (flow/eco.mk). The router's memory follows a
  quarter of the block in its first three iterations, whatever is left to
  route, so the stage routes its nets in windows of their own
  (flow/scripts/eco_route.tcl). On the third pass's hold patch five of eleven
  groups routed, the sixth met a 9 GB limit, and `check_drc` found markers
  that the window router had not reported. A patch of a few thousand cells
  would cover most of the block.
- The database with the Vt swaps has had only a partial sign-off run (run 60):
  lock, extraction, slack and electrical pass, and the full run with clocks,
  gate-level simulation and the decks is still to be made on it, best from a
  clean clone by `make signoff`.
- Setup at SS is +19.6 ps, under the 38 ps that the kit update needs (plan,
  section Kit update margins).
- The hand-off views are still those of the third pass.
- The kit-update ECO.

The block is flat, so flat timing across a hierarchy has nothing to judge.

Known weaknesses, each recorded where it was found:
- The block is 74,903 cells after synthesis against the 50,000-cell estimate, mostly the
  reorder buffer's 128 line tags kept in flip-flops with their read
  multiplexers. `OUTSTANDING` is therefore at 64, and the block tolerates 128
  cycles of memory latency at full rate, not 256.
- One mutant survives, the reset value of the parser's restart offset, and
  the tool's proof of it does not finish. It is equivalent only while a
  restart line never enters the parser's input buffer directly behind its
  own queue's line, since the parser would then look up the offset before
  storing it. That order is not proven absent and is avoided by one cycle. A
  queue restarts when another queue's run is still open as its next run is
  planned, and if that run's first line misses, the miss closes it three
  cycles after its handover, or four with an install write in the way,
  while the next run's start is decided five cycles after it, so the planner
  sees no open run and continues instead. Case `restart_order` brings the
  miss within one cycle of that decision in a few of its runs, and a copy of
  the RTL that sees a closed run two cycles late fails it. The bench checks
  the order at the AR port, where the parser's input order is the read
  order: a ring line read twice in a row must hold a write pointer or be the
  first line after an enable. Lines of indirect buffers, which queues may
  share, are not checked.
- Fairness among queues is not proven in two places: more than three queues
  crossing a page at once in one set pair take the kept entries in turn, and
  a queue waiting for a fault record can lose a freed record to another
  fault more than once. No run shows starvation.
- The default arm of the fetch engine's planner state machine is excluded
  from coverage (signoff/ring_fetcher.toml), because no state code reaches
  it, so the return from a corrupted state code is not simulated.
- The twelve bench runs hold nineteen cases (`+test=a+b` runs them in turn,
  each from its own reset with its own checks). A failing case ends its
  run, and the cases after it in that run are not run until it passes.
- `m_axi_rresp` is not read. A line returned with SLVERR or DECERR is
  parsed as commands: an all-zero error line, for example, is dispatched as
  up to sixteen one-dword packets of the queue, and the stream goes on
  after them. Closing this needs a functional change after release (Ring
  fetcher design review, section Known gaps).
- The clock trunk nets have no extra spacing against crosstalk since
  43df10e: the rules cost the detailed router too much time, and sign-off
  does not judge crosstalk.
- The trunk of the clock tree is routed on M4 and M5 as it was built; its
  leaf nets take the signal layers, which is the global router's rule
  (`make clock-guides`, runs/09_detailed_route.rst).
- The SRAMs' typical-only views give their read data the same delay at SS
  as at FF, while the registers that take it are clocked later at SS, so
  hold is repaired at both corners after global routing. Those paths' hold
  at SS is therefore only as good as the macro views.
- The repair after the clock tree placed 27 HB4xp67 hold buffers in the
  third pass although `DONT_USE_CELLS` bars `*xp*` (runs/13_fourth_pass.rst).
  The repair stage after routing sets the list again itself.
- CI takes about an hour, above the 20-minute aim. Its RTL checks run beside
  the flow in 14 minutes, and the flow's lane to global placement is the rest
  (run 58): timing-driven global placement of 73,697 cells alone takes about
  20 minutes on 12 threads and most of an hour on 3
  (runs/03_untimed_global_placement.rst).
- The stage stamps do not hash the installed tools, so a new OpenROAD or
  platform does not by itself rebuild a stage; `make signoff` always starts
  from an empty work folder.

## Building and testing

The test command is `make ci`, which `.ci/run` calls on every landing. It runs
`signoff run signoff/ring_fetcher.toml --only lock,design,bench,coverage,mutants`, the
flow through global placement, the constraint and floorplan checks with their
self-tests, `signoff run --early` on the placed database, and the four-state
and SLVT checks with their self-tests; the RTL checks run beside the flow's
lane. A run of `.ci/run` from a clean checkout of a2cfafa, with an empty HOME
and `NUM_CORES=3` beside detailed routing, printed `12 passed, 0 failed` in 68
minutes (run 58). Later commits change the synthesis stamp, the repair stage,
the records, README.md and signoff/pending; of these CI runs only the stamp.

| command | what it does |
|---|---|
| `make synth`, `make floorplan`, `make ci-flow`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final` | the flow by stage, to the GDS; a stage is redone when the content of its inputs changes; `make eco` extracts the routed database in a session of its own, swaps slew drivers and the clock leaves of hold endpoints to a faster Vt, fills it, and repairs it with new wires only with `ECO_REPAIR = 1` in flow/eco.mk |
| `make signoff` | empties the work folder, rebuilds every stage to the GDS, runs the whole `signoff run` and the own checks on the final database; about four hours on 12 threads (run 44), outside CI |
| `make kit-update`, `make kit-update-selftest` | the updated kit of the kit update (banned masters, placement RC and extraction rules with M2 to M7 capacitance at 110%) in build/kit_update, checked against the installed kit |
| `make views` | the hand-off views of the final database: GDS, LEF, netlist, SPEF, Liberty at SS, TT and FF, SDC |
| `make clip-route`, `make grid-trial` | detailed routing of a window of a database (`CLIP_DB`, `CLIP_WINDOW`, `CLIP_VARIANT`) to time the router on a sample; static drop of a supply grid variant (`GRID_TCL`) on a placed database, fed from the bumps |
| `make clock-guides` | the clock nets of the globally routed database, trunk and leaf apart, with their guide lengths per layer |
| `make check-floorplan`, `make check-constraints` | own checks of the placed design against the floorplan, scan and constraint targets |
| `make xcheck`, `make vt-check`, `make scan-check` | own checks: four-state simulation after reset, SLVT share, scan shift through every chain (each has a `-selftest` target) |
| `make model` | the two Murphi protocol models (needs `rumur` from Debian); not run in CI |
| `python3 model/make_cases.py --check` | regenerates the bench cases in tests/cases/ from the reference model and compares them |

The project needs the installed tools: OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`) with the ASAP7 platform, Yosys, Verilator, Icarus Verilog,
KLayout, and the sign-off command `signoff`, which is the project's sign-off:
only its SIGNOFF PASS counts as signed off.
