include = ["signoff/tridymite_pcc_long.limits.toml", "signoff/tridymite_pcc.common.toml", "signoff/tridymite_pcc_long.window.toml", "signoff/tridymite_pcc_long.feed_$feed.toml"]
design = "designs/tridymite_pcc_long.json"
# The long-window derivative's top. It takes the base top's twelve runs,
# written at 1024 window words in tests/cases/long: ref_lost, which reaches
# its LOOP_STATUS logic, in place of snapshot_sat.
patience = 4

# Supply feed of the static drop: the bump array, or edge for the strap ends alone (-D feed=edge)
[vars]
feed = "bumps"

[files]
synth = "build/long/flow/tridymite_pcc/1_synth.v"
def = "build/long/flow/tridymite_pcc/6_final.def"
gds = "build/long/flow/tridymite_pcc/6_final.gds"

# Base grade, 115.2 MHz; the lane is judged by the derivative's lane run
[[mode]]
name = "func"
sdc = ["constraints/tridymite_pcc_func.sdc"]
vars = { PCC_GRADE = "base" }

[[mode]]
name = "shift"
sdc = ["constraints/tridymite_pcc_shift.sdc"]
vars = { PCC_GRADE = "base" }

# The derivative lane's view of both modes (make PRODUCT=long mode-views-pcc_lane)
[[macro]]
name = "pcc_lane"
lef = "build/long/flow/pcc_lane/abstract/pcc_lane.lef"
gds = "build/long/flow/pcc_lane/6_final.gds"
lib = { slow = "build/long/flow/pcc_lane/modes/pcc_lane_slow.lib", typical = "build/long/flow/pcc_lane/modes/pcc_lane_typ.lib", fast = "build/long/flow/pcc_lane/modes/pcc_lane_fast.lib" }
report = "build/signoff/pcc_lane_long/report.json"

# The base grade's power goal: the whole block on the derivative's workload
# run at the typical corner
[[goal]]
figure = "power_mw"
max = 115.0

# The derivative's die from its derived lane outline (doc/floorplan.rst,
# section Outline of the long-window derivative), inside the locked ceiling
[[goal]]
figure = "die_area_um2"
max = 8325375
