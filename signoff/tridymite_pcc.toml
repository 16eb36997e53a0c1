include = "signoff/tridymite_pcc.limits.toml"
design = "designs/tridymite_pcc.json"
patience = 4

[files]
synth = "build/flow/tridymite_pcc/1_synth.v"
def = "build/flow/tridymite_pcc/6_final.def"
gds = "build/flow/tridymite_pcc/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tridymite_pcc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tridymite_pcc_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "pcc_lane"
lef = "build/flow/pcc_lane/abstract/pcc_lane.lef"
gds = "build/flow/pcc_lane/6_final.gds"
lib = { slow = "build/flow/pcc_lane/abstract/pcc_lane_slow.lib", typical = "build/flow/pcc_lane/abstract/pcc_lane_typ.lib", fast = "build/flow/pcc_lane/abstract/pcc_lane_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10
