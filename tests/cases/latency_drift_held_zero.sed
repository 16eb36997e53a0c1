s/drift <= seed_load ? cfg_drift0 : state_sum;/drift <= '0;/
