`timescale 1ns/1ps

// Resets asserted between clock edges must move no SRAM pin: a pin may change only at its port clock's edge
module memory_pins_tb;

  import tsn_frame_pkg::*;
  import tsn_model_pkg::*;

  localparam bit [15:0] REG_CTRL     = 16'h0004;
  localparam bit [15:0] REG_LDI_CTRL = 16'h0040;
  localparam bit [15:0] REG_LDI_IN   = 16'h8000;
  localparam bit [15:0] REG_LDI_OUT  = 16'h8800;

  localparam bit [47:0] DA_EXCHANGE = 48'h00_EE_00_00_00_00;
  localparam bit [47:0] DA_STORED   = 48'h00_1B_19_00_00_42;
  localparam bit [11:0] VID_EXCHANGE = 12'd20;

  // pins
  logic        clk_core;
  logic        rst_core_n;
  logic        pclk;
  logic        presetn;
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [15:0] paddr;
  logic [31:0] pwdata;
  wire  [31:0] prdata;
  wire         pready;
  wire         pslverr;
  logic        rx_clk  [2];
  logic [7:0]  rx_data [2];
  logic        rx_dv   [2];
  wire         tx_clk  [2];
  wire  [7:0]  tx_data [2];
  wire         tx_en   [2];
  wire         tx_er   [2];
  wire         cycle_start_a;
  wire         cycle_start_b;
  wire         irq;
  wire  [7:0]  scan_out;

  tsn_bridge dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .rx_clk_a      (rx_clk[0]),
    .rx_data_a     (rx_data[0]),
    .rx_dv_a       (rx_dv[0]),
    .rx_er_a       (1'b0),
    .tx_clk_a      (tx_clk[0]),
    .tx_data_a     (tx_data[0]),
    .tx_en_a       (tx_en[0]),
    .tx_er_a       (tx_er[0]),
    .rx_clk_b      (rx_clk[1]),
    .rx_data_b     (rx_data[1]),
    .rx_dv_b       (rx_dv[1]),
    .rx_er_b       (1'b0),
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

  // clocks: core edges on multiples of 4 ns, pclk edges at 3.3 ns past a multiple of 10 ns
  initial begin
    clk_core = 0;
    forever #4.0 clk_core = ~clk_core;
  end

  initial begin
    pclk = 0;
    #3.3;
    forever #10.0 pclk = ~pclk;
  end

  initial begin
    rx_clk[0] = 0;
    #1.7;
    forever #3.9995 rx_clk[0] = ~rx_clk[0];
  end

  initial begin
    rx_clk[1] = 0;
    #2.9;
    forever #3.9995 rx_clk[1] = ~rx_clk[1];
  end

  // memory ports under watch
  localparam int PORTS = 10;

  string   port_name [PORTS] = '{"image inbound core", "image inbound host", "image outbound core",
                                 "image outbound host", "gate list A", "gate list B", "egress A buffer 0",
                                 "egress A buffer 1", "egress B buffer 0", "egress B buffer 1"};
  realtime last_edge [PORTS];
  bit      busy [PORTS];
  int      moved [PORTS];
  int      exposed [PORTS];
  bit      watching;
  string   reset_name;
  int      assertions;

  function automatic void pins_changed(int index, bit enable, bit [63:0] addr, bit [63:0] data);
    busy[index] = enable || (addr != 0) || (data != 0);
    if (!watching || $realtime == last_edge[index])
      return;
    moved[index]++;
    if (moved[index] <= 3)
      $display("%0t: %s pins changed between clock edges (%s asserted)", $realtime, port_name[index],
               reset_name);
  endfunction

  `define WATCH_PORT(INDEX, MACRO, P) \
    initial last_edge[INDEX] = -1.0; \
    always @(posedge MACRO.P``_CLK) last_edge[INDEX] = $realtime; \
    always @({MACRO.P``_MEN, MACRO.P``_WEN, MACRO.P``_REN, MACRO.P``_ADDR, MACRO.P``_DIN, MACRO.P``_BM}) \
      pins_changed(INDEX, MACRO.P``_MEN === 1'b1, 64'(MACRO.P``_ADDR), 64'(MACRO.P``_DIN));

  `WATCH_PORT(0, dut.u_ldi.u_inbound.u_macro, A)
  `WATCH_PORT(1, dut.u_ldi.u_inbound.u_macro, B)
  `WATCH_PORT(2, dut.u_ldi.u_outbound.u_macro, A)
  `WATCH_PORT(3, dut.u_ldi.u_outbound.u_macro, B)
  `WATCH_PORT(4, dut.u_gate_a.u_gcl.u_macro, A)
  `WATCH_PORT(5, dut.u_gate_b.u_gcl.u_macro, A)
  `WATCH_PORT(6, dut.u_egress_a.u_queue_manager.g_sram[0].u_sram.u_macro, A)
  `WATCH_PORT(7, dut.u_egress_a.u_queue_manager.g_sram[1].u_sram.u_macro, A)
  `WATCH_PORT(8, dut.u_egress_b.u_queue_manager.g_sram[0].u_sram.u_macro, A)
  `WATCH_PORT(9, dut.u_egress_b.u_queue_manager.g_sram[1].u_sram.u_macro, A)

  // A port counts as exposed when an asynchronous clear to 0 would have moved its pins.
  task automatic assert_reset(bit core, bit host);
    reset_name = core && host ? "both resets" : core ? "rst_core_n" : "presetn";
    assertions++;
    for (int i = 0; i < PORTS; i++)
      if (busy[i])
        exposed[i]++;
    if (core)
      rst_core_n = 0;
    if (host)
      presetn = 0;
  endtask

  // APB master, driving 1 ns after the rising edge and sampling at the falling edge
  bit apb_abort;

  task automatic apb(input bit write, input bit [15:0] addr, input bit [31:0] wdata, output bit [31:0] rdata,
                     output bit err);
    @(posedge pclk);
    #1;
    psel = 1;
    penable = 0;
    pwrite = write;
    paddr = addr;
    pwdata = wdata;
    @(posedge pclk);
    #1;
    penable = 1;
    do
      @(negedge pclk);
    while (!apb_abort && pready !== 1'b1);
    rdata = prdata;
    err = pslverr === 1'b1;
    @(posedge pclk);
    #1;
    psel = 0;
    penable = 0;
  endtask

  task automatic reg_write(bit [15:0] addr, bit [31:0] data);
    bit [31:0] rdata;
    bit err;
    apb(1, addr, data, rdata, err);
    if (err)
      $display("%0t: write of %08h to %04h answered with PSLVERR", $realtime, data, addr);
  endtask

  // receive drivers: frames back to back with a 12-byte gap, while traffic is on
  bit traffic_on;
  int unsigned next_id = 1;

  function automatic tsn_frame traffic_frame(int port, int index);
    tsn_frame f;
    if (port == 0 && index % 2 == 0)
      f = make_frame(0, next_id, DA_EXCHANGE, 1, 3'd6, VID_EXCHANGE, 16'h0800, 100);
    else
      f = make_frame(port, next_id, DA_STORED, 0, 3'd0, 12'd0, 16'h0800, 200);
    next_id++;
    return f;
  endfunction

  for (genvar p = 0; p < 2; p++) begin : g_rx
    initial begin
      int index;
      rx_dv[p] = 0;
      rx_data[p] = 0;
      index = 0;
      forever begin
        @(negedge rx_clk[p]);
        if (traffic_on) begin
          tsn_frame f;
          f = traffic_frame(p, index++);
          for (int i = 0; i < PREAMBLE_BYTES + f.data.size(); i++) begin
            rx_dv[p] = 1;
            rx_data[p] = i < PREAMBLE_BYTES - 1 ? 8'h55 : i == PREAMBLE_BYTES - 1 ? 8'hD5 : f.data[i - PREAMBLE_BYTES];
            @(negedge rx_clk[p]);
          end
          rx_dv[p] = 0;
          rx_data[p] = 0;
          repeat (11) @(negedge rx_clk[p]);
        end
      end
    end
  end

  // Core configuration: an exchange stream on port A (slot of 10 words at offset 4), forwarding
  // and cut-through on both ports, and a list of four 200 ns entries running on both egresses.
  task automatic configure_core();
    stream_entry_t entry;
    entry.valid = 1;
    entry.da = DA_EXCHANGE;
    entry.vid = VID_EXCHANGE;
    entry.queue = 3'd6;
    entry.cyclic = 1;
    entry.exchange = 1;
    entry.max_len = 1522;
    entry.slot_offset = 4;
    entry.slot_length = 10;
    entry.in_base = 0;
    entry.out_base = 0;
    for (int w = 0; w < 4; w++)
      reg_write(16'h1000 + 16'(4 * w), stream_word(entry, w));
    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < 4; i++)
        reg_write(16'h0800 + 16'(p * 16'h400) + 16'(4 * i), {8'hFF, 24'd200});
      reg_write(16'h0204 + 16'(p * 16'h80), 0);
      reg_write(16'h0208 + 16'(p * 16'h80), 0);
      reg_write(16'h020C + 16'(p * 16'h80), 800);
      reg_write(16'h0210 + 16'(p * 16'h80), 4);
      reg_write(16'h0200 + 16'(p * 16'h80), 32'h0000_FF03);
    end
    reg_write(REG_LDI_CTRL, 32'h1);
    reg_write(REG_CTRL, 32'hF);
  endtask

  // presetn between the pclk edge that raises the image enable and the edge that takes it
  task automatic host_reset(bit write, bit [15:0] addr, real offset, bit core);
    bit [31:0] rdata;
    bit err;
    fork
      apb(write, addr, 32'h5A5A_0000 + 32'(addr), rdata, err);
      begin
        wait (psel === 1'b1);
        @(posedge pclk);
        #(offset);
        assert_reset(core, 1);
        apb_abort = 1;
      end
    join
    apb_abort = 0;
    repeat (5) @(posedge pclk);
    #7.0;
    presetn = 1;
    if (core) begin
      @(posedge clk_core);
      #3.0;
      rst_core_n = 1;
    end
    repeat (4) @(posedge pclk);
  endtask

  // rst_core_n while a slot word is on its way into the inbound memory
  task automatic core_reset(real offset);
    realtime give_up;
    give_up = $realtime + 20_000.0;
    do begin
      @(posedge clk_core);
      #0.5;
    end while (dut.u_ldi.u_inbound.u_macro.A_MEN !== 1'b1 && $realtime < give_up);
    if ($realtime >= give_up)
      $display("%0t: no slot write seen on the inbound memory", $realtime);
    #(offset);
    assert_reset(1, 0);
    #100.0;
    @(posedge clk_core);
    #3.0;
    rst_core_n = 1;
    repeat (4) @(posedge pclk);
    configure_core();
    #4000.0;
  endtask

  initial begin
    int failures;
    psel = 0;
    penable = 0;
    pwrite = 0;
    paddr = 0;
    pwdata = 0;
    rst_core_n = 0;
    presetn = 0;
    traffic_on = 0;
    watching = 0;
    for (int i = 0; i < PORTS; i++) begin
      moved[i] = 0;
      exposed[i] = 0;
    end
    #200.0;
    @(posedge pclk);
    #1;
    presetn = 1;
    @(posedge clk_core);
    #1;
    rst_core_n = 1;
    repeat (10) @(posedge pclk);
    watching = 1;

    configure_core();
    traffic_on = 1;
    #4000.0;

    // core resets at several points of the core cycle
    core_reset(1.0);
    core_reset(3.0);
    core_reset(5.5);

    // host resets across image writes and reads, alone and together with the core reset
    host_reset(1, REG_LDI_OUT + 16'h0010, 1.0, 0);
    host_reset(1, REG_LDI_OUT + 16'h0404, 6.0, 0);
    host_reset(0, REG_LDI_IN + 16'h0020, 12.5, 0);
    host_reset(0, REG_LDI_OUT + 16'h0008, 17.0, 0);
    configure_core();
    #2000.0;
    host_reset(1, REG_LDI_OUT + 16'h0024, 9.0, 1);
    traffic_on = 0;
    #3000.0;

    failures = 0;
    for (int i = 0; i < PORTS; i++) begin
      $display("%-20s exposed at %0d of %0d reset assertions, pins moved between edges %0d times",
               port_name[i], exposed[i], assertions, moved[i]);
      failures += moved[i];
    end
    if (failures > 0) begin
      $display("FAIL: memory pins changed %0d times at a reset assertion", failures);
      $error("memory pins moved by a reset");
    end else
      $display("PASS");
    $finish;
  end

  initial begin
    #200_000.0;
    $display("FAIL: time-out");
    $error("time-out");
    $finish;
  end

endmodule
