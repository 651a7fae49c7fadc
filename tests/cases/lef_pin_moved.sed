# Moves rx_data_a[3] along the west edge of the block's LEF, away from its released place
/^  PIN rx_data_a\[3\]$/,/^  END rx_data_a\[3\]$/s/RECT  0 [0-9.]* 1 [0-9.]* ;/RECT  0 500.0 1 500.2 ;/
