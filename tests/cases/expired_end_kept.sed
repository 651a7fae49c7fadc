# The gate sequencer takes the time left from the oldest stored window end also after that end has
# passed, so a look-ahead that lags the time reads 4095 byte times for a cycle after each late end
s/      head_valid\[q\]    = (scan_count\[q\] != 2'd0) \& ~head_distance\[q\]\[15\];/      head_valid[q]    = (scan_count[q] != 2'd0);/
