# tridymite_pcc functional mode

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
create_clock -name clk_dsp -period $dsp_period [get_ports clk_dsp]
create_clock -name clk_ref -period $ref_period [get_ports clk_ref]
create_clock -name pclk -period 20.0 [get_ports pclk]

# Lane clocks on the gate outputs, in step with clk_dsp
foreach lane {0 1 2 3} {
  create_generated_clock -name clk_lane$lane -source [get_ports clk_dsp] -divide_by 1 -combinational \
    [get_pins u_clock_reset.u_lane_gate$lane.u_cell/GCLK]
}

set_clock_uncertainty -setup $dsp_setup_uncertainty [get_clocks {clk_dsp clk_lane*}]
set_clock_uncertainty -setup $ref_setup_uncertainty [get_clocks clk_ref]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [all_clocks]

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
  # hold, and bounds its tree by one clk_dsp period.
  set_max_delay -ignore_clock_latency $dsp_period -from [get_ports scan_en]
} else {
  # scan_en 0 cuts the shift paths.
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside_dsp [at_mean_arrival clk_dsp]
set outside_ref [at_mean_arrival clk_ref]
set outside_apb [at_mean_arrival pclk]

# Lane samples, west edge
set lane_inputs [get_ports {lane*_in_*}]
set lane_outputs [get_ports {lane*_out_*}]
set_input_delay {*}$outside_dsp -max 3.5 $lane_inputs
set_input_delay {*}$outside_dsp -min 0.0 $lane_inputs
set_output_delay {*}$outside_dsp -max 4.3 $lane_outputs
set_output_delay {*}$outside_dsp -min 0.0 $lane_outputs

# Reference stream, north edge
set reference_inputs [get_ports {ref_*}]
set_input_delay {*}$outside_ref -max 11.0 $reference_inputs
set_input_delay {*}$outside_ref -min 0.0 $reference_inputs

# APB, south edge
set apb_inputs [get_ports -filter "direction == input" {apb_*}]
set apb_outputs [get_ports -filter "direction == output" {apb_*}]
set_input_delay {*}$outside_apb -max 9.0 $apb_inputs
set_input_delay {*}$outside_apb -min 0.0 $apb_inputs
set_output_delay {*}$outside_apb -max 9.0 $apb_outputs
set_output_delay {*}$outside_apb -min 0.0 $apb_outputs

# Scan ports, east edge. Chains 0 to 2 of each lane and the top's chains 16
# and 17 run on clk_dsp, chain 3 of each lane and chain 18 on clk_ref, chain 19
# on pclk. They keep a budget in this mode so that no endpoint is left untimed.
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
set_input_delay {*}$outside_dsp -max 3.5 $scan_dsp_in
set_input_delay {*}$outside_dsp -min 0.0 $scan_dsp_in
set_output_delay {*}$outside_dsp -max 3.5 $scan_dsp_out
set_output_delay {*}$outside_dsp -min 0.0 $scan_dsp_out
set_input_delay {*}$outside_ref -max 11.0 $scan_ref_in
set_input_delay {*}$outside_ref -min 0.0 $scan_ref_in
set_output_delay {*}$outside_ref -max 11.0 $scan_ref_out
set_output_delay {*}$outside_ref -min 0.0 $scan_ref_out
set_input_delay {*}$outside_apb -max 9.0 [get_ports {scan_in[19]}]
set_input_delay {*}$outside_apb -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$outside_apb -max 9.0 [get_ports {scan_out[19]}]
set_output_delay {*}$outside_apb -min 0.0 [get_ports {scan_out[19]}]

# Asynchronous resets
# Each reset port is asserted at once and released through a synchronizer in
# its own domain, so only its spread is bounded, by one period of that domain.
set_max_delay -ignore_clock_latency $dsp_period -from [get_ports rst_dsp_n]
set_max_delay -ignore_clock_latency $ref_period -from [get_ports rst_ref_n]
set_max_delay -ignore_clock_latency 20.0 -from [get_ports presetn]
# Removal is settled by the synchronizers' two stages.
set_false_path -hold -from [get_ports {rst_dsp_n rst_ref_n presetn}]

# Clock crossings
# The reference slot count reaches clk_dsp as a Gray count through pcc_sync,
# bounded by one clk_dsp period.
set_max_delay -ignore_clock_latency $dsp_period -from [get_clocks clk_ref] -to [get_clocks clk_dsp]
# Configuration reaches clk_dsp as held data behind a synchronized request,
# bounded by one clk_dsp period.
set_max_delay -ignore_clock_latency $dsp_period -from [get_clocks pclk] -to [get_clocks clk_dsp]
# Status returns to pclk in the same way, bounded by one pclk period.
set_max_delay -ignore_clock_latency 20.0 -from [get_clocks clk_dsp] -to [get_clocks pclk]
# Hold across unrelated clocks is absorbed by the synchronizers.
set_false_path -hold -from [get_clocks clk_ref] -to [get_clocks clk_dsp]
# Hold across unrelated clocks is absorbed by the synchronizers.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_dsp]
# Hold across unrelated clocks is absorbed by the synchronizers.
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks pclk]
