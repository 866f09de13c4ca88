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

![placed layout](runs/placed.png)

The specification is in doc/: the plan with floorplan and clocking
(doc/plan.rst), the ports, commands and ordering rules (doc/interface.rst),
the integration notes (doc/integration.rst) and the design review table
(doc/design_review.rst).

## Targets and results

Figures from RTL simulation rest on behavioural models of the two fakeram
macros, and every timing figure rests on their typical-only views with a 10%
derate: they are estimates. "Not run" means the stage has not been reached.

| target | requirement | measured | run | commit |
|---|---|---|---|---|
| read throughput, sustained workload | `bench_read_beat_pct` at least 100 (one beat per cycle) | 100 | bench `test=workload`, RTL simulation | 7c13246 |
| one busy queue | full rate (design review finding 1) | 99 beats per 100 cycles | bench `test=one_queue` | 7c13246 |
| translation hit latency | at most 5 cycles from fetch request to AR | 4 by construction; the RTL assertion holds in every bench run | all twelve bench runs | 7c13246 |
| bench | every run passes | 12 of 12 runs, BENCH PASS | `signoff --only design,bench` | 7c13246 |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 18 of 20 | `signoff --only mutants` | 7c13246 |
| coverage | 90% of lines and branches | 99.81% lines, 99.64% branches | `signoff --only coverage` | 7c13246 |
| size | about 50,000 cells (estimate); `OUTSTANDING` 64 to 128 | 73,491 cells at `OUTSTANDING` = 64 (75,401 at 128) | runs/01_first_synthesis.rst, runs.csv run 7 | 28f26e4 |
| outline | 1.6:1 at 52% starting utilization | die 259.200 x 162.000 um, core 252.288 x 157.680 um, 51.9% | runs.csv run 8, floorplan check | cea6e30 |
| core clock, setup at SS | 1.142 ns, 5% OCV, 35 ps uncertainty | WNS +114.7 ps after placement with repair (ideal clocks, placement parasitics) | runs.csv run 8 | cea6e30 |
| hold | 8 ps uncertainty, checked at FF | 0.0 ps after placement; +4.8 ps after a clock tree trial with 13,659 hold buffers | runs.csv runs 8 and 10 | cea6e30 |
| clock tree | built tree, setup met | trial: WNS -14.2 ps on one clock-gate enable | runs.csv run 10, runs/04_clock_tree_trial.rst | cea6e30 |
| M7 reservation | one track in three across the block | 1,350 of 4,050 M7 tracks blocked | floorplan check, run 8 | cea6e30 |
| routing layers | M1 to M7 signal, M8 and M9 power | power straps on M8 and M9, pins on M9; global routing trial on M2 to M7 with no overflow, M7 2.2% used; detailed routing not run | floorplan check, run 8; runs.csv run 11 | cea6e30 |
| SLVT share | at most 32% of cells | 11.11% of the synthesized netlist (run 7), 5.51% after the clock tree trial | `make vt-check` on runs 7 and 10 | 28f26e4, cea6e30 |
| scan | full scan, 16 chains | 17,056 scan flip-flops on 16 chains, shift simulation passes | `make scan-check` on run 8 | cea6e30 |
| static IR drop | within 2% per rail | not run | | |
| sign-off | SIGNOFF PASS | not run (no routed database yet) | | |
| kit-update ECO | every target met after the update | not started | | |

## Status

The design is **not signed off**. Closed: the specification and review table,
the two Murphi protocol models, the reference model, the complete RTL at full
size, the self-checking bench (12 runs, every design-review finding covered by
a named run), mutants and coverage, the constraints for both modes, the flow
through placement with repair at 875 MHz, and CI. Open: the clock tree (one
clock-gate enable check fails by 14 ps in the trial, and the gates and memory
clock pins need their place in the tree), hold repair after global routing
(stalled at -7.7 ps on one scan input in the trial), detailed routing, GDS,
extraction, the full
`signoff run` with power and IR drop, the RTL freeze with the fixed outline,
the hand-off views, and the kit-update ECO.

Known weaknesses, each recorded where it was found:
- The block is 73,491 cells against the 50,000-cell estimate, mostly the
  reorder buffer's 128 line tags kept in flip-flops with their read
  multiplexers. `OUTSTANDING` is therefore at 64, and the block tolerates 128
  cycles of memory latency at full rate, not 256.
- Three mutants survive: two that no port shows (a restart-offset reset value
  that is always rewritten before use, and an invalidation completion that is
  only delayed), and one that needs a chosen read ID to be the last in flight
  at an invalidation, which no run arranges yet.
- Two coverage points are not reached: a fault record retiring in the very
  cycle its queue's epoch changes (reachable, but no host word can be aimed at
  one core cycle), and the default arm of the fetch engine's planner state
  machine (no state code reaches it). No exclusion is written.
- CI takes about 45 minutes, above the 20-minute aim, because timing-driven
  global placement alone takes about 20 minutes at this size
  (runs/03_untimed_global_placement.rst).

## Building and testing

The test command is `make ci`, which `.ci/run` calls on every landing. It runs
`signoff run signoff/ring_fetcher.toml --only lock,design,bench,coverage,mutants`, the
flow through global placement, the constraint and floorplan checks with their
self-tests, and `signoff run --early` on the placed database. A run of `.ci/run`
from a clean checkout of cea6e30, with an empty HOME, printed `8 passed, 0 failed`
in 45 minutes on eight cores.

| command | what it does |
|---|---|
| `make synth`, `make floorplan`, `make ci-flow`, `make place` | the flow by stage; a stage is redone when the content of its inputs changes |
| `make check-floorplan`, `make check-constraints` | own checks of the placed design against the floorplan, scan and constraint targets |
| `make xcheck`, `make vt-check`, `make scan-check` | own checks: four-state simulation after reset, SLVT share, scan shift through every chain (each has a `-selftest` target) |
| `make model` | the two Murphi protocol models (needs `rumur` from Debian); not run in CI |
| `python3 model/make_cases.py --check` | regenerates the bench cases in tests/cases/ from the reference model and compares them |

The project needs the installed tools: OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`) with the ASAP7 platform, Yosys, Verilator, Icarus Verilog,
KLayout, and the sign-off command `signoff`, which is the project's sign-off:
only its SIGNOFF PASS counts as signed off.
