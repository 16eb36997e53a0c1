include = "signoff/pcc_lane.limits.toml"
design = "designs/pcc_lane.json"
patience = 2

[files]
synth = "build/flow/pcc_lane/1_synth.v"
def = "build/flow/pcc_lane/route/final.def"
gds = "build/flow/pcc_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pcc_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pcc_lane_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Lane boundary budgets, derived in constraints/pcc_lane_func.sdc from the top's floorplan
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 3.9]

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 4.7]

[[timing.port]]
name = "ref_*"
modes = ["func"]
input_ns = [0.0, 13.0]

[[timing.port]]
name = "rst_ref_n"
modes = ["func"]
input_ns = [0.0, 13.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.9]
output_ns = [0.0, 4.9]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 4.9]
output_ns = [0.0, 4.9]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10
