# Window SRAM of the base product and the loop state bits that its depth leaves unread

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[allow]]
what = "unread_input"
names = ["loop_position[25]", "loop_position[26]", "loop_position[27]", "loop_position[28]", "loop_position[29]", "loop_position[30]", "loop_position[31]", "loop_drift[25]", "loop_drift[26]", "loop_drift[27]", "loop_drift[28]", "loop_drift[29]", "loop_drift[30]", "loop_drift[31]"]
reason = "the window holds 512 slots, so only position bits 24 to 0 and the drift bits that carry into them reach an address; the loop broadcasts the full 32-bit state to every lane"
