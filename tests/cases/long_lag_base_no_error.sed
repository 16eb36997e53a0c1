# Expect the LOOP_STATUS read that ends the long-lag case without window_error
/ mark long_lag_end$/,/ rd 024 / s/\( rd 024 [0-9a-f]*\)5 /\11 /
