# Scan shift with two reset faults

# Release rst_ref_n 39.5 ns after its clock edge, which leaves its flops no
# recovery time
set_input_delay -clock clk_ref -max 39.5 [get_ports rst_ref_n]

# Cut every check from presetn
set_false_path -from [get_ports presetn]
