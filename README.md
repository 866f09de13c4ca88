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
to the dispatcher in that queue's stream. Its RTL patch and bench are done, and
its layout, a functional ECO of the kit-updated block (level
`ring_fetcher_read_error`), is deferred.

<img src="runs/routed_eco.png" width="480" alt="the block with the mended RTL after the kit-update ECO (run 133, db9427e): routing layers in colour, macros outlined">

The specification is in doc/ (plan.rst, interface.rst, integration.rst and
design_review.rst), and the run records are in runs/, listed in runs/runs.csv.

## Targets and results

The figures below are from runs 130 to 141: run 117's stages through detailed
routing (`make signoff NUM_CORES=8` in a clean clone of e2c3def, whose inputs
to those stages are unchanged), then the repair stage with the port clock
balance, the final stage and the kit-update ECO at db9427e (`make final`, `make
kit-eco`, runs 130 and 133) and their own checks (run 135), and `signoff run
--record` of both levels at 70f1f4f (runs 140 and 141), which differs from
db9427e only in the bench's rounding of its throughput figures and in the
documents. Both levels are signed off at 70f1f4f: **SIGNOFF PASS** for
`ring_fetcher` (run 140) and **SIGNOFF PASS** for `ring_fetcher_eco` (run 141).
`make signoff` in a clean clone of 70f1f4f (run 139) rebuilt run 117's stages
through detailed routing exactly (the same netlist, route guides and routed
parasitics), and the repair and final stages as run 130 (the same DEF and
netlist); it was stopped in the final stage, before the kit-update ECO, its sign-off
runs, own checks and views. The run record is runs/21_throughput_rounding.rst, and
runs/20_scan_port_registers.rst for the layout.
Release 1.0's signed-off figures, on the RTL before the mends, are in
runs/16_release.rst (runs 88 to 96, 2c3e4e1). Simulation figures rest on
behavioural models of the two fakeram macros and timing figures on their
typical-only views with a 10% derate, so they are estimates.

| target | requirement | original block (`ring_fetcher`) | after the kit-update ECO (`ring_fetcher_eco`) |
|---|---|---|---|
| sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 28 passed (run 140) | **SIGNOFF PASS**, 29 passed (run 141) |
| core clock, setup | 1.142 ns at SS, 5% OCV, 35 ps uncertainty; 38 ps kept for the kit update | +38.9 ps at SS, +175.1 ps at TT, +231.8 ps at FF | +5.3 ps at SS, +162.8 ps at TT, +224.4 ps at FF with the updated extraction |
| hold | 8 ps uncertainty; every corner | +4.3 ps SS, +6.5 ps TT, +1.4 ps FF | +4.2 ps SS, +4.1 ps TT, +1.2 ps FF |
| clock slew | 60 ps at TT | 53.8 ps | 54.5 ps |
| port skew | within the port budgets (57.1 ps at SS for clk_core) | 39.6 ps at SS, 31.5 ps at TT, 33.0 ps at FF (737 port registers) | 43.2 ps at SS, 33.2 ps at TT, 34.5 ps at FF (737 port registers) |
| static IR drop | within 2% per rail | 1.57% (11.0 mV) | 1.57% (11.0 mV) |
| power | from the workload activity | 67.7 mW (leakage 1.25 mW) | 68.1 mW (leakage 1.25 mW) |
| cells | about 50,000 (estimate); at most 100,000 | 86,644 placed, 75,274 synthesized | 86,653 instances in the netlist (check-banned) |
| outline | locked: 42,690 to 42,697 um2, 1.59 to 1.61 | 261.360 x 163.350 um, 42,693 um2, 1.60; 55.5% placed | the same; the frozen check passes |
| routing and decks | M2 to M7, one M7 track in three reserved, DRC and LVS clean | 0 router violations; 0 DRC violations in the 92 of 459 windows that sign-off's deck ran on; LVS passes | 0 router violations; 0 DRC violations in the 92 of 459 windows that the deck ran on; LVS passes |
| bench, mutants, coverage | every run; 85% of mutants, 70% in control; 90% lines and branches | 16 of 16 bench items, 24 of 24 gate-level; 96.7% and 100%; 100% lines, 100% branches | the same RTL; 16 of 16 bench items, 24 of 24 gate-level |
| banned masters | none in the netlist and GDS after the update | not applicable | none of the 173 in the netlist (86,653 instances) or GDS; the check fails on planted copies (`make check-banned`, its self-test) |
| own checks | SLVT share at most 32%, scan shift, four-state check, floorplan and M7 reservation | pass: SLVT 6.62% of 86,644; 16 chains, 1,193 bits through each; 1,362 of 4,084 M7 tracks reserved; xcheck | pass: SLVT 6.26% of 86,644; the same chains and floorplan |

## Status

