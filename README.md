# Ring fetcher

The ring fetcher is the command-ring fetcher of a GPU queue manager. It takes
doorbells and configuration words for 64 queues from the host interface,
schedules the queues round-robin, translates their ring and indirect-buffer
addresses through its own 512-entry translation cache, reads command lines over
an AXI4 read port with out-of-order IDs, and sends whole packets of up to eight
dwords to the dispatcher. A translation fault suspends only its own queue and
replays it in order once the IOMMU completes the page request. The block is one
flat hard block in ASAP7 at 875 MHz with nine SRAM macros (five
fakeram7_64x256, four fakeram7_128x64). Release 1.1 adds AXI read errors: a
line answered with SLVERR or DECERR stops its queue, and an error notice goes
to the dispatcher in that queue's stream. It is made as a functional ECO of the
kit-updated block (level `ring_fetcher_read_error`, `make read-error-eco`).

<img src="runs/routed_eco.png" width="480" alt="the block after the kit-update ECO, routed without violations (run 87): routing layers in colour, macros outlined">

The specification is in doc/ (plan.rst, interface.rst, integration.rst and
design_review.rst), and the run records are in runs/, listed in runs/runs.csv.

## Targets and results

Release 1.0's two levels are signed off: `ring_fetcher`, and `ring_fetcher_eco`,
the block after the kit-update ECO. Release 1.1's level `ring_fetcher_read_error`
is not: its patch is placed and proved equal to the patched RTL's synthesis, and
routed with 14 router violations left (run 116, 3d40778), which are not yet repaired. Its figures are from runs 108 to 110 on the build of
run 87, at the commits named in each cell; the run record is
runs/17_read_error.rst. Release 1.0's figures are from runs 88 to 91 on the
build of run 87 (a clean clone of 71c730c, with the stage inputs of 7ef1a87). They hold
for 2c3e4e1, the commit of release 1.0, whose `make signoff NUM_CORES=8` from an
empty work folder gave every figure of both sign-off reports again (run 92).
Simulation figures rest on behavioural models of the two fakeram macros and
timing figures on their typical-only views with a 10% derate, so they are
estimates. Release 1.0's run record is runs/16_release.rst.

