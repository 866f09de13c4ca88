# Release 1.1: the kit-updated block with AXI read errors handled, by a functional ECO on its
# routed database (make read-error-eco). The same locked limits and shared settings; the patched
# RTL, bench and model are the copy that make lays out in build/read_error.
include = ["signoff/ring_fetcher.limits.toml", "signoff/ring_fetcher.common.toml"]
design = "eco/read_error/design.json"
patience = 3

[files]
synth = "build/read_error/synth/results/1_2_yosys.v"
odb = "build/read_error/results/6_final.odb"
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
except = ["FILLER_*", "KIT_FILL_*"]
reason = "functional ECO on the kit-updated database: outline, pins, macros and every existing gate stay where they are and only new cells are placed; the fill cells are taken out before the patch is placed and the block is filled again after it"
