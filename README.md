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

![first full pass, routed with one detailed iteration (df7e430): routing layers in colour, macros outlined](runs/routed.png)

The specification is in doc/: the plan with floorplan and clocking
(doc/plan.rst), the ports, commands and ordering rules (doc/interface.rst),
the integration notes (doc/integration.rst) and the design review table
(doc/design_review.rst).

## Targets and results

Figures from RTL simulation rest on behavioural models of the two fakeram
macros, and every timing figure rests on their typical-only views with a 10%
derate: they are estimates. The layout figures come from the first full pass
(runs/10_first_pass.rst): the frozen RTL (82a1aa4) built from a clean build
folder with the flow of df7e430, whose detailed routing stops after one
iteration, and the full `signoff run` on that layout with the configuration
of 20940d0. That layout is routed but not clean, and the sign-off verdict is
**SIGNOFF FAIL**. Earlier stage figures are in runs/08_frozen_build.rst and
runs/09_detailed_route.rst.

| target | requirement | measured | run | commit |
|---|---|---|---|---|
| read throughput, sustained workload | `bench_read_beat_pct` at least 100 (one beat per cycle) | 100 | bench `test=workload`, RTL simulation; full sign-off run | 3bfcc6a; 20940d0 |
| one busy queue | full rate (design review finding 1) | 99 beats per 100 cycles | bench `test=one_queue`; full sign-off run | 3bfcc6a; 20940d0 |
| translation hit latency | at most 5 cycles from fetch request to AR | 4 by construction; the RTL assertion holds in every bench run | all bench runs | 3bfcc6a |
| bench | every run passes | 12 of 12 design runs and the 6 runs of the second review, BENCH PASS | full sign-off run | 20940d0 |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 (design runs alone 96.7%, 85%) | full sign-off run | 20940d0 |
| coverage | 90% of lines and branches | 99.8% lines, 99.0% branches by the design runs alone | full sign-off run | 20940d0 |
| gate-level simulation | every bench run on the synthesized and the final netlist | 24 of 24 pass (gatesim) | full sign-off run | 20940d0 |
| netlist against RTL | the final netlist proved equal to the RTL (`rtl`) | **fails**: 523 registers differ, 9,160 unmatched, 12 undecided; final against synthesized netlist (`equiv`) passes | full sign-off run | 20940d0 |
| size | about 50,000 cells (estimate); `OUTSTANDING` 64 to 128 | 75,779 cells at `OUTSTANDING` = 64 | frozen build, synthesis | 82a1aa4 |
| outline | 1.6:1 at 52% starting utilization | die 261.360 x 163.350 um, core 254.448 x 159.030 um, 52.0% | frozen build, floorplan check | 95b6b58 |
| core clock, setup at SS | 1.142 ns, 5% OCV, 35 ps uncertainty; 30 ps kept for the kit update | **-7.1 ps** (4 endpoints) on the routed layout; +3.5 ps after global routing | full sign-off run; run 30 | 20940d0; df7e430 |
| hold at FF | 8 ps uncertainty, no xp33 or xp67 cells | **-1.6 ps** (one scan input) on the routed layout; 6,490 hold buffers | full sign-off run | 20940d0 |
| slew and clock slew | Liberty and SDC limits; 60 ps clock slew at TT | **fail**: 113 pins over 0.32 ns at SS; clock slew 91.6 ps at TT on 117 clock pins | full sign-off run | 20940d0 |
| routing | M2 to M7 signal, one M7 track in three reserved, DRC and LVS clean | global routing with no overflow; one detailed iteration left 32,096 router violations; **fail**: 1,504 shorts (lvs), 38 of 42 rule items (routing), 13 of 16 deck rules (drc); 1,362 of 4,084 M7 tracks reserved | runs 31 and 32 | df7e430; 20940d0 |
| SLVT share | at most 32% of cells | 10.88% synthesized, 5.93% in the final database | `make vt-check` | df7e430 |
| scan | 16 chains by location, shift simulation | 17,494 scan flip-flops on 16 chains (chain 0 on `clk_host`), 1,198 bits through each chain of the final netlist | `make scan-check` on 6_final | df7e430 |
| four-state reset check | no control output unknown after reset | pass | `make xcheck` | 82a1aa4 |
| constraints | sdc, constrained, exceptions, corners | pass | full sign-off run | 20940d0 |
| static IR drop | within 2% per rail | **2.83% VDD, 2.44% VSS**, at the translation cache's macros | full sign-off run | 20940d0 |
| power | from the workload's activity | 70.1 mW | full sign-off run | 20940d0 |
| sign-off | SIGNOFF PASS | **SIGNOFF FAIL**: rtl, routing, drc, lvs, slack, electrical, clocks, ir fail (each in signoff/pending); crossings failed on a configuration entry, mended in a95e536 | full sign-off run | 20940d0 |
| kit-update ECO | every target met after the update | not started | | |

