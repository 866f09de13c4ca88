include = ["signoff/ring_fetcher.limits.toml", "signoff/ring_fetcher.common.toml"]
design = "design.json"
# 84,000 cells after routing: the tools' time-outs are tripled for the deck, proof and
# gate-level runs on the full layout.
patience = 3

# response status
[[allow]]
what = "unread_input"
names = ["m_axi_rresp"]
reason = "release 1.0 ignores the read response status"

[files]
synth = "build/flow/results/1_2_yosys.v"
odb = "build/flow/results/6_final.odb"
gds = "build/flow/results/6_final.gds"

