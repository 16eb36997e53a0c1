# pcc_lane functional mode

# Speed grade
# PCC_GRADE names the grade: base (115.2 MHz) or fast (129.6 MHz). Setup
# uncertainty is 3% of each period, rounded up to 0.1 ps.
if {![info exists ::env(PCC_GRADE)]} {
  error "PCC_GRADE is not set: base or fast"
}
switch -- $::env(PCC_GRADE) {
  base {
    set dsp_period 8.6805
    set ref_period 26.041
    set dsp_setup_uncertainty 0.2605
    set ref_setup_uncertainty 0.7813
  }
  fast {
    set dsp_period 7.7160
    set ref_period 23.148
    set dsp_setup_uncertainty 0.2315
    set ref_setup_uncertainty 0.6945
  }
  default {
    error "PCC_GRADE $::env(PCC_GRADE) is neither base nor fast"
  }
}

# Clocks
create_clock -name clk_lane -period $dsp_period [get_ports clk_lane]
create_clock -name clk_ref -period $ref_period [get_ports clk_ref]

set_clock_uncertainty -setup $dsp_setup_uncertainty [get_clocks clk_lane]
set_clock_uncertainty -setup $ref_setup_uncertainty [get_clocks clk_ref]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_lane clk_ref}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test controls
# test_mode 0 selects the synchronized resets and leaves the clock gates to their enables.
set_case_analysis 0 [get_ports test_mode]
if {[info exists ::flow_scan_free]} {
  # The flow leaves scan_en free so that repair also sees the shift paths'
  # hold, and bounds its tree by one clk_lane period.
  set_max_delay -ignore_clock_latency $dsp_period -from [get_ports scan_en]
} else {
  # scan_en 0 cuts the shift paths.
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]

# Port budgets, counted from the mean clock arrival at the lane's registers
source /opt/signoff/sdc.tcl
set outside_lane [at_mean_arrival clk_lane]
set outside_ref [at_mean_arrival clk_ref]

# West edge: sample input and residual output.
# These pins are wired straight to the top's west ports, 20 um away. The top's
# 3.5 ns input and 4.3 ns output budgets grow by 0.15 ns for the top's port
# buffer and wire, and by 0.25 ns for the offset between the lane's mean clock
# arrival and the top's.
set west_inputs [get_ports {in_data* in_valid}]
set west_outputs [get_ports {out_data* out_valid}]
set_input_delay {*}$outside_lane -max 3.9 $west_inputs
set_input_delay {*}$outside_lane -min 0.0 $west_inputs
set_output_delay {*}$outside_lane -max 4.7 $west_outputs
set_output_delay {*}$outside_lane -min 0.0 $west_outputs

# East edge: spine interface on clk_lane.
# The spine segment opposite the lane holds the far register. Outside the lane
# the path spends 0.5 ns in the spine register, up to 1.5 ns on a buffered
# route of 1,000 um along the spine, 0.7 ns of skew between the levels and
# 2.2 ns in the spine's own logic, which is 4.9 ns. The lane keeps the other
# 3.5 ns for its register, its logic and the route to the middle of its
# datapath band.
set spine_inputs [get_ports -filter "direction == input" {loop_* cfg_* snap_* frame_start}]
set spine_outputs [get_ports -filter "direction == output" {corr_* snap_* stat_*}]
set_input_delay {*}$outside_lane -max 4.9 $spine_inputs
set_input_delay {*}$outside_lane -min 0.0 $spine_inputs
set_output_delay {*}$outside_lane -max 4.9 $spine_outputs
set_output_delay {*}$outside_lane -min 0.0 $spine_outputs

# East edge: reference window write side on clk_ref.
# The reference input sits at the north end of the spine and reaches lane 3
# over about 4.2 mm, about 2 ns buffered at the slow corner, on top of the
# top's 11 ns input budget. The lane keeps the rest of the period for the
# route to the SRAM's port A (13.0 ns at the base grade, 10.1 ns at the fast).
set reference_inputs [get_ports {ref_* rst_ref_n}]
set_input_delay {*}$outside_ref -max 13.0 $reference_inputs
set_input_delay {*}$outside_ref -min 0.0 $reference_inputs

# Scan ports keep a budget in this mode so that no endpoint is left untimed.
set_input_delay {*}$outside_lane -max 4.9 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$outside_lane -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_output_delay {*}$outside_lane -max 4.9 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$outside_lane -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay {*}$outside_ref -max 13.0 [get_ports {scan_in[3]}]
set_input_delay {*}$outside_ref -min 0.0 [get_ports {scan_in[3]}]
set_output_delay {*}$outside_ref -max 13.0 [get_ports {scan_out[3]}]
set_output_delay {*}$outside_ref -min 0.0 [get_ports {scan_out[3]}]

# Asynchronous reset
# rst_lane_n is the AND of two clk_dsp registers in the top and is released
# through the lane's own reset synchronizer, so only its spread is bounded.
set_max_delay -ignore_clock_latency $dsp_period -from [get_ports rst_lane_n]
# Removal is settled by the synchronizer's two stages.
set_false_path -hold -from [get_ports rst_lane_n]

# Clock crossings
# None: clk_ref and clk_lane meet only inside the window SRAM, whose two ports
# are timed each on its own clock.
