// Outputs after reset, netlist from an unknown start
`timescale 1ns/1ps

module reset_xcheck_tb;

  logic clk_core = 1'b0;
  logic rx_clk_a = 1'b0;
  logic rx_clk_b = 1'b0;
  logic pclk = 1'b0;
  logic rst_core_n = 1'b1;
  logic presetn = 1'b1;

  wire tx_clk_a, tx_en_a, tx_er_a, tx_clk_b, tx_en_b, tx_er_b;
  wire [7:0] tx_data_a, tx_data_b;
  wire [31:0] prdata;
  wire pready, pslverr, cycle_start_a, cycle_start_b, irq;
  wire [7:0] scan_out;

  // Idle bus and links, scan off
  tsn_bridge dut (
    .clk_core, .rst_core_n,
    .rx_clk_a, .rx_data_a(8'h00), .rx_dv_a(1'b0), .rx_er_a(1'b0),
    .tx_clk_a, .tx_data_a, .tx_en_a, .tx_er_a,
    .rx_clk_b, .rx_data_b(8'h00), .rx_dv_b(1'b0), .rx_er_b(1'b0),
    .tx_clk_b, .tx_data_b, .tx_en_b, .tx_er_b,
    .pclk, .presetn, .psel(1'b0), .penable(1'b0), .pwrite(1'b0),
    .paddr(16'h0000), .pwdata(32'h0), .prdata, .pready, .pslverr,
    .cycle_start_a, .cycle_start_b, .irq,
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(8'h00), .scan_out
  );

  // Receive clocks run at an offset from clk_core, as from a separate PHY
  always #4ns clk_core = ~clk_core;
  initial #1.3ns forever #4ns rx_clk_a = ~rx_clk_a;
  initial #2.7ns forever #4ns rx_clk_b = ~rx_clk_b;
  always #10ns pclk = ~pclk;

  task automatic show(string label);
    $display("%s %b %b %b %b %b %b %b %b %b %b %b %h %h %h", label,
             tx_en_a, tx_en_b, tx_er_a, tx_er_b, tx_clk_a, tx_clk_b,
             pready, pslverr, irq, cycle_start_a, cycle_start_b,
             tx_data_a, tx_data_b, prdata);
  endtask

  int reset_cycles;
  int cycles;

  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 20;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 250;

    // Outputs before reset, so the run shows it starts unknown
    $display("columns tx_en_a tx_en_b tx_er_a tx_er_b tx_clk_a tx_clk_b pready pslverr irq cycle_start_a cycle_start_b tx_data_a tx_data_b prdata");
    #1ns;
    show("start");
    #1ns;
    rst_core_n = 1'b0;
    presetn = 1'b0;

    // Both resets released together, away from every clock edge
    repeat (reset_cycles) @(posedge pclk);
    #3ns;
    rst_core_n = 1'b1;
    presetn = 1'b1;

    // One line a core cycle from release on
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(negedge clk_core);
      show($sformatf("sample %0d", cycle));
    end
    $display("sample done");
    $finish;
  end

endmodule
