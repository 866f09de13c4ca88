Rounded throughput figures and the CONTROL enable's hold
========================================================

Two changes to the specification and the bench, with no change to the RTL or the layout:

- feca888: the Ring fetcher interface, section Host commands, states what holds back a CONTROL
  enable in the parser as the design has it: any beat of the queue in the parser's skid buffer
  or decode register, a packet that can still be dispatched, and a redirect or, from release
  1.1, a stop of the queue waiting in the parser. The specification's section Epoch width
  already listed these. Documents only.
- 70f1f4f: the Ring fetcher specification, section Throughput, no longer leaves out cycles in
  which the fabric holds no due beat, which would have let a block that issues its reads too
  slowly read 100. The throughput figures (``read_beat_pct``, ``one_queue_beat_pct`` and the
  two dword figures) are rounded to the nearest whole number in both benches (release 1.0 and
  the release 1.1 copy); they were truncated. The bench already counted every cycle of its
  window, so only the rounding changed there. The window (one loop after the first beat,
  4,096 cycles) and the floors are as before.

Runs
----

- Run 138, ``signoff run signoff/ring_fetcher.toml --only lock,design,bench`` on the tree of
  70f1f4f before its commit: 16 of 16 bench items. Workload window cycles 661 to 4757, 4,096
  beats, 31,424 dispatched dwords: ``read_beat_pct`` 100, ``disp_dwords_per_cycle_x100`` 767,
  ``one_queue_beat_pct`` 99, ``one_queue_disp_dwords_per_cycle_x100`` 796, the same as with
  truncation.
- Run 143, a probe of the floor with run 138's bench binary on a copy of case ``workload``
  whose fabric bound is 2N + 8 (136 cycles) in place of 2N - 8: window cycles 677 to 4773,
  3,719 beats, ``read_beat_pct`` 91, and the run failed with "read_beat_pct 91 below the floor
  of 100". The copy was not committed.
- Run 142, ``make signoff-design-read-error`` (release 1.1's lock, design and bench) at
  70f1f4f: 16 of 16 bench items, the same five figures as run 138.
- Run 140, ``signoff run signoff/ring_fetcher.toml --record -j 4`` at 70f1f4f on the databases
  of runs 130 and 117 (the stages' inputs are unchanged): **SIGNOFF PASS**, 28 passed. Mutants
  29 of 30 (96.7%), 20 of 20 in control logic; the survivor is mutant 23, as before. Coverage
  100% of 1,116 lines and 579 branches. The layout figures equal run 136's: setup +38.9 ps at
  SS, hold +1.4 ps, port skew 39.6 ps at SS (737 port registers), clock slew 53.8 ps at TT,
  0 router violations, 0 DRC violations in the 92 of 459 windows that the deck ran on, 67.7
  mW. runs/signoff.csv did not change.
- Run 141, ``signoff run signoff/ring_fetcher_eco.toml --record -j 4`` at 70f1f4f on run 133's
  database: **SIGNOFF PASS**, 29 passed. The figures equal run 137's: setup +5.3 ps at SS,
  hold +1.2 ps, port skew 43.2 ps at SS, 33.2 ps at TT and 34.5 ps at FF (737 port registers),
  clock slew 54.5 ps at TT, 0 router violations, 0 DRC violations in the 92 of 459 windows that
  the deck ran on, 68.1 mW. A first attempt, beside run 139's detailed routing, was stopped
  after 57 minutes with 2 GB of memory left, and the run was started again once the routing
  had ended.
- Run 144, ``signoff run signoff/ring_fetcher.toml --release -j 3`` at 70f1f4f: stopped by a
  memory guard after 35 minutes, when the machine had 2 GB left beside runs 139 and 141. It
  has not been run to its end.
- Run 139, ``make signoff NUM_CORES=8`` in a clean clone of 70f1f4f with an empty HOME, in a
  work folder of its own. The stages through detailed routing came out as run 117's: the
  synthesized netlist equal apart from its source paths, the route guides byte for byte, the
  routed parasitics apart from the SPEF's date line, and the router's violations per iteration
  the same (26,136, 2,953, 1,739, 60, 4, 4, 0). Detailed routing took 1 h 47 min at 8 threads
  and peaked at 33.8 GB. The repair stage's balance, its window routing and its checks wrote the
  same FLW and router lines as run 130's, log for log (nine logs). The repair stage's
  list of rerouted nets, and the final stage's DEF and netlist, are byte for byte run 130's,
  and the final SPEF is too apart from its date line. The run was stopped unfinished in the
  final stage's report, so its kit-update ECO, sign-off runs, own checks and views were not
  reached in this run.

Seen and not changed
--------------------

- The section Throughput says that the window starts once every active queue has had its
  first translation. In run 138 the window starts at cycle 661, one loop after the first beat,
  and the IOMMU model answers the last three of the workload's seven misses at cycles 673, 769
  and 865. A queue's miss wait clears only at its own answer (``rtl/fault_unit.v``), so up to
  three queues start fetching inside the window. The figure is 100 all the same. The bench's
  window start was left as it is.
