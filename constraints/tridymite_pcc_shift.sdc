# tridymite_pcc scan shift mode

# Clocks
create_clock -name clk_dsp -period 40.0 [get_ports clk_dsp]
create_clock -name clk_ref -period 40.0 [get_ports clk_ref]
create_clock -name pclk -period 40.0 [get_ports pclk]

# Lane clocks on the gate outputs, which test_mode holds open
foreach lane {0 1 2 3} {
  create_generated_clock -name clk_lane$lane -source [get_ports clk_dsp] -divide_by 1 -combinational \
    [get_pins u_clock_reset.u_lane_gate$lane.u_cell/GCLK]
}

set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test controls
# test_mode 1 hands the reset ports straight to every flop and forces the lane clock gates open.
set_case_analysis 1 [get_ports test_mode]
# scan_en 1 selects the scan input of every flop.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]

# Scan ports, a quarter of the tester period each way
source /opt/signoff/sdc.tcl
set outside_dsp [at_mean_arrival clk_dsp]
set outside_ref [at_mean_arrival clk_ref]
set outside_apb [at_mean_arrival pclk]

set scan_dsp {}
set scan_ref {}
foreach lane {0 1 2 3} {
  foreach bit {0 1 2} {
    lappend scan_dsp [expr {4 * $lane + $bit}]
  }
  lappend scan_ref [expr {4 * $lane + 3}]
}
lappend scan_dsp 16 17
lappend scan_ref 18
set scan_dsp_in [get_ports [lmap bit $scan_dsp {format "scan_in\[%d\]" $bit}]]
set scan_dsp_out [get_ports [lmap bit $scan_dsp {format "scan_out\[%d\]" $bit}]]
set scan_ref_in [get_ports [lmap bit $scan_ref {format "scan_in\[%d\]" $bit}]]
set scan_ref_out [get_ports [lmap bit $scan_ref {format "scan_out\[%d\]" $bit}]]
set_input_delay {*}$outside_dsp -max 10.0 $scan_dsp_in
set_input_delay {*}$outside_dsp -min 0.0 $scan_dsp_in
set_output_delay {*}$outside_dsp -max 10.0 $scan_dsp_out
set_output_delay {*}$outside_dsp -min 0.0 $scan_dsp_out
set_input_delay {*}$outside_ref -max 10.0 $scan_ref_in
set_input_delay {*}$outside_ref -min 0.0 $scan_ref_in
set_output_delay {*}$outside_ref -max 10.0 $scan_ref_out
set_output_delay {*}$outside_ref -min 0.0 $scan_ref_out
set_input_delay {*}$outside_apb -max 10.0 [get_ports {scan_in[19]}]
set_input_delay {*}$outside_apb -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$outside_apb -max 10.0 [get_ports {scan_out[19]}]
set_output_delay {*}$outside_apb -min 0.0 [get_ports {scan_out[19]}]

# Functional ports stay quiet during shift but keep a budget, so that no
# endpoint is left untimed.
set_input_delay {*}$outside_dsp -max 10.0 [get_ports {lane*_in_*}]
set_input_delay {*}$outside_dsp -min 0.0 [get_ports {lane*_in_*}]
set_output_delay {*}$outside_dsp -max 10.0 [get_ports {lane*_out_*}]
set_output_delay {*}$outside_dsp -min 0.0 [get_ports {lane*_out_*}]
set_input_delay {*}$outside_ref -max 10.0 [get_ports {ref_*}]
set_input_delay {*}$outside_ref -min 0.0 [get_ports {ref_*}]
set_input_delay {*}$outside_apb -max 10.0 [get_ports -filter "direction == input" {apb_*}]
set_input_delay {*}$outside_apb -min 0.0 [get_ports -filter "direction == input" {apb_*}]
set_output_delay {*}$outside_apb -max 10.0 [get_ports -filter "direction == output" {apb_*}]
set_output_delay {*}$outside_apb -min 0.0 [get_ports -filter "direction == output" {apb_*}]

# Reset ports
# In test mode every synchronizer is bypassed and each reset port reaches the
# reset pins of its own domain's flops directly, so the tester drives it like
# a scan input, and recovery and removal are checked on every reset pin.
set_input_delay {*}$outside_dsp -max 10.0 [get_ports rst_dsp_n]
set_input_delay {*}$outside_dsp -min 0.0 [get_ports rst_dsp_n]
set_input_delay {*}$outside_ref -max 10.0 [get_ports rst_ref_n]
set_input_delay {*}$outside_ref -min 0.0 [get_ports rst_ref_n]
set_input_delay {*}$outside_apb -max 10.0 [get_ports presetn]
set_input_delay {*}$outside_apb -min 0.0 [get_ports presetn]

# Clock crossings
# Functional data between the domains is cut at the scan multiplexers. The
# synchronizer and memory paths that remain are bounded by one period.
set_max_delay -ignore_clock_latency 40.0 -from [get_clocks clk_ref] -to [get_clocks clk_dsp]
set_max_delay -ignore_clock_latency 40.0 -from [get_clocks pclk] -to [get_clocks clk_dsp]
set_max_delay -ignore_clock_latency 40.0 -from [get_clocks clk_dsp] -to [get_clocks pclk]
# Hold across unrelated clocks is absorbed by the synchronizers.
set_false_path -hold -from [get_clocks clk_ref] -to [get_clocks clk_dsp]
# Hold across unrelated clocks is absorbed by the synchronizers.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_dsp]
# Hold across unrelated clocks is absorbed by the synchronizers.
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks pclk]
