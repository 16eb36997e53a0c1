# Macros, port budgets and crossings of the lane, the same at both speed grades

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
name = ["scan_in[3]", "scan_out[3]"]
modes = ["func"]
input_ns = [0.0, 13.0]
output_ns = [0.0, 13.0]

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

[[crossing]]
scheme = "reset"
from = ["rst_lane_n"]
modes = ["func"]
reason = "the lane reset from the top is asserted asynchronously and released through u_reset_sync in the clk_lane domain"