Release 1.0's RTL was mended after its layout (e25f6f9): the IOMMU response link
took a message while an invalidation was open, a line held in the parser across
16 epoch steps of its queue was parsed into the new stream, and the translation
cache compared SRAM output in cycles without chip enable. Each fault has a bench
case that fails on the unmended RTL (runs/18_rtl_mends.rst, doc/design_review.rst,
Known gaps). Both levels were built again with the mended RTL (run 117), and
missed hold at one scan input and clk_core port skew. The repair stage now
balances the port registers' clock, the scan chains' first and last registers
among them, and adds hold buffers on the routed database before its Vt swaps
(doc/plan.rst, Clock trees). The balance's new nets are routed in windows and
checked by the router's own checker over each net's box, and routed again at
each marker between such a net and another (runs/19_port_balance.rst,
runs/20_scan_port_registers.rst). With that, both levels are signed off at
db9427e and again, with the bench's throughput figures rounded, at 70f1f4f;
signoff/pending keeps only release 1.1's rows. Release 1.0's
signed-off database (runs 88 to 96, 2c3e4e1) has the three RTL faults.

Open:
- `make signoff` has not run to its end from a clean clone of 70f1f4f: run 139
  reproduced the layout through the final stage's DEF and was stopped
  unfinished in the final stage. The hand-off views (`make views`) were not
  written from these databases.
- `signoff run --release` has not been run: run 144 was stopped after 35
  minutes to keep memory for the clean build beside it.
- The section Throughput says that the workload window starts once every
  active queue has had its first translation; in the bench it starts one loop
  after the first beat (cycle 661), and the last three of the run's seven misses
  are answered at cycles 673, 769 and 865 (run 138). The figure is 100 all the
  same.
- Release 1.1 (AXI read errors) is specified, reviewed (findings 11 to 22),
  model-checked (`make model`), and its RTL patch, reference model and bench
  carry the mends and pass; CI runs them. Its layout ECO is deferred: its
  scripts (`make read-error-eco`) ran on release 1.0's database from before the
  mends, where the patch was placed and proved equal (run 108) and routed with
  14 router violations left (run 116, 2243ba5). They stay in the tree outside
  `make signoff`, and the level's misses stand in signoff/pending. Its bench is
  a separate copy and does not have case `keep_hold`.
- A stopped queue's notice can wait without bound under one `disp_ready`
  pattern, and a run of bad lines costs every queue about six cycles a line
  (doc/design_review.rst, findings 19 and 20).
- `drt::check_drc -box` reports markers in the check boxes after a patch that
  sign-off does not (59 to 64 in the balance's boxes, run 130); they come from
  the checker's tiles (run 97), and the check loop acts only on those between a
  rerouted net and another net, so it could take one as an obstruction.
- The repair stage's own repair with new wires stays off (`ECO_REPAIR = 0`);
  the balance's delay and hold buffers are its only new cells, and slew and
  setup are repaired by Vt swaps alone.
- The plan's data-slew margin (at most 0.290 ns) is kept only where Vt swaps
  reach the driver (run 63).
- Mutant 23 (the parser's restart offset reset value) survives; doc/plan.rst,
  Testbench, gives the argument that no port can see it, which is not proven.
- Flow scripts that are stage inputs (kit_eco.tcl and six others) keep their
  opening summaries, and log message FLW-0968 names both a Vt swap and the
  window routing's count.
- CI took 48 minutes beside the repair stage at `NUM_CORES=4` (run 131), and
  23 minutes alone (run 113); the flow lane, global placement of the whole
  block, takes most of it.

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
early sign-off of its synthesis. From a clean clone of db9427e with an empty
HOME it printed `14 passed, 0 failed` in 48 minutes at `NUM_CORES=4` beside the
repair stage of run 130 (run 131), and from 60ad01c in 23 minutes alone (run
113). That is over the 20-minute aim because the flow lane, global placement of
the whole block and its checks, takes that long alone; release 1.1's steps run
beside it. Later commits change records, documents, signoff/pending and, at
70f1f4f, the rounding of the bench's throughput figures; at 70f1f4f the
sign-off checks that CI runs passed in runs 140 (with the whole sign-off) and
142 (release 1.1's lock, design and bench), and `make ci` was not run again.

| command | what it does |
|---|---|
| `make synth`, `make floorplan`, `make ci-flow`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final` | the flow by stage, to the GDS |
| `make signoff NUM_CORES=8` | every stage from an empty work folder, `signoff run` on `ring_fetcher` and `ring_fetcher_eco`, their own checks and views; not in CI |
| `make kit-update`, `make kit-update-selftest` | the updated kit in build/kit_update, checked against the installed kit |
| `make kit-eco` | the kit-update ECO of the final database into build/kit_eco, with its banned-master check |
| `make check-banned`, `make check-banned-selftest` | no banned master in the ECO'd netlist and GDS |
| `make views` | the hand-off views of both release 1.0 levels in build/views |
| `make read-error-eco` | release 1.1's ECO of the kit-updated database into build/read_error (copy and synthesis of the patched RTL, netlist patch, placement, routing, repair); written for the database before the RTL mends and run at 2243ba5 (runs 108 to 116, routing not closed); outside `make signoff` |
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
