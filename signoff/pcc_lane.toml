include = ["signoff/pcc_lane.limits.toml", "signoff/pcc_lane.common.toml", "signoff/pcc_lane.window.toml", "signoff/pcc_lane.feed.toml"]
design = "designs/pcc_lane.json"
# Sign-off takes twelve bench runs. The lane runs snapshot_sat, whose SAT logic
# is the lane's, in place of ref_lost, which reaches only the top's LOOP_STATUS
# logic; make bench-all runs all thirteen.
patience = 2

[files]
synth = "build/flow/pcc_lane/1_synth.v"
def = "build/flow/pcc_lane/6_final.def"
gds = "build/flow/pcc_lane/6_final.gds"

# Base grade, 115.2 MHz
[[mode]]
name = "func"
sdc = ["constraints/pcc_lane_func.sdc"]
vars = { PCC_GRADE = "base" }

[[mode]]
name = "shift"
sdc = ["constraints/pcc_lane_shift.sdc"]
vars = { PCC_GRADE = "base" }

# Release 1.2 power recovery: one lane on the workload run at the typical corner
[[goal]]
figure = "power_mw"
max = 22.5

# Release 1.5: the lane outline derived from its measured routed area at 52%
# utilization with the spares (doc/floorplan.rst, section Outline), inside
# the locked ceiling
[[goal]]
figure = "die_area_um2"
max = 1363083
