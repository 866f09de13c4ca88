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

<img src="runs/routed_eco.png" width="480" alt="the block after the kit-update ECO, routed without violations (run 87): routing layers in colour, macros outlined">

The specification is in doc/: the plan with floorplan and clocking
(doc/plan.rst), the ports, commands and ordering rules (doc/interface.rst),
the integration notes (doc/integration.rst) and the design review table
(doc/design_review.rst).

## Targets and results

**Both levels are signed off: `ring_fetcher`, and `ring_fetcher_eco`, the
block after the kit-update ECO.** `make kit-eco NUM_CORES=8` in a clean clone
of 71c730c beside a copy of the locked limits, from an empty work folder
(run 87), built the flow to the GDS and the kit-update ECO; its stage inputs
are those of 7ef1a87, and later commits change only records,
runs/signoff.csv and signoff/pending. On that build,
`signoff run signoff/ring_fetcher.toml --release` gave **SIGNOFF PASS** with
29 checks (run 88), and `signoff run signoff/ring_fetcher_eco.toml --record`
at ef70af2, whose signoff/pending is empty, gave **SIGNOFF PASS** with 29
checks (run 89), the lock compared in both. The own checks of both levels
and the views passed on the same build (run 91).
`signoff run signoff/ring_fetcher_eco.toml --release` on the same build at
2c3e4e1 gave **SIGNOFF PASS** with 30 checks, the record check among them
(run 90). **Release 1.0** is `make signoff NUM_CORES=8` in a clean clone of
2c3e4e1 beside a copy of the locked limits, from an empty work folder (run
92): every step passed, SIGNOFF PASS for both levels, and every figure of
both sign-off reports equal to runs 88 and 89. The figures below are from
runs 88 to 91 on run 87's build and hold for 2c3e4e1 by run 92; later commits
change records, README.md, doc/integration.rst and add `make swap-trial`,
which no stage reads.

Figures from RTL simulation rest on behavioural models of the two fakeram
macros, and every timing figure rests on their typical-only views with a 10%
derate: they are estimates. Run 87 rebuilt the earlier passes exactly as far
as their figures show: the same router violations in each iteration, the
same repair-stage swaps, and the same sign-off figures for the original
block as runs 75, 76 and 85. The run record is runs/16_release.rst.

| target | requirement | original block (`ring_fetcher`) | after the kit-update ECO (`ring_fetcher_eco`) |
|---|---|---|---|
| sign-off | SIGNOFF PASS | **PASS**, release bars (run 88, build of 71c730c); **PASS** in `make signoff` (run 92, 2c3e4e1) | **PASS** (run 89, build of 71c730c, at ef70af2); **PASS** with the release bars (run 90, at 2c3e4e1); **PASS** in `make signoff` (run 92, 2c3e4e1) |
| core clock, setup | 1.142 ns at SS, 5% OCV, 35 ps uncertainty; 38 ps kept for the kit update | +41.6 ps at SS, +187.2 ps at TT, +250.0 ps at FF (run 88, 71c730c) | +10.8 ps at SS, +177.0 ps at TT, +244.8 ps at FF with the updated extraction (run 89, 71c730c) |
| hold | 8 ps uncertainty; every corner | +7.7 ps SS, +6.9 ps TT, +0.5 ps FF (run 88, 71c730c) | +4.2 ps SS, +4.3 ps TT, +1.1 ps FF (run 89, 71c730c) |
| data slew | 0.32 ns (Liberty); 0.290 ns kept for the kit update | 0.3156 ns at FF: within the limit, the 0.290 ns margin **not kept** (run 88, 71c730c) | 0.3125 ns at SS, 0.2810 ns at TT, 0.2887 ns at FF (run 89, 71c730c) |
| clock slew | 60 ps at TT | 42.3 ps (run 88, 71c730c) | 44.5 ps (run 89, 71c730c) |
| port skew | within the port budgets (57.1 ps at SS for clk_core) | 47.3 ps (run 88, 71c730c) | 50.5 ps (run 89, 71c730c) |
| static IR drop | within 2% per rail | 1.57% (11.0 mV) (run 88, 71c730c) | 1.57% (11.0 mV) (run 89, 71c730c) |
| power | from the workload activity | 67.6 mW (leakage 1.23 mW) (run 88, 71c730c) | 68.0 mW (leakage 1.23 mW) (run 89, 71c730c) |
| cells | about 50,000 (estimate); at most 100,000 | 85,128 placed, 74,894 synthesized (run 88, 71c730c) | 85,129 placed (run 89, 71c730c) |
| outline | locked: 42,690 to 42,697 um2, 1.59 to 1.61 | 261.360 x 163.350 um, 42,693 um2, 1.60; 55.2% placed (run 88, 71c730c) | the same (frozen outline, pins, pin order, placement) (run 89, 71c730c) |
| routing and decks | M2 to M7, one M7 track in three reserved, DRC and LVS clean | 0 router violations, 0 DRC violations, LVS passes (run 88, 71c730c) | 0 router violations, 0 DRC violations, LVS passes (run 89, 71c730c) |
| bench, mutants, coverage | every run; 85% of mutants, 70% in control; 90% lines and branches | 16 of 16 bench items; 96.7% and 100%; 100% lines, 100% branches (run 88, 71c730c) | the same RTL: 96.7% and 100%; 100%, 100% (run 89, 71c730c) |
| SLVT share | at most 32% of cells | 4.78% of 85,128 (`make vt-check`) (run 91, 71c730c) | 4.59% of 85,129 (`make vt-check`) (run 91, 71c730c) |
| banned masters | none in the netlist and GDS after the update | 162 SLVT and-or-invert cells, no xp33 or xp67 (kit-eco log) (run 87, 71c730c) | 0 in netlist and GDS; the check fails on planted copies (`make check-banned`) (run 91, 71c730c) |
| scan | 16 chains, shift simulation | 16 chains, 1,193 bits through each (`make scan-check`) (run 91, 71c730c) | the same (run 91, 71c730c) |
| four-state reset check | no control output unknown after reset | pass (`make xcheck`) (run 91, 71c730c) | the same RTL (run 91, 71c730c) |
| floorplan, scan targets, M7 reservation | utilization, keep-outs, pins, macros, chains, layers, 1 M7 track in 3 | 0 failures; 1,362 of 4,084 M7 tracks reserved (`make check-floorplan`) (run 91, 71c730c) | the same (run 91, 71c730c) |
| frozen start | logic, ports, pins, pin order, outline, placement unchanged | not applicable | pass: 1 cell added, 169 resized (162 banned, 7 for slew and hold), 0 removed or moved, 2 nets rerouted, as the ECO log counts (run 89, 71c730c) |
| hand-off views | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC | `make views`, build/views/original (run 91, 71c730c) | `make views`, build/views/eco, from the updated extraction (run 91, 71c730c) |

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

