# Moves rx_clk_a from the west edge to the east edge of the block's LEF
/^  PIN rx_clk_a$/,/^  END rx_clk_a$/s/RECT  0 \([0-9.]*\) 1 \([0-9.]*\) ;/RECT  3066.2 \1 3067.2 \2 ;/
