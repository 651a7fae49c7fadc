# The model gives rx_dv_a more setup slack than its whole clock period at the slow corner
s/rx_dv_a {model {setup [-0-9.]*/rx_dv_a {model {setup 9.0/
