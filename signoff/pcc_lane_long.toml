include = ["signoff/pcc_lane_long.limits.toml", "signoff/pcc_lane.common.toml", "signoff/pcc_lane_long.window.toml", "signoff/pcc_lane_long.feed.toml"]
design = "designs/pcc_lane_long.json"
# The long-window derivative's lane. It takes the base lane's twelve runs,
# written at 1024 window words in tests/cases/long: snapshot_sat in place of
# ref_lost, which reaches only the top's LOOP_STATUS logic.
patience = 2

[files]
synth = "build/long/flow/pcc_lane/1_synth.v"
def = "build/long/flow/pcc_lane/6_final.def"
gds = "build/long/flow/pcc_lane/6_final.gds"

# Base grade, 115.2 MHz, at which the derivative is laid out
[[mode]]
name = "func"
sdc = ["constraints/pcc_lane_func.sdc"]
vars = { PCC_GRADE = "base" }

[[mode]]
name = "shift"
sdc = ["constraints/pcc_lane_shift.sdc"]
vars = { PCC_GRADE = "base" }

# The base grade's power goal: one lane on the derivative's workload run at
# the typical corner
[[goal]]
figure = "power_mw"
max = 22.5

# The derivative's lane outline, derived from its own routed area at 52%
# utilization with the spares (doc/floorplan.rst, section Outline of the
# long-window derivative), inside the locked ceiling
[[goal]]
figure = "die_area_um2"
max = 1576618
