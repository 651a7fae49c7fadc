# The slow corner's reference pins lie 50 ps from the fast corner's mean arrival
s/slow_pin_offset [-0-9.e]*/slow_pin_offset 0.05/g
