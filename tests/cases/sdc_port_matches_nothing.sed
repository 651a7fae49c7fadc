# One host output of the hand-off SDC names a port that the block does not have
s/get_ports {cycle_start_a cycle_start_b irq}/get_ports {cycle_start_a cycle_start_b irq_out}/