`ring_fetcher` and `ring_fetcher_eco` are **signed off** (SIGNOFF PASS from an
empty work folder: runs 88 and 89 on run 87's build). Both pass the release bars
(runs 88 and 90), and `signoff/pending` is empty. Release 1.0 is run 92,
`make signoff` from a clean clone of 2c3e4e1, which rebuilt both levels in
one command with the same figures. On its build, `signoff run --release`
gave SIGNOFF PASS for `ring_fetcher` (29 checks, run 95) and
`ring_fetcher_eco` (30 checks, run 96), the lock and the record compared.

Closed: the specification and both review tables, the two Murphi protocol
models, the reference model, the complete RTL at full size, frozen at 82a1aa4
with one later change for the `rtl` check (a62df4d), the self-checking bench
(12 design runs holding 19 cases), mutants and coverage in CI, the constraints
for both modes, the flow from RTL to GDS at 875 MHz, the memories' clocks
placed from their read and input windows, hold margins by endpoint class, leaf
clusters split at 25 um in the clock stage, the flow's dont-use list in every
repair step, Vt swaps on the routed database for slew, hold and the kit
update's setup margin, the own checks, the kit-update derivation, the
kit-update ECO with its banned-master check, the split of its slew net
(data slew 0.3125 ns at SS after it) and the check loop of its rerouted nets
(each check in a session of its own, each marker against another net a
routing obstruction for the next window session: five corner-spacing
markers in check 1, none in check 2, run 87), the sign-off of both levels
(runs 88 and 89), the hand-off views of both levels, and CI.

Open:
- The router's checker over a box (`drt::check_drc -box`), which the
  kit-update ECO uses on its rerouted nets, reports markers that the sign-off
  checks of the whole block do not: 43 in the ECO's check box, each naming one
  net that the ECO did not touch, and the same 43 on the original database
  (run 93). The ECO acts only on markers between a rerouted net and another
  net; why the checker reports the others was not examined
  (runs/16_release.rst).
- The repair stage's repair with new wires stays off (flow/eco.mk): its
  router's memory follows a quarter of the block whatever is left to route,
  and its window routing met a 9 GB limit on the third pass's 334-net hold
  patch. The kit-update ECO routes its patch through the same window
  sessions (one buffer and two nets in about 2 minutes and 5.7 GB, run 87); a
  patch of thousands of added cells was not routed. A patch of 3,000 Vt swaps,
  which needs no wire, took 3 minutes and 3.6 GB (`make swap-trial`, run 94). The repair stage's branch holds its
  own copy of the window procedures (flow/scripts/eco_patch.tcl says why).
- The data-slew margin of the plan (at most 0.290 ns at sign-off) is not kept:
  Vt swaps reach only the drivers that are not SLVT yet (run 63), and the
  original block's worst data slew is 0.3156 ns at FF (run 88).
- Hold at FF keeps 0.5 ps on the original block (run 88), and 1.1 ps after
  the kit-update ECO (run 89).
- Log message FLW-0968 names two different messages, a Vt swap
  (flow/scripts/vt_swap.tcl) and the window routing's count
  (flow/scripts/eco.tcl, eco_patch.tcl); it was left so that the repair
  stage's inputs stay those of the signed-off build.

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
- The margin to the clock slew limit after the kit update is not measured on
  its own: the ECO'd block's clocks check passes (run 72), but the leaf split
  keeps a group within 25 um of its centre, and legalization can still leave a
  leaf buffer near one end of its group (up to 40.7 um from a register on the
  fifth pass's tree).
- CI took 45 to 50 minutes on the earlier machine (run 74), above the
  20-minute aim; the last CI run before this machine took 47 minutes. On the present
  machine a rehearsal took about 18 minutes at `NUM_CORES=4` beside the
  flow's first stages (run 86). The flow's lane to global placement is most
  of it: timing-driven global placement of 73,697 cells took 13.5 minutes at 8
  threads in run 87 (runs/03_untimed_global_placement.rst for the earlier
  measurements).
- The stage stamps do not hash the installed tools, so a new OpenROAD or
  platform does not by itself rebuild a stage; `make signoff` always starts
  from an empty work folder.

## Building and testing

The test command is `make ci`, which `.ci/run` calls on every change to the main branch. It runs
`signoff run signoff/ring_fetcher.toml --only lock,design,bench,coverage,mutants`, the
flow through global placement, the constraint and floorplan checks with their
self-tests, `signoff run --early` on the placed database, and the four-state
and SLVT checks with their self-tests; the RTL checks run beside the flow's
lane. A run of `.ci/run` from a clean clone of c797dde, with an empty HOME and
`NUM_CORES=4` beside the first stages of run 87, printed `12 passed, 0
failed` in about 18 minutes (run 86). Later commits change records,
README.md, runs/signoff.csv and signoff/pending; of these CI reads only
runs/signoff.csv's figures of the original block, which they do not change.

| command | what it does |
|---|---|
| `make synth`, `make floorplan`, `make ci-flow`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final` | the flow by stage, to the GDS; a stage is redone when the content of its inputs changes; `make eco` extracts the routed database in a session of its own, reads the constraints again on the extracted tree, swaps slew drivers and the clock leaves of hold endpoints to a faster Vt, the slowest cells of paths under 38 ps of setup at SS to a faster Vt and data cells of paths still short of hold to a slower one, fills it, and repairs it with new wires only with `ECO_REPAIR = 1` in flow/eco.mk |
| `make signoff NUM_CORES=8` | empties the work folder, rebuilds every stage to the GDS, runs `signoff run` on signoff/ring_fetcher.toml beside the kit-update ECO and `signoff run` on signoff/ring_fetcher_eco.toml (each on `SIGNOFF_JOBS` = 6 threads), then the own checks of both levels and the views of both; outside CI; 2 hours 23 minutes on this machine (run 92), 33 GB at most in detailed routing |
| `make kit-update`, `make kit-update-selftest` | the updated kit of the kit update (banned masters, placement RC and extraction rules with M2 to M7 capacitance at 110%) in build/kit_update, checked against the installed kit |
| `make kit-eco` | the kit-update ECO of the final database into build/kit_eco (flow/scripts/kit_eco.tcl): scaled extraction, banned SLVT and-or-invert cells to LVT on their footprint, Vt swaps for slew, hold and setup, a new buffer for each net still over the slew or capacitance limit, placed with every other cell locked and routed with the net it splits in a window session (flow/scripts/eco_patch.tcl, eco_route.tcl), database, DEF, netlist, GDS and SPEF, and the banned-master check |
| `make check-banned`, `make check-banned-selftest` | own check: no instance of a banned master in the ECO'd netlist and GDS (`BANNED_NETLIST`, `BANNED_GDS`), and the check seen to fail on copies with one planted in each |
| `make views` | the hand-off views of both levels in build/views/original and build/views/eco: GDS, LEF, netlist, SPEF, Liberty at SS, TT and FF (each in a session of its own corner), SDC; the ECO'd ones from the updated extraction rules, with the ECO script and log |
| `make swap-trial` | times a patch of `SWAP_TRIAL_CELLS` (3,000) Vt swaps on the routed database and writes it to a trial file (flow/scripts/swap_trial.tcl) |
| `make picture-routed`, `make picture-eco` | the layout pictures runs/routed.png and runs/routed_eco.png |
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
