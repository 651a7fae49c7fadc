# The rewrite unit keeps its count of words read ahead when an exchange frame ends, so the words
# of a runt that ended before or inside its slot stay counted and the next frame sends them
/ldi_end        <= 1'b1;/,/prefetch_count <= 3'd0;/s/prefetch_count <= 3'd0;/;/
