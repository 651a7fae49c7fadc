// Scan shift through the netlist's chains
`timescale 1ns/1ps

module scan_shift_tb;

  localparam time PERIOD = 40ns;
  localparam int PATTERN_BITS = 64;

  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;
  logic presetn = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  wire tx_clk_a, tx_en_a, tx_er_a, tx_clk_b, tx_en_b, tx_er_b;
  wire [7:0] tx_data_a, tx_data_b;
  wire [31:0] prdata;
  wire pready, pslverr, cycle_start_a, cycle_start_b, irq;

  // Functional clocks stay low, the muxes pass clk_core in test mode
  tsn_bridge dut (
    .clk_core, .rst_core_n,
    .rx_clk_a(1'b0), .rx_data_a(8'h00), .rx_dv_a(1'b0), .rx_er_a(1'b0),
    .tx_clk_a, .tx_data_a, .tx_en_a, .tx_er_a,
    .rx_clk_b(1'b0), .rx_data_b(8'h00), .rx_dv_b(1'b0), .rx_er_b(1'b0),
    .tx_clk_b, .tx_data_b, .tx_en_b, .tx_er_b,
    .pclk(1'b0), .presetn, .psel(1'b0), .penable(1'b0), .pwrite(1'b0),
    .paddr(16'h0000), .pwdata(32'h0), .prdata, .pready, .pslverr,
    .cycle_start_a, .cycle_start_b, .irq,
    .test_mode, .scan_en, .scan_in, .scan_out
  );

  always #(PERIOD / 2) clk_core = ~clk_core;

  // Marker, eight zeros behind it, alternating bits, then a code word of the chain's own
  function automatic logic pattern_bit(int chain, int index);
    logic [15:0] code;
    code = {chain[3:0], ~chain[3:0], 8'hA5 ^ chain[7:0]};
    if (index == 0) return 1'b1;
    if (index < 9) return 1'b0;
    if (index < 41) return index[0];
    if (index < 57) return code[index - 41];
    if (index < PATTERN_BITS) return index[1];
    return 1'b0;
  endfunction

  int cycles;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 1900;

    // Reset with scan enabled, released while the clock is low
    repeat (4) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    presetn = 1'b1;

    // Each line: cycle, bits driven for the next edge, bits seen after this edge
    for (int chain = 0; chain < 8; chain++) scan_in[chain] = pattern_bit(chain, 0);
    $display("shift 0 %b %b", scan_in, scan_out);
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < 8; chain++) scan_in[chain] = pattern_bit(chain, cycle);
      $display("shift %0d %b %b", cycle, scan_in, scan_out);
    end
    $display("shift done");
    $finish;
  end

endmodule
