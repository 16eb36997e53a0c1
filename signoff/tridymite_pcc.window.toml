# Window SRAM of the base product's lanes

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
