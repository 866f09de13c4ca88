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

![third pass, routed without violations by make signoff (03c28e7): routing layers in colour, macros outlined](runs/routed.png)

The specification is in doc/: the plan with floorplan and clocking
(doc/plan.rst), the ports, commands and ordering rules (doc/interface.rst),
the integration notes (doc/integration.rst) and the design review table
(doc/design_review.rst).

## Targets and results

Figures from RTL simulation rest on behavioural models of the two fakeram
macros, and every timing figure rests on their typical-only views with a 10%
derate: they are estimates. The layout figures come from the third pass
(runs/12_third_pass.rst): `make signoff` in a clean clone of 03c28e7, which
built the frozen RTL with one later change (a62df4d) from synthesis to the
GDS, ran the full `signoff run` and the own checks. Its routing has no router
violation, and the sign-off verdict is **SIGNOFF FAIL**: hold misses at SS
and FF leave slack open, and clocks and electrical, which now pass, failed
only on their second-pass rows in signoff/pending, since removed. A run of
those checks with the updated rows, in this repository on the same database,
passed the lock comparison, which the clone could not make. Later commits move
the repair stage's extraction into a session of its own, which writes the same
database while the repair is off, and change the records and documents. The
second pass is in runs/11_second_pass.rst.

| target | requirement | measured | run | commit |
|---|---|---|---|---|
| read throughput, sustained workload | `bench_read_beat_pct` at least 100 (one beat per cycle) | 100 | bench `test=workload`; third-pass sign-off run | 03c28e7 |
| one busy queue | full rate (design review finding 1) | 99 beats per 100 cycles | bench `test=one_queue`; third-pass sign-off run | 03c28e7 |
| translation hit latency | at most 5 cycles from fetch request to AR | 4 by construction; the RTL assertion holds in every bench run | all bench runs | 03c28e7 |
| bench | every run passes | 16 of 16 items, BENCH PASS | third-pass sign-off run | 03c28e7 |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30 (96.7%), 20 of 20 in control | third-pass sign-off run | 03c28e7 |
| coverage | 90% of lines and branches | 99.8% of lines, 99.8% of branches | third-pass sign-off run | 03c28e7 |
| gate-level simulation | every bench run on the synthesized and the final netlist | 24 of 24 pass (gatesim) | third-pass sign-off run | 03c28e7 |
| netlist against RTL | the final netlist proved equal to the RTL (`rtl`) | pass: every register, clock, reset and macro input proved, but 1 of 54,300 compare points rests on 20,000 random cycles (`u_fetch_engine.slot_run[0][0]`) | third-pass sign-off run | 03c28e7 |
| size | about 50,000 cells (estimate); `OUTSTANDING` 64 to 128 | 74,894 standard cells after synthesis at `OUTSTANDING` = 64; 83,320 in the final database | third pass | 03c28e7 |
| outline | 1.6:1 at 52% starting utilization | die 261.360 x 163.350 um, core 254.448 x 159.030 um; 51.7% with the netlist of a62df4d | second pass, floorplan | a62df4d |
| core clock, setup at SS | 1.142 ns, 5% OCV, 35 ps uncertainty; 30 ps kept for the kit update | +31.3 ps; +20.1 ps after global routing | third-pass sign-off run | 03c28e7 |
| hold | 8 ps uncertainty, no xp33 or xp67 cells | **-7.2 ps** at SS (82 endpoints, the read data of reorder-buffer macros 1 and 3), **-4.6 ps** at FF (14); met at TT; 6,323 hold buffers | third-pass sign-off run | 03c28e7 |
| slew | Liberty and SDC limits | met; worst 0.3133 ns against 0.32 ns at SS | third-pass sign-off run | 03c28e7 |
| clock slew | 60 ps at TT | 59.2 ps at TT; port skew 51.8 ps against 57.1 ps at SS | third-pass sign-off run | 03c28e7 |
| routing | M2 to M7 signal, one M7 track in three reserved, DRC and LVS clean | global routing with no overflow, detailed routing with no router violation after seven iterations; routing, drc (92 sampled windows) and lvs (metal and vias traced to the cells' pins) pass; 1,362 of 4,084 M7 tracks reserved | third pass and its sign-off run | 03c28e7 |
| SLVT share | at most 32% of cells | 9.70% synthesized, 4.84% in the final database | `make vt-check` in `make signoff` | 03c28e7 |
| scan | 16 chains by location, shift simulation | 16 chains, longest 1,129 flip-flops, 1,193 bits through each chain of the final netlist | `make scan-check` on 6_final in `make signoff` | 03c28e7 |
| four-state reset check | no control output unknown after reset | pass | `make xcheck` in `make signoff` | 03c28e7 |
| floorplan and scan targets | utilization, keep-outs, pin sides, macros, chains, layers, supplies | 0 failures on the final database | `make check-floorplan` in `make signoff` | 03c28e7 |
| constraints | sdc, constrained, exceptions, corners | pass | third-pass sign-off run | 03c28e7 |
| static IR drop | within 2% per rail | 1.45% VDD, 1.57% VSS | third-pass sign-off run | 03c28e7 |
| power | from the workload's activity | 67.6 mW | third-pass sign-off run | 03c28e7 |
| sign-off | SIGNOFF PASS | **SIGNOFF FAIL**: slack open (hold); clocks and electrical pass but failed on their stale second-pass rows, since removed; lock not compared outside the repository, and passed in a run of lock, slack, clocks and electrical here | third-pass sign-off runs | 03c28e7 |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | written by `make views` from the final database | third pass | 03c28e7 |
| kit-update ECO | every target met after the update | not started | | |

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
runs holding 19 cases, the second review's among them), mutants and coverage in CI, the
constraints for both modes, the flow from RTL to GDS at 875 MHz with the
clock trees built from both clock pins, the memories' clock pins balanced
against the registers and the leaf buffers at their registers, the own
checks, the hand-off views, and CI. `make signoff` rebuilt the third pass from
a clean clone in 3 hours 57 minutes, its routing and layout checks are clean,
setup keeps the 30 ps for the kit update, clock slew, port skew and slew
meet their limits, and the static drop is within 2% on both rails
(runs/12_third_pass.rst). The one check that fails has its row in
signoff/pending.

Open:
- Hold: -7.2 ps at SS on 82 endpoints, the read data of reorder-buffer
  macros 1 and 3, and -4.6 ps at FF on 14 endpoints, the worst on the
  packet parser's slot data. Each pin had its hold buffers after global
  routing, where it met the 10 ps margin, but the worst lost 16.5 ps once
  extracted: the macros' clock now leads their data registers' gated clock
  by 14 ps more than global routing estimated. Each pin is about one buffer
  short.
- Repair after routing is off (flow/eco.mk). In a trial its detailed
  routing kept the untouched nets' wires once the extraction ran in a
  session of its own, but its first iteration still visits the whole block,
  and its memory grew by about 1 GB for each percent of it (29 to 34 GB at
  20%), against the machine's 47 GB. A repair by SLVT swaps
  on the gated clock branches, which needs no routing, moved the misses to
  the scan inputs downstream and was not kept.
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
- Clock slew at TT is 59.2 ps against 60 ps on a reorder-buffer tag leaf
  (`u_reorder_buffer.g_line[81]`), within 1 ps of the limit.
- CI takes about 60 minutes, above the 20-minute aim, because timing-driven
  global placement alone takes about 20 minutes at this size
  (runs/03_untimed_global_placement.rst).
- The stage stamps do not hash the installed tools, so a new OpenROAD or
  platform does not by itself rebuild a stage; `make signoff` always starts
  from an empty work folder.

## Building and testing

The test command is `make ci`, which `.ci/run` calls on every landing. It runs
`signoff run signoff/ring_fetcher.toml --only lock,design,bench,coverage,mutants`, the
flow through global placement, the constraint and floorplan checks with their
self-tests, `signoff run --early` on the placed database, and the four-state
and SLVT checks with their self-tests. A run of `.ci/run` from a clean checkout
of bd9154d, with an empty HOME and `NUM_CORES=3` beside the third pass's
placement, printed `12 passed, 0 failed` in 57 minutes; later commits change
the records, README.md, the plan and signoff/pending, none of which CI runs.

| command | what it does |
|---|---|
| `make synth`, `make floorplan`, `make ci-flow`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final` | the flow by stage, to the GDS; a stage is redone when the content of its inputs changes; `make eco` extracts and reports the routed database in a session of its own, then fills it, and repairs it only with `ECO_REPAIR = 1` in flow/eco.mk |
| `make signoff` | empties the work folder, rebuilds every stage to the GDS, runs the whole `signoff run` and the own checks on the final database; about four hours on 12 threads (run 44), outside CI |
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
