# Release 1.1: the kit-updated block with AXI read errors handled, by a functional ECO on its
# routed database (make read-error-eco). The same locked limits and shared settings; the patched
# RTL, bench and model are the copy that make lays out in build/read_error.
include = ["signoff/ring_fetcher.limits.toml", "signoff/ring_fetcher.common.toml"]
design = "eco/read_error/design.json"
patience = 3

# -D database=8_2_place checks the placed patch before routing
[vars]
database = "6_final"

[files]
synth = "build/read_error/synth/results/1_2_yosys.v"
odb = "build/read_error/results/$database.odb"
gds = "build/read_error/results/6_final.gds"

[[corner]]
name = "SS"
role = "slow"
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rcx = "build/kit_update/rcx_patterns.rules"

# The ECO adds cells and moves pins of existing nets to them; no port, pin shape, pin order,
# outline or existing cell's place may differ.
[frozen]
start = "build/kit_eco/results/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "functional ECO on the kit-updated database: outline, pins, macros and every existing cell stay where they are; only new cells are placed"
