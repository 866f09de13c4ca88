# The block after the kit-update ECO (make kit-eco): the signed-off database with every banned
# master replaced and slew, hold and setup repaired under the updated kit's parasitics. The same
# locked limits and shared settings as the signed-off block; every corner is extracted with the
# updated kit's rules (M2 to M7 capacitance at 110%), which make kit-update writes.
include = ["signoff/ring_fetcher.limits.toml", "signoff/ring_fetcher.common.toml"]
design = "design.json"
# 84,000 cells after routing: the tools' time-outs are tripled, as for the signed-off block.
patience = 3

# response status
[[allow]]
what = "unread_input"
names = ["m_axi_rresp"]
reason = "release 1.0 ignores the read response status"

[files]
synth = "build/flow/results/1_2_yosys.v"
odb = "build/kit_eco/results/6_final.odb"
gds = "build/kit_eco/results/6_final.gds"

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

# The ECO starts from the signed-off database and may change cells' masters and add buffers: no
# port, pin shape, pin order, outline or signed-off cell's place may differ, and the logic is the
# same up to sizes, Vt and buffers. Macro placement is held by placement, since the macros are
# cells of the start database.
[frozen]
start = "build/flow/results/6_final.odb"
keep = ["logic", "ports", "pins", "pin_order", "outline", "placement"]
reason = "kit-update ECO on the signed-off database: outline, pins and macro placement stay; masters change and buffers are added"
