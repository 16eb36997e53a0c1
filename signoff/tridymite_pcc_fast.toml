include = ["signoff/tridymite_pcc_fast.limits.toml", "signoff/tridymite_pcc.common.toml", "signoff/tridymite_pcc.window.toml", "signoff/tridymite_pcc.feed_$feed.toml"]
design = "build/designs/tridymite_pcc_fast.json"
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

# Fast grade, 129.6 MHz, on the same layout; the lane is judged by its fast run
[[mode]]
name = "func"
sdc = ["constraints/tridymite_pcc_func.sdc"]
vars = { PCC_GRADE = "fast" }

[[mode]]
name = "shift"
sdc = ["constraints/tridymite_pcc_shift.sdc"]
vars = { PCC_GRADE = "fast" }

# The lane's view of both modes, whose arcs carry a condition on test_mode,
# which each mode holds by case analysis (make mode-views-pcc_lane)
[[macro]]
name = "pcc_lane"
lef = "build/flow/pcc_lane/abstract/pcc_lane.lef"
gds = "build/flow/pcc_lane/6_final.gds"
lib = { slow = "build/flow/pcc_lane/modes/pcc_lane_slow.lib", typical = "build/flow/pcc_lane/modes/pcc_lane_typ.lib", fast = "build/flow/pcc_lane/modes/pcc_lane_fast.lib" }
report = "build/signoff/pcc_lane_fast/report.json"

# Release 1.3 fast grade: the whole block on the workload run at the fast
# clocks, at the typical corner, at the same energy a sample as the base grade's goal
[[goal]]
figure = "power_mw"
max = 129.3

# Release 1.5: the die from the derived lane outline (doc/floorplan.rst,
# section Die), inside the locked ceiling
[[goal]]
figure = "die_area_um2"
max = 7329752
