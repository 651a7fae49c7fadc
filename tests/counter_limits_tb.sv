// Event counters at their 32-bit limit
`timescale 1ns/1ps

// No run counts four billion frames, so the counters are loaded just below the limit by
// assignment to u_regs.g_counter[i].value. This reaches inside dut, so the test runs on
// the RTL only, and equivalence carries its result to the netlists.
module counter_limits_tb;

  import tsn_frame_pkg::*;

  localparam bit [15:0] REG_CTRL       = 16'h0004;
  localparam bit [15:0] REG_FRAMES_OUT = 16'h0020;
  localparam bit [47:0] DA_UNLISTED    = 48'h00_1B_19_00_00_42;
  localparam int        COUNTERS       = 6;
  localparam int        STEPS          = 4;

  // counter i at REG_FRAMES_OUT + 4 i, in the order of g_counter
  localparam string COUNTER_NAME [COUNTERS] = '{"FRAMES_OUT_A", "FRAMES_OUT_B", "DROPS_A", "DROPS_B",
                                                "FCS_ERRORS_A", "FCS_ERRORS_B"};
  localparam bit [COUNTERS-1:0] SATURATES = 6'b111100;

  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        pclk = 1'b0;
  logic        presetn = 1'b0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [15:0] paddr = '0;
  logic [31:0] pwdata = '0;
  wire  [31:0] prdata;
  wire         pready;
  wire         pslverr;
  wire         cycle_start_a;
  wire         cycle_start_b;
  wire         irq;
  wire  [7:0]  scan_out;

  logic        rx_clk  [2];
  logic [7:0]  rx_data [2];
  logic        rx_dv   [2];
  logic        rx_er   [2];
  wire         tx_clk  [2];
  wire  [7:0]  tx_data [2];
  wire         tx_en   [2];
  wire         tx_er   [2];

  tsn_bridge dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .rx_clk_a      (rx_clk[0]),
    .rx_data_a     (rx_data[0]),
    .rx_dv_a       (rx_dv[0]),
    .rx_er_a       (rx_er[0]),
    .tx_clk_a      (tx_clk[0]),
    .tx_data_a     (tx_data[0]),
    .tx_en_a       (tx_en[0]),
    .tx_er_a       (tx_er[0]),
    .rx_clk_b      (rx_clk[1]),
    .rx_data_b     (rx_data[1]),
    .rx_dv_b       (rx_dv[1]),
    .rx_er_b       (rx_er[1]),
    .tx_clk_b      (tx_clk[1]),
    .tx_data_b     (tx_data[1]),
    .tx_en_b       (tx_en[1]),
    .tx_er_b       (tx_er[1]),
    .pclk          (pclk),
    .presetn       (presetn),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .paddr         (paddr),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .cycle_start_a (cycle_start_a),
    .cycle_start_b (cycle_start_b),
    .irq           (irq),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  real     core_period = 8.0;
  bit      clocks_go;
  int      errors;
  string   first_error;

  function automatic void fail(string text);
    errors++;
    if (errors == 1)
      first_error = text;
    $display("BENCH ERROR %0t %s", $realtime, text);
  endfunction

  // clocks
  initial begin
    wait (clocks_go);
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    wait (clocks_go);
    #3.3;
    forever #10.0 pclk = ~pclk;
  end

  for (genvar p = 0; p < 2; p++) begin : g_rx
    tsn_frame queue [$];
    bit       busy;

    initial begin
      rx_clk[p] = 1'b0;
      wait (clocks_go);
      #(1.3 + 2.1 * p);
      forever #3.9995 rx_clk[p] = ~rx_clk[p];
    end

    // preamble, SFD and frame bytes, then 12 idle bytes
    initial begin
      rx_dv[p] = 1'b0;
      rx_er[p] = 1'b0;
      rx_data[p] = '0;
      forever begin
        tsn_frame f;
        wait (queue.size() > 0);
        f = queue.pop_front();
        busy = 1;
        for (int i = 0; i < PREAMBLE_BYTES + f.data.size(); i++) begin
          @(negedge rx_clk[p]);
          rx_dv[p] = 1'b1;
          rx_data[p] = i < PREAMBLE_BYTES - 1 ? 8'h55 : i == PREAMBLE_BYTES - 1 ? 8'hD5 : f.data[i - PREAMBLE_BYTES];
        end
        @(negedge rx_clk[p]);
        rx_dv[p] = 1'b0;
        rx_data[p] = '0;
        repeat (12) @(negedge rx_clk[p]);
        busy = 0;
      end
    end
  end

  // host bus
  task automatic apb(input bit write, input bit [15:0] addr, input bit [31:0] wdata, output bit [31:0] rdata);
    int waits;
    @(posedge pclk);
    #1;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = addr;
    pwdata = wdata;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    waits = 0;
    do begin
      @(negedge pclk);
      waits++;
    end while (pready !== 1'b1 && waits < 100);
    rdata = prdata;
    if (pready !== 1'b1 || pslverr !== 1'b0)
      fail($sformatf("APB %s of %04h: pready %b, pslverr %b", write ? "write" : "read", addr, pready, pslverr));
    @(posedge pclk);
    #1;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic reg_write(bit [15:0] addr, bit [31:0] data);
    bit [31:0] unused;
    apb(1, addr, data, unused);
  endtask

  task automatic reg_expect(bit [15:0] addr, bit [31:0] expected, string what);
    bit [31:0] value;
    apb(0, addr, 0, value);
    if (value !== expected)
      fail($sformatf("%s reads %08h, expected %08h", what, value, expected));
  endtask

  // The gated clock of a counter is idle here, so the value stays until its next event.
  task automatic load_counter(int index, bit [31:0] value);
    @(negedge clk_core);
    case (index)
      0: dut.u_regs.g_counter[0].value = value;
      1: dut.u_regs.g_counter[1].value = value;
      2: dut.u_regs.g_counter[2].value = value;
      3: dut.u_regs.g_counter[3].value = value;
      4: dut.u_regs.g_counter[4].value = value;
      default: dut.u_regs.g_counter[5].value = value;
    endcase
  endtask

  task automatic expect_counters(bit [31:0] expected [COUNTERS], string when);
    for (int i = 0; i < COUNTERS; i++)
      reg_expect(REG_FRAMES_OUT + 16'(4 * i), expected[i], {COUNTER_NAME[i], " ", when});
  endtask

  // A good frame on each port counts FRAMES_OUT of the other. A frame with a bad FCS on
  // each port counts FCS_ERRORS of its own and, stored and dropped, DROPS of the other.
  int unsigned next_id;

  function automatic tsn_frame frame(int ingress, bit bad_fcs);
    next_id = next_id + 1;
    return make_frame(ingress, next_id, DA_UNLISTED, 0, 0, 0, 16'h0800, 64, bad_fcs);
  endfunction

  task automatic send_events();
    g_rx[0].queue.push_back(frame(0, 0));
    g_rx[0].queue.push_back(frame(0, 1));
    g_rx[1].queue.push_back(frame(1, 0));
    g_rx[1].queue.push_back(frame(1, 1));
    wait (g_rx[0].queue.size() == 0 && g_rx[1].queue.size() == 0);
    wait (!g_rx[0].busy && !g_rx[1].busy);
    #3000;
  endtask

  // Resets as in the main bench: the second assertion gives the flops on idle gated
  // clocks a falling reset edge to act on.
  task automatic core_reset();
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (10) @(posedge clk_core);
    #1;
    rst_core_n = 1'b1;
    repeat (20) @(posedge clk_core);
  endtask

  initial begin
    real value;
    bit [31:0] expected [COUNTERS];
    if ($value$plusargs("period_ns=%f", value))
      core_period = value;
    clocks_go = 1;
    repeat (4) @(posedge clk_core);
    rst_core_n = 1'b1;
    presetn = 1'b1;
    repeat (8) @(posedge clk_core);
    rst_core_n = 1'b0;
    presetn = 1'b0;
    repeat (10) @(posedge clk_core);
    @(posedge pclk);
    #1;
    presetn = 1'b1;
    core_reset();

    reg_write(REG_CTRL, 32'h3);

    // just below the limit, then one frame of each kind a port and step
    for (int i = 0; i < COUNTERS; i++) begin
      expected[i] = SATURATES[i] ? 32'hFFFF_FFFD : 32'hFFFF_FFFE;
      load_counter(i, expected[i]);
    end
    expect_counters(expected, "as loaded");
    for (int step = 1; step <= STEPS; step++) begin
      send_events();
      for (int i = 0; i < COUNTERS; i++)
        if (!SATURATES[i] || expected[i] != 32'hFFFF_FFFF)
          expected[i] = expected[i] + 1;
      expect_counters(expected, $sformatf("after %0d events", step));
    end

    // a core reset clears them, and they count again
    core_reset();
    expected = '{default: 0};
    expect_counters(expected, "after a core reset");
    reg_write(REG_CTRL, 32'h3);
    send_events();
    expected = '{default: 1};
    expect_counters(expected, "after a core reset and one event");

    if (errors > 0) begin
      $display("BENCH FAIL counter_limits: %0d errors, first: %s", errors, first_error);
      $error("counter limits");
    end else
      $display("BENCH PASS");
    $finish;
  end

  initial begin
    #200us;
    $display("BENCH FAIL counter_limits: watchdog after 200 us");
    $error("watchdog");
    $finish;
  end

endmodule
