/^  always_ff @(posedge pclk) begin$/{
N
s/^  always_ff @(posedge pclk) begin\n    host_en <= image_start;/  always_ff @(posedge pclk or negedge presetn) begin\n    if (!presetn)\n      host_en <= 1'b0;\n    else\n      host_en <= image_start;/
}
