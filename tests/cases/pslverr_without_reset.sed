# The flop behind pslverr loses its reset, so it holds the unknown start value
/ \\u_apb\.pslverr\$_DFF[A-Z0-9_]* /,/;/s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