## RTL freeze

The RTL is frozen at commit 82a1aa4 (rtl/ and models/ as of that commit). The
last changes before the freeze were the second review's fixes (the kept
page-crossing translations and the split IOMMU link) and the parser's decode
register, which now loads through an enable because its clock gate missed
the enable setup after every clock tree tried (runs/06_clock_tree.rst). Any
later RTL change needs a reason from a report, a review or a failing test.

| figure | value |
|---|---|
| synthesized cells | 75,779 (OUTSTANDING = 64) |
| synthesized cell area | 10,263.7 um2 before scan, 11,801.1 um2 with scan flip-flops |
| macro area | 9,225.1 um2 (five 64x256, four 128x64) |
| core outline | 254.448 x 159.030 um (40,464.9 um2), 52.0% at 1.6:1 |
| die outline | 261.360 x 163.350 um |

The outline is fixed in flow/floorplan.mk (`CORE_OUTLINE_UM`). It was derived
from the frozen netlist with scan by the floorplan step, at the utilization
and aspect ratio of the specification.

## Status

The design is **not signed off**. Closed: the specification and both review
tables, the two Murphi protocol models (updated for the split IOMMU link), the
reference model, the complete RTL at full size, frozen at 82a1aa4, the
self-checking bench (12 design runs and 6 runs of the second review), mutants
and coverage in CI, the constraints for both modes, the flow from RTL to GDS
at 875 MHz with the clock tree built from both clock pins and the memories'
clock pins balanced against the registers, the own checks, and CI. A first
full pass reached a routed database and a GDS and was judged by the full
`signoff run` (runs/10_first_pass.rst); every check that failed has a row in
signoff/pending.

Open:
- A clean routing. The first pass stopped detailed routing after one
  iteration (71 minutes on 14 threads), which left 32,096 router violations
  and 1,504 shorts in the GDS. The main cost was found on a sample window
  (`make clip-route`): the tree builder's double-spacing rule on its 734
  trunk nets made the router's first iteration eight times as slow there.
  The flow now takes those rules off before global routing (43df10e) and
  routes to the router's limit. Its first iteration on the whole block took
  34 minutes and 4.3 CPU hours on eight threads beside other runs and left
  26,368 violations, against 71 minutes, 15.4 CPU hours and 32,096 with the
  rules; its second iteration (43 minutes) left 3,164, but no run of it has
  finished routing.
- Repair after routing: setup -7.1 ps at SS, hold -1.6 ps at FF, 113 pins
  over the 0.32 ns slew limit and 117 clock pins over the 60 ps clock slew
  limit at TT, all on the one-iteration layout. The 30 ps of setup margin
  kept for the kit update is not there either (+3.5 ps after global routing).
- Static IR drop of 2.83% (VDD) and 2.44% (VSS) against 2%, worst at the
  translation cache's macros at the lower left.
- The `rtl` check: 523 registers of the final netlist differ from the RTL
  as the check reads it (u_queue_context's row register and epoch counters,
  u_translation_cache.victim) and 9,160 more stay unmatched, while the same
  netlist passes every bench run and is proved equal to the synthesized
  netlist. The cause is not found.
- `make signoff` has not run end to end at the current flow; the pass above
  was built stage by stage with the flow of df7e430. The hand-off views
  (`make views`) have not run.
