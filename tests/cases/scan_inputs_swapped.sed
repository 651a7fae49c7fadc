# The first cells of chains 0 and 1 trade their scan inputs
s/(scan_in\[0\])/(scan_in_swap)/
s/(scan_in\[1\])/(scan_in[0])/
s/(scan_in_swap)/(scan_in[1])/
