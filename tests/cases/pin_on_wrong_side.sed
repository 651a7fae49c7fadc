# Moves rx_clk_a from the west edge to the east edge of a placed DEF
/^    - rx_clk_a + NET rx_clk_a/,/FIXED/s/+ FIXED ( [0-9]* \([0-9]*\) ) N ;/+ FIXED ( 2515180 \1 ) N ;/
