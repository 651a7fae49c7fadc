# The reference pins lie 50 ps from the mean arrival at one corner
s/slow_pin_offset [-0-9.e]*/slow_pin_offset 0.05/g
