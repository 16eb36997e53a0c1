# SRAMs, port budgets and crossings of the top, the same at both speed grades

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Scan ports in func, by the domain of their chain as the constraints budget them
[[timing.port]]
name = ["scan_in[3]", "scan_in[7]", "scan_in[11]", "scan_in[15]", "scan_in[18]", "scan_out[3]", "scan_out[7]", "scan_out[11]", "scan_out[15]", "scan_out[18]"]
modes = ["func"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]

[[timing.port]]
name = ["scan_in[19]", "scan_out[19]"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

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

[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]"]
reason = "accesses are 32 bits wide, so the interface ignores the byte address bits 1:0"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request_q", "u_apb_regs.apb_alive_q", "u_apb_regs.u_dsp_side.ack_q", "u_apb_regs.u_dsp_side.ready_q", "u_apb_regs.u_dsp_side.want_q", "u_refin.first_q", "u_refin.full_q", "u_refin.locked_q", "u_refin.order_toggle_q", "u_refin.slot_gray_q"]
reason = "request and acknowledge toggles of the APB bridge, the bridge's link state and settings request, and the reference input's lock flags and Gray-coded slot count, each through a two-stage pcc_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.hold_op_q", "u_apb_regs.hold_copy_q", "u_apb_regs.hold_lane_q", "u_apb_regs.hold_data_q", "u_apb_regs.hold_enable_q", "u_apb_regs.hold_lag_q", "u_apb_regs.hold_drift0_q", "u_apb_regs.hold_freq0_q", "u_apb_regs.hold_gain_t_q", "u_apb_regs.hold_gain_p_q", "u_apb_regs.hold_mu_q", "u_apb_regs.hold_main_tap_q", "u_apb_regs.u_dsp_side.error_q", "u_apb_regs.u_dsp_side.response_q"]
reason = "held request, settings flag, settings and response words of the bridge, stable from before the synchronized toggle that enables their capture until it is acknowledged"

[[crossing]]
scheme = "reset"
from = ["rst_dsp_n", "rst_ref_n", "presetn"]
modes = ["func"]
reason = "each reset port is asserted asynchronously and released through its own pcc_reset_sync"