| target | requirement | original block (`ring_fetcher`) | after the kit-update ECO (`ring_fetcher_eco`) | release 1.1, read errors (`ring_fetcher_read_error`) |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | **PASS**, release bars (run 88, build of 71c730c); **PASS** in `make signoff` (run 92, 2c3e4e1) | **PASS** (run 89, build of 71c730c, at ef70af2); **PASS** with the release bars (run 90, at 2c3e4e1); **PASS** in `make signoff` (run 92, 2c3e4e1) | **not signed off**: the patch is routed with 14 router violations left (run 116, 3d40778); 10 checks pass on the placed patch, among them equiv and frozen (run 108, 9c8fbde); the misses stand in signoff/pending |
| core clock, setup | 1.142 ns at SS, 5% OCV, 35 ps uncertainty; 38 ps kept for the kit update | +41.6 ps at SS, +187.2 ps at TT, +250.0 ps at FF (run 88, 71c730c) | +10.8 ps at SS, +177.0 ps at TT, +244.8 ps at FF with the updated extraction (run 89, 71c730c) | not measured: not routed |
| hold | 8 ps uncertainty; every corner | +7.7 ps SS, +6.9 ps TT, +0.5 ps FF (run 88, 71c730c) | +4.2 ps SS, +4.3 ps TT, +1.1 ps FF (run 89, 71c730c) | not measured: not routed |
| data slew | 0.32 ns (Liberty); 0.290 ns kept for the kit update | 0.3156 ns at FF: within the limit, the 0.290 ns margin **not kept** (run 88, 71c730c) | 0.3125 ns at SS, 0.2810 ns at TT, 0.2887 ns at FF (run 89, 71c730c) | not measured: not routed |
| clock slew | 60 ps at TT | 42.3 ps (run 88, 71c730c) | 44.5 ps (run 89, 71c730c) | not measured: not routed |
| port skew | within the port budgets (57.1 ps at SS for clk_core) | 47.3 ps (run 88, 71c730c) | 50.5 ps (run 89, 71c730c) | not measured: not routed |
| static IR drop | within 2% per rail | 1.57% (11.0 mV) (run 88, 71c730c) | 1.57% (11.0 mV) (run 89, 71c730c) | not measured: not routed |
| power | from the workload activity | 67.6 mW (leakage 1.23 mW) (run 88, 71c730c) | 68.0 mW (leakage 1.23 mW) (run 89, 71c730c) | not measured: not routed |
| cells | about 50,000 (estimate); at most 100,000 | 85,128 placed, 74,894 synthesized (run 88, 71c730c) | 85,129 placed (run 89, 71c730c) | 88,321 placed: 3,192 added (310 scan flip-flops), none removed or resized; 78,023 in the patched synthesis (run 108, 9c8fbde) |
| outline | locked: 42,690 to 42,697 um2, 1.59 to 1.61 | 261.360 x 163.350 um, 42,693 um2, 1.60; 55.2% placed (run 88, 71c730c) | the same (frozen outline, pins, pin order, placement) (run 89, 71c730c) | the same; frozen outline, pins, pin order and placement pass, 0 cells moved (run 108, 9c8fbde); 56.1% placed |
| routing and decks | M2 to M7, one M7 track in three reserved, DRC and LVS clean | 0 router violations, 0 DRC violations, LVS passes (run 88, 71c730c) | 0 router violations, 0 DRC violations, LVS passes (run 89, 71c730c) | **open**: 7,587 nets routed in window sessions at 22.2 GB peak, 14 router violations left (run 116, 3d40778); DRC and LVS not run |
| bench, mutants, coverage | every run; 85% of mutants, 70% in control; 90% lines and branches | 16 of 16 bench items; 96.7% and 100%; 100% lines, 100% branches (run 88, 71c730c) | the same RTL: 96.7% and 100%; 100%, 100% (run 89, 71c730c) | 12 runs, 16 of 16 bench items, read rate 100 with 8 of 48 queues stopped by errors; 93.3% (survivor 27 proved equivalent) and 100%; 100% lines, 100% branches (runs 109 and 110, 9c8fbde and 73e8d41) |
| SLVT share | at most 32% of cells | 4.78% of 85,128 (`make vt-check`) (run 91, 71c730c) | 4.59% of 85,129 (`make vt-check`) (run 91, 71c730c) | 5.14% of 88,321, placed (`make vt-check`) (run 108, 9c8fbde) |
| banned masters | none in the netlist and GDS after the update | 162 SLVT and-or-invert cells, no xp33 or xp67 (kit-eco log) (run 87, 71c730c) | 0 in netlist and GDS; the check fails on planted copies (`make check-banned`) (run 91, 71c730c) | none among the 3,192 added cells, which were mapped with the banned masters as dont-use (run 108); `make check-banned` needs the GDS, not written |
| scan | 16 chains, shift simulation | 16 chains, 1,193 bits through each (`make scan-check`) (run 91, 71c730c) | the same (run 91, 71c730c) | 16 chains, 1,214 bits through each, placed (`make scan-check`); chains 1 to 15 at 1,149 or 1,150, chain 0 unchanged (run 108, 9c8fbde) |
| four-state reset check | no control output unknown after reset | pass (`make xcheck`) (run 91, 71c730c) | the same RTL (run 91, 71c730c) | pass on the patched RTL (`make xcheck`) (run 108, 9c8fbde) |
| floorplan, scan targets, M7 reservation | utilization, keep-outs, pins, macros, chains, layers, 1 M7 track in 3 | 0 failures; 1,362 of 4,084 M7 tracks reserved (`make check-floorplan`) (run 91, 71c730c) | the same (run 91, 71c730c) | 0 failures, placed (`make check-floorplan`) (run 108, 9c8fbde) |
| frozen start | logic, ports, pins, pin order, outline, placement unchanged | not applicable | pass: 1 cell added, 169 resized (162 banned, 7 for slew and hold), 0 removed or moved, 2 nets rerouted, as the ECO log counts (run 89, 71c730c) | pass on the placed patch: 3,192 cells added, 0 removed, resized or moved; nets rerouted not yet (run 108, 9c8fbde) |
| hand-off views | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC | `make views`, build/views/original (run 91, 71c730c) | `make views`, build/views/eco, from the updated extraction (run 91, 71c730c) | not built: no routed database |

## Status

Release 1.0 is signed off for both levels. Release 1.1 (AXI read errors) is
specified (doc/interface.rst, doc/plan.rst), reviewed twice with findings 11 to
22 in doc/design_review.rst, model-checked (`make model`), and its RTL patch,
reference model and bench are done: every bench run passes on the patched RTL,
and its error runs fail on release 1.0's. Its ECO is scripted through routing
(`make read-error-eco`): 3,192 cells added, every existing cell kept in place,
the equivalence check against the patched synthesis passing, the scan chains
shifting, and the floorplan and frozen checks passing on the placed patch (run
108), and its routing leaves 14 violations (run 116). Every sign-off check that needs the routed
database stands in signoff/pending. `make signoff` has not been run with the
third level.

Open for release 1.1:
- The last 14 router violations of the patch's routing. With the patch spread
  by the global placer, window sessions routed all 7,587 nets (the patch's and
  the 2,965 in its way) within 22.2 GB, and 14 violations are left (run 116);
  their repair on the routed database is the next stage to write. The whole
  block's detailed routing stays over the memory budget (runs 98 to 107).
