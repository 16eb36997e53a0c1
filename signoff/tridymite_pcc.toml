include = ["signoff/tridymite_pcc.limits.toml", "signoff/tridymite_pcc.common.toml", "signoff/tridymite_pcc.window.toml", "signoff/tridymite_pcc.feed_$feed.toml"]
design = "designs/tridymite_pcc.json"
# Sign-off takes twelve bench runs. The top keeps ref_lost, which reaches its
# LOOP_STATUS logic, and leaves out snapshot_sat, whose SAT logic is the
# lane's and is signed off there; make bench-all runs all thirteen.
patience = 4

# Supply feed of the static drop: the bump array, or edge for the strap ends alone (-D feed=edge)
[vars]
feed = "bumps"

[files]
synth = "build/flow/tridymite_pcc/1_synth.v"
def = "build/flow/tridymite_pcc/6_final.def"
gds = "build/flow/tridymite_pcc/6_final.gds"

# Base grade, 115.2 MHz; the lane is judged by its base run
[[mode]]
name = "func"
sdc = ["constraints/tridymite_pcc_func.sdc"]
vars = { PCC_GRADE = "base" }

[[mode]]
name = "shift"
sdc = ["constraints/tridymite_pcc_shift.sdc"]
vars = { PCC_GRADE = "base" }

# The lane's view of both modes, whose arcs carry a condition on test_mode,
# which each mode holds by case analysis (make mode-views-pcc_lane)
[[macro]]
name = "pcc_lane"
lef = "build/flow/pcc_lane/abstract/pcc_lane.lef"
gds = "build/flow/pcc_lane/6_final.gds"
lib = { slow = "build/flow/pcc_lane/modes/pcc_lane_slow.lib", typical = "build/flow/pcc_lane/modes/pcc_lane_typ.lib", fast = "build/flow/pcc_lane/modes/pcc_lane_fast.lib" }
report = "build/signoff/pcc_lane/report.json"

# Release 1.2 power recovery: the whole block on the workload run at the typical corner
[[goal]]
figure = "power_mw"
max = 115.0

# Release 1.5: the die from the derived lane outline (doc/floorplan.rst,
# section Die), inside the locked ceiling
[[goal]]
figure = "die_area_um2"
max = 7329752
