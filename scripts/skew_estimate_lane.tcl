# Lane SRAM clock pins behind one buffer

foreach sram [instances_of RM_IHPSG13_*] {
  foreach iterm [$sram getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins -quiet "[$sram getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "" || ![get_property $pin is_clock]} continue
    set clocks [lmap clock [get_property $pin clocks] {get_property $clock name}]
    if {"clk_lane" ni $clocks} continue

    # Put the buffer at the pin, so that the leaf's wire stays as it is
    insert_buffer -load_pins $pin -buffer_cell sg13g2_buf_1 -buffer_name sram_clock_delay -net_name sram_clock_delay_net
    puts "[get_full_name $pin] behind sg13g2_buf_1"
  }
}
