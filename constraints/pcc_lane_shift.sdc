# pcc_lane scan shift mode

# Clocks
create_clock -name clk_lane -period 40.0 [get_ports clk_lane]
create_clock -name clk_ref -period 40.0 [get_ports clk_ref]

set_clock_uncertainty -setup 1.2 [get_clocks {clk_lane clk_ref}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_lane clk_ref}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test controls
# test_mode 1 hands the reset ports straight to every flop and forces the clock gates open.
set_case_analysis 1 [get_ports test_mode]
# scan_en 1 selects the scan input of every flop.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]

# Scan ports, a quarter of the tester period each way
source /opt/signoff/sdc.tcl
set outside_lane [at_mean_arrival clk_lane]
set outside_ref [at_mean_arrival clk_ref]

set_input_delay {*}$outside_lane -max 10.0 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$outside_lane -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_output_delay {*}$outside_lane -max 10.0 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$outside_lane -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay {*}$outside_ref -max 10.0 [get_ports {scan_in[3]}]
set_input_delay {*}$outside_ref -min 0.0 [get_ports {scan_in[3]}]
set_output_delay {*}$outside_ref -max 10.0 [get_ports {scan_out[3]}]
set_output_delay {*}$outside_ref -min 0.0 [get_ports {scan_out[3]}]

# Functional ports stay quiet during shift but keep a budget, so that no
# endpoint is left untimed.
set functional_inputs [get_ports -filter "direction == input" {in_* loop_* cfg_* snap_* frame_start}]
set functional_outputs [get_ports -filter "direction == output" {out_* corr_* snap_* stat_*}]
set_input_delay {*}$outside_lane -max 10.0 $functional_inputs
set_input_delay {*}$outside_lane -min 0.0 $functional_inputs
set_output_delay {*}$outside_lane -max 10.0 $functional_outputs
set_output_delay {*}$outside_lane -min 0.0 $functional_outputs
set_input_delay {*}$outside_ref -max 10.0 [get_ports {ref_*}]
set_input_delay {*}$outside_ref -min 0.0 [get_ports {ref_*}]

# Reset ports
# In test mode the lane's reset synchronizers are bypassed and each reset port
# reaches the reset pins of its own domain's flops directly, so the tester
# drives it like a scan input, and recovery and removal are checked on every
# reset pin.
set_input_delay {*}$outside_lane -max 10.0 [get_ports rst_lane_n]
set_input_delay {*}$outside_lane -min 0.0 [get_ports rst_lane_n]
set_input_delay {*}$outside_ref -max 10.0 [get_ports rst_ref_n]
set_input_delay {*}$outside_ref -min 0.0 [get_ports rst_ref_n]

# Clock crossings
# None: clk_ref and clk_lane meet only inside the window SRAM.
