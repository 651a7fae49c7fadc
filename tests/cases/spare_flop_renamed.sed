# A spare flop that has lost its prefix, so it is a scan flop on no chain
s/\<spare_c00_flop0\>/c00_flop0/g