- Timing, power, IR drop, decks, views and the banned-master check of the GDS
  wait for a routed database.
- A stopped queue's notice can wait without bound under one `disp_ready`
  pattern, and a run of bad lines costs every queue about six cycles a line
  (doc/design_review.rst, findings 19 and 20).
- The Murphi models' epoch-wrap case: a line held in the parser across 16 epoch
  steps of its queue is taken as current; release 1.0 has it too (Known gaps).
- Flow scripts that are stage inputs of the signed-off build (kit_eco.tcl and
  six others) keep their opening summaries, so that the build's stage inputs
  stay those of release 1.0.

For release 1.0, `signoff run --release` passes on the build of run 92 (runs
95 and 96). Its RTL is frozen at 82a1aa4, with one later change for the `rtl`
check (a62df4d), and its bench, flow, own checks, kit-update ECO and views are
complete. Its open items:

- `drt::check_drc -box` reports 43 markers in the kit-update ECO's check box
  that sign-off does not. They come from the checker's tiles, which load a
  via but not the wire beside it just past their reach, and are not faults
  (run 97); the ECO's check loop could still take one as an obstruction.
- The repair stage's repair with new wires stays off (`ECO_REPAIR = 0`) since
  its window routing met a 9 GB limit; 3,000 Vt swaps took 3 minutes and 3.6 GB
  (run 94).
- The plan's data-slew margin (at most 0.290 ns) is not kept, because Vt swaps
  reach only drivers that are not SLVT yet (run 63), and the original block's
  worst data slew is 0.3156 ns at FF (run 88).
- Hold at FF keeps 0.5 ps on the original block (run 88) and 1.1 ps after the
  kit-update ECO (run 89).
- Log message FLW-0968 names both a Vt swap and the window routing's count, and
  is left so that the repair stage's inputs stay those of the signed-off build.

Fairness among queues is not proven for more than three queues crossing a page
at once in one set pair, nor for a queue that loses a freed fault record more
than once, though no run shows starvation. Other known weaknesses are in
doc/plan.rst, doc/design_review.rst and the run records.

## Building and testing

The test command is `make ci`, which `.ci/run` calls on every change to the main branch. It runs
`signoff run signoff/ring_fetcher.toml --only lock,design,bench,coverage,mutants`,
the four-state check, the flow through global placement with the constraint,
floorplan, early sign-off and SLVT checks, each own check with its self-test,
and for release 1.1 the lock, design and bench checks of the patched RTL and the
early sign-off of its synthesis. From a clean clone of 60ad01c it printed
`14 passed, 0 failed` in 23 minutes (run 113). That is over the 20-minute aim
because the flow lane, global placement of the whole block and its checks, takes
that long alone; release 1.1's steps run beside it. Later commits change only
records, documents and picture scripts, which CI does not run.

| command | what it does |
|---|---|
| `make synth`, `make floorplan`, `make ci-flow`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final` | the flow by stage, to the GDS |
| `make signoff NUM_CORES=8` | every stage from an empty work folder, `signoff run` on every level, their own checks and views; with release 1.0's two levels it took 2 hours 23 minutes and 33 GB at most (run 92); not run with the third level; not in CI |
| `make kit-update`, `make kit-update-selftest` | the updated kit in build/kit_update, checked against the installed kit |
| `make kit-eco` | the kit-update ECO of the final database into build/kit_eco, with its banned-master check |
| `make check-banned`, `make check-banned-selftest` | no banned master in the ECO'd netlist and GDS |
| `make views` | the hand-off views of every level in build/views |
| `make read-error-eco` | release 1.1's ECO of the kit-updated database into build/read_error: copy and synthesis of the patched RTL, the netlist patch, placement, routing, repair and views' inputs (routing not closed) |
| `make read-error-copy`, `make signoff-design-read-error` | the patched copy in build/read_error, and its lock, design and bench checks as CI runs them |
| `make swap-trial` | times a patch of 3,000 Vt swaps on the routed database |
| `make picture-routed`, `make picture-eco`, `make picture-read-error` | the layout pictures in runs/ |
| `make clip-route`, `make grid-trial`, `make clock-guides` | router time on a window, static drop of a grid variant, clock guide lengths |
| `make check-floorplan`, `make check-constraints`, `make xcheck`, `make vt-check`, `make scan-check` | own checks, each with a `-selftest` target |
| `make model` | the Murphi protocol models of both releases (needs `rumur`); not in CI |
| `python3 model/make_cases.py --check` | regenerates the bench cases in tests/cases/ and compares them |

A stage is built again when the content of its inputs changes, but not for new
tools, so `make signoff` always starts from an empty work folder.

The project needs the installed tools: OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`) with the ASAP7 platform, Yosys, Verilator, Icarus Verilog,
KLayout, and the sign-off command `signoff`, which is the project's sign-off:
only its SIGNOFF PASS counts as signed off.
