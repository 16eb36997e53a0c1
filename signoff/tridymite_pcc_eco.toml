include = ["signoff/tridymite_pcc.limits.toml", "signoff/tridymite_pcc.common.toml", "signoff/tridymite_pcc.feed_$feed.toml"]
name = "tridymite_pcc_eco"
design = "designs/tridymite_pcc_eco.json"
patience = 4

# Release 1.1: the reference-loss bit, an ECO on the routed top of release 1.0.1
[vars]
feed = "bumps"

[files]
synth = "build/eco/tridymite_pcc/1_synth.v"
def = "build/eco/tridymite_pcc/6_final.def"
gds = "build/eco/tridymite_pcc/6_final.gds"

[frozen]
start = "build/flow/tridymite_pcc/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_apb_regs.u_dsp_side.locked_q$_DFF_PP0_", "u_apb_regs.u_dsp_side.ref_lost_q$_DFFE_PP0P_"]
reason = "the two registers of the reference-loss bit are added sinks of clk_dsp, each on the nearest leaf of the released tree with room under the fanout limit"

# The ECO's own targets
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "nets_rerouted"
max = 1200

[[goal]]
figure = "setup_slack_ns"
min = 0.2

[[goal]]
figure = "hold_slack_ns"
min = 0.05
