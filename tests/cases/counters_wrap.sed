# All six counters wrap, as in release 1.1
s/SATURATE = 6'b111100;/SATURATE = 6'b000000;/
