# Window SRAM of the long-window derivative's lanes

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