- The kit-update ECO.

The block is flat, so flat timing across a hierarchy has nothing to judge.

Known weaknesses, each recorded where it was found:
- The block is 75,779 cells against the 50,000-cell estimate, mostly the
  reorder buffer's 128 line tags kept in flip-flops with their read
  multiplexers. `OUTSTANDING` is therefore at 64, and the block tolerates 128
  cycles of memory latency at full rate, not 256.
- One mutant survives, the reset value of the parser's restart offset. It
  is equivalent, because a restart line always follows a line of its own
  queue whose offset the parser has stored, but the tool's proof of it does
  not finish. Whether a restart line can enter the parser's input buffer
  directly behind its own queue's line, a cycle before that store, is not
  proven; no bench run shows that order (doc/plan.rst, Testbench).
- Fairness among queues is not proven in two places: more than three queues
  crossing a page at once in one set pair take the kept entries in turn, and
  a queue waiting for a fault record can lose a freed record to another
  fault more than once. No run shows starvation.
- One coverage point is not reached: the default arm of the fetch engine's
  planner state machine, which no state code reaches. No exclusion is
  written.
- The six second-review runs stand under `[[extra_bench]]`, because the bench
  allows twelve runs. They count for coverage and mutants, but the `bench`
  check does not run them, and at a release only the twelve design runs
  count.
- The clock trunk nets have no extra spacing against crosstalk since
  43df10e: the rules cost the detailed router too much time, and sign-off
  does not judge crosstalk.
- The trunk of the clock tree is routed on M4 and M5 as it was built; its
  leaf nets take the signal layers, which is the global router's rule
  (`make clock-guides`, runs/09_detailed_route.rst).
- CI takes about 56 minutes, above the 20-minute aim, because timing-driven
  global placement alone takes about 20 minutes at this size
  (runs/03_untimed_global_placement.rst).

## Building and testing

The test command is `make ci`, which `.ci/run` calls on every landing. It runs
`signoff run signoff/ring_fetcher.toml --only lock,design,bench,coverage,mutants`, the
flow through global placement, the constraint and floorplan checks with their
self-tests, `signoff run --early` on the placed database, and the four-state
and SLVT checks with their self-tests. A run of `.ci/run` from a clean checkout
of a95e536, with an empty HOME and `NUM_CORES=4` beside a detailed routing
run, printed `12 passed, 0 failed` in 45 minutes; later commits change only
the records, README.md and signoff/pending, with which `make early` and
`signoff run --only lock,design` still pass.

| command | what it does |
|---|---|
| `make synth`, `make floorplan`, `make ci-flow`, `make place`, `make cts`, `make route`, `make final` | the flow by stage, to the GDS; a stage is redone when the content of its inputs changes |
| `make signoff` | rebuilds from a clean build to the GDS, runs the whole `signoff run` and the own checks on the final database; takes hours, outside CI |
| `make views` | the hand-off views of the final database: GDS, LEF, netlist, SPEF, Liberty at SS, TT and FF, SDC |
| `make grt`, `make clip-route` | global routing alone; detailed routing of a window of a database (`CLIP_DB`, `CLIP_WINDOW`, `CLIP_VARIANT`) to time the router on a sample |
| `make clock-guides` | the clock nets of the globally routed database, trunk and leaf apart, with their guide lengths per layer |
| `make check-floorplan`, `make check-constraints` | own checks of the placed design against the floorplan, scan and constraint targets |
| `make xcheck`, `make vt-check`, `make scan-check` | own checks: four-state simulation after reset, SLVT share, scan shift through every chain (each has a `-selftest` target) |
| `make model` | the two Murphi protocol models (needs `rumur` from Debian); not run in CI |
| `python3 model/make_cases.py --check` | regenerates the bench cases in tests/cases/ from the reference model and compares them |

The project needs the installed tools: OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`) with the ASAP7 platform, Yosys, Verilator, Icarus Verilog,
KLayout, and the sign-off command `signoff`, which is the project's sign-off:
only its SIGNOFF PASS counts as signed off.
