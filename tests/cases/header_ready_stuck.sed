# The classifier never holds a header as ready, so a frame of one word never sends its header
s/header_ready <= (header_ready || trigger) && !send_header0;/header_ready <= 1'b0;/
