include = ["signoff/tridymite_pcc.limits.toml", "signoff/tridymite_pcc.common.toml", "signoff/tridymite_pcc.feed_$feed.toml"]
design = "designs/tridymite_pcc.json"
patience = 4

# Supply feed of the static drop: the bump array, or edge for the strap ends alone (-D feed=edge)
[vars]
feed = "bumps"

[files]
synth = "build/flow/tridymite_pcc/1_synth.v"
def = "build/flow/tridymite_pcc/6_final.def"
gds = "build/flow/tridymite_pcc/6_final.gds"

# Release 1.2 power recovery: the whole block on the workload run at the typical corner
[[goal]]
figure = "power_mw"
max = 115.0
