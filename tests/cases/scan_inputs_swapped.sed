# First flops of chains 0 and 1 trade their scan inputs
s/\.SCD(scan_in\[0\])/.SCD(scan_in_swap)/
s/\.SCD(scan_in\[1\])/.SCD(scan_in[0])/
s/\.SCD(scan_in_swap)/.SCD(scan_in[1])/
