// Registers that no run of the main testbench moves, driven from the pins
`timescale 1ns/1ps

module unchanged_registers_tb;

  import tsn_frame_pkg::*;

  localparam bit [15:0] REG_CTRL         = 16'h0004;
  localparam bit [15:0] REG_DROPS        = 16'h0028;
  localparam bit [15:0] REG_FCS_ERRORS   = 16'h0030;
  localparam bit [15:0] REG_LDI_CTRL     = 16'h0040;
  localparam bit [15:0] REG_LDI_IN_FRONT = 16'h0044;
  localparam bit [15:0] REG_GATE_CTRL    = 16'h0200;
  localparam bit [15:0] REG_STREAM_BASE  = 16'h1000;
  localparam bit [15:0] REG_LDI_IN       = 16'h8000;
  localparam bit [15:0] REG_LDI_OUT      = 16'h8800;

  localparam bit [31:0] STREAM_WORD_MASK [4] = '{32'hFFFF_FFFF, 32'h8FFF_FFFF, 32'h07FF_001F, 32'h0FFF_FFFF};
  localparam int        ENTRIES              = 8;

  localparam bit [47:0] DA_TRANSIENT = 48'h00_1B_19_00_00_42;
  localparam bit [47:0] DA_TSYNC     = 48'h01_1B_19_00_00_00;
  localparam bit [47:0] DA_LIMITED [2]  = '{48'h01_00_5E_70_00_01, 48'h01_00_5E_70_00_02};
  localparam bit [47:0] DA_EXCHANGE [2] = '{48'h01_00_5E_10_00_02, 48'h01_00_5E_20_00_02};

  localparam int        LIMITED_STREAM  = 2;
  localparam int        LIMITED_MAX_LEN = 130;
  localparam int        EXCHANGE_STREAM = 1;
  localparam bit [11:0] VID_EXCHANGE    = 12'd5;
  localparam int        SLOT_OFFSET     = 5;
  localparam int        SLOT_LENGTH     = 6;
  localparam int        SLOT_BASE [2]   = '{8'h10, 8'h40};

  // -1 ns, and a value whose top two bytes carry from 0x00FF to 0x0100
  localparam bit [63:0] CORRECTION [2]  = '{64'hFFFF_FFFF_FFFF_0000, 64'h00FF_FFFF_FFF0_1234};

  // 3 header beats and 50 data beats take one cell of 32 beats and part of the next
  localparam int        TWO_CELL_LENGTH = 200;
  localparam int        CELLS           = 64;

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

  bit      clocks_go;
  int      errors;
  string   first_error;
  int unsigned next_id;

  function automatic void fail(string text);
    errors++;
    if (errors == 1)
      first_error = text;
    if (errors <= 20)
      $display("BENCH ERROR %0t %s", $realtime, text);
  endfunction

  function automatic string port_name(int port);
    return port ? "B" : "A";
  endfunction

  function automatic bit [15:0] stream_reg(int port, int entry, int word);
    return REG_STREAM_BASE + 16'(port * 16'h400) + 16'(32 * entry) + 16'(4 * word);
  endfunction

  // clocks
  initial begin
    wait (clocks_go);
    forever #4.0 clk_core = ~clk_core;
  end

  initial begin
    wait (clocks_go);
    #3.3;
    forever #10.0 pclk = ~pclk;
  end

  // receive drivers: preamble, SFD and frame bytes, then 12 idle bytes
  for (genvar p = 0; p < 2; p++) begin : g_rx
    tsn_frame queue [$];
    bit       busy;
    int       byte_index = -1;

    initial begin
      rx_clk[p] = 1'b0;
      wait (clocks_go);
      #(1.3 + 2.1 * p);
      forever #3.9995 rx_clk[p] = ~rx_clk[p];
    end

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
          if (i == 0)
            f.t_rx = $realtime + 3.9995;
          rx_dv[p] = 1'b1;
          rx_data[p] = i < PREAMBLE_BYTES - 1 ? 8'h55 : i == PREAMBLE_BYTES - 1 ? 8'hD5 : f.data[i - PREAMBLE_BYTES];
          byte_index = i - PREAMBLE_BYTES;
        end
        @(negedge rx_clk[p]);
        rx_dv[p] = 1'b0;
        rx_data[p] = '0;
        byte_index = -1;
        repeat (12) @(negedge rx_clk[p]);
        busy = 0;
      end
    end
  end

  function automatic bit rx_idle();
    return g_rx[0].queue.size() == 0 && !g_rx[0].busy && g_rx[1].queue.size() == 0 && !g_rx[1].busy;
  endfunction

  // transmit monitors, sampling on the rising edge of tx_clk as the PHY does
  class tx_record;
    byte unsigned data[$];
    bit           er_seen;
    realtime      t_start;
  endclass

  tx_record seen [2][$];

  for (genvar p = 0; p < 2; p++) begin : g_tx
    initial begin
      tx_record record;
      forever begin
        @(posedge tx_clk[p]);
        if (tx_en[p] === 1'b1) begin
          if (record == null) begin
            record = new();
            record.t_start = $realtime;
          end
          record.data.push_back(tx_data[p]);
          record.er_seen |= tx_er[p] === 1'b1;
        end else if (record != null) begin
          take_frame(p, record);
          record = null;
        end
      end
    end
  end

  function automatic void take_frame(int port, tx_record record);
    for (int i = 0; i < PREAMBLE_BYTES; i++)
      if (i >= record.data.size() || record.data[i] != (i == PREAMBLE_BYTES - 1 ? 8'hD5 : 8'h55)) begin
        fail($sformatf("egress %s: frame without its preamble and SFD", port_name(port)));
        return;
      end
    record.data = record.data[PREAMBLE_BYTES:$];
    seen[port].push_back(record);
  endfunction

  function automatic bit fcs_good(const ref byte unsigned data[$]);
    int n;
    n = data.size();
    return n >= 5 && crc32(data, n - 4) == {data[n-1], data[n-2], data[n-3], data[n-4]};
  endfunction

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

  task automatic reg_read(bit [15:0] addr, output bit [31:0] value);
    apb(0, addr, 0, value);
  endtask

  task automatic reg_expect(bit [15:0] addr, bit [31:0] expected, string what);
    bit [31:0] value;
    apb(0, addr, 0, value);
    if (value !== expected)
      fail($sformatf("%s reads %08h, expected %08h", what, value, expected));
  endtask

  task automatic set_idle_gates(int port, bit [7:0] gates);
    reg_write(REG_GATE_CTRL + 16'(port * 16'h80), {16'd0, gates, 8'd0});
  endtask

  task automatic write_stream(int port, int entry, bit [47:0] da, bit [11:0] vid, int queue, bit cyclic,
                              int max_len, bit exchange = 0, int slot_offset = 0, int slot_length = 0,
                              int slot_base = 0);
    reg_write(stream_reg(port, entry, 1), 0);
    reg_write(stream_reg(port, entry, 0), da[31:0]);
    reg_write(stream_reg(port, entry, 2), {5'd0, 11'(max_len), 11'd0, exchange, cyclic, 3'(queue)});
    reg_write(stream_reg(port, entry, 3), {4'd0, 8'(slot_base), 8'(slot_base), 6'(slot_length), 6'(slot_offset)});
    reg_write(stream_reg(port, entry, 1), {1'b1, 3'd0, vid, da[47:32]});
  endtask

  // frames
  function automatic tsn_frame frame(int ingress, bit [47:0] da, int length, bit has_tag = 0, bit [2:0] pcp = 0,
                                     bit [11:0] vid = 0, bit [15:0] ethertype = 16'h0800);
    next_id++;
    return make_frame(ingress, next_id, da, has_tag, pcp, vid, ethertype, length);
  endfunction

  function automatic void send(tsn_frame f);
    if (f.ingress == 0)
      g_rx[0].queue.push_back(f);
    else
      g_rx[1].queue.push_back(f);
  endfunction

  task automatic settle(real ns = 3000.0);
    wait (rx_idle());
    #(ns);
  endtask

  task automatic clear_seen();
    seen[0].delete();
    seen[1].delete();
  endtask

  // Every frame sent must leave the other port whole, once, and no other frame may.
  task automatic expect_forwarded(tsn_frame sent [2][$], string what, real limit_us = 200.0);
    realtime give_up;
    give_up = $realtime + limit_us * 1000.0;
    wait (rx_idle());
    while ((seen[0].size() < sent[1].size() || seen[1].size() < sent[0].size()) && $realtime < give_up)
      #100;
    #2000;
    for (int egress = 0; egress < 2; egress++) begin
      tsn_frame waiting [int unsigned];
      foreach (sent[1 - egress][i])
        waiting[sent[1 - egress][i].id] = sent[1 - egress][i];
      foreach (seen[egress][i]) begin
        int unsigned id;
        id = id_of(seen[egress][i].data);
        if (!waiting.exists(id))
          fail($sformatf("%s: egress %s sent frame %0d, which was not expected there", what, port_name(egress), id));
        else begin
          if (seen[egress][i].data != waiting[id].data || seen[egress][i].er_seen)
            fail($sformatf("%s: frame %0d left egress %s changed (%0d bytes, tx_er %b)", what, id,
                           port_name(egress), seen[egress][i].data.size(), seen[egress][i].er_seen));
          waiting.delete(id);
        end
      end
      foreach (waiting[id])
        fail($sformatf("%s: frame %0d never left egress %s", what, id, port_name(egress)));
    end
    clear_seen();
  endtask

  // stream table entries
  task automatic stream_table();
    for (int p = 0; p < 2; p++)
      for (int e = 0; e < ENTRIES; e++)
        for (int w = 0; w < 4; w++) begin
          reg_write(stream_reg(p, e, w), '1);
          reg_expect(stream_reg(p, e, w), STREAM_WORD_MASK[w],
                     $sformatf("stream entry %0d word %0d of port %s after ones", e, w, port_name(p)));
        end
    for (int p = 0; p < 2; p++)
      for (int e = 0; e < ENTRIES; e++)
        for (int w = 0; w < 4; w++) begin
          reg_write(stream_reg(p, e, w), 0);
          reg_expect(stream_reg(p, e, w), 0,
                     $sformatf("stream entry %0d word %0d of port %s after zeros", e, w, port_name(p)));
        end
  endtask

  // a fragment of three bytes after the SFD, then a good frame
  task automatic fragment();
    bit [31:0] fcs_errors [2];
    bit [31:0] drops [2];
    bit [31:0] value;
    tsn_frame  good [2];
    for (int p = 0; p < 2; p++) begin
      reg_read(REG_FCS_ERRORS + 16'(4 * p), fcs_errors[p]);
      reg_read(REG_DROPS + 16'(4 * p), drops[p]);
    end

    for (int p = 0; p < 2; p++) begin
      tsn_frame piece;
      piece = new();
      piece.ingress = p;
      piece.data = {8'h00, 8'h1B, 8'h19};
      send(piece);
      good[p] = frame(p, DA_TRANSIENT, 64);
      send(good[p]);
    end
    settle();

    for (int p = 0; p < 2; p++) begin
      int egress;
      egress = 1 - p;
      if (seen[egress].size() == 0)
        fail($sformatf("egress %s: the frame after a fragment of 3 bytes never left", port_name(egress)));
      else if (seen[egress][0].data != good[p].data || seen[egress][0].er_seen)
        fail($sformatf("egress %s: the frame after a fragment of 3 bytes left changed", port_name(egress)));
      if (seen[egress].size() > 1)
        fail($sformatf("egress %s: %0d frames after a fragment, expected 1", port_name(egress), seen[egress].size()));
      reg_read(REG_FCS_ERRORS + 16'(4 * p), value);
      if (value != fcs_errors[p] + 1)
        fail($sformatf("FCS_ERRORS_%s went from %0d to %0d over a fragment", port_name(p), fcs_errors[p], value));
      reg_read(REG_DROPS + 16'(4 * egress), value);
      if (value != drops[egress] + 1)
        fail($sformatf("DROPS_%s went from %0d to %0d over a fragment", port_name(egress), drops[egress], value));
    end
    clear_seen();
  endtask

  // With any of these three stuck at 0 the cut frame still leaves as it must. The rewrite unit
  // drains the rest of an aborted frame itself, and the underrun that follows a partial last word
  // sends the same inverted FCS as the staged token, so they are watched inside dut.
  bit [2:0] cut_moved [2];

  always @(dut.u_egress_a.u_rewrite_unit.staged_then_fcs) cut_moved[0][0] = 1'b1;
  always @(dut.u_egress_a.u_rewrite_unit.src_abort)       cut_moved[0][1] = 1'b1;
  always @(dut.u_egress_a.u_queue_manager.cut_discard)   cut_moved[0][2] = 1'b1;
  always @(dut.u_egress_b.u_rewrite_unit.staged_then_fcs) cut_moved[1][0] = 1'b1;
  always @(dut.u_egress_b.u_rewrite_unit.src_abort)       cut_moved[1][1] = 1'b1;
  always @(dut.u_egress_b.u_queue_manager.cut_discard)   cut_moved[1][2] = 1'b1;

  // cut through past a max_len that is not a whole number of words, on both egresses
  task automatic cut_at_max_len();
    localparam string MOVED_NAME [3] = '{"staged_then_fcs", "src_abort", "cut_discard"};
    tsn_frame long [2];
    tsn_frame following [2];
    for (int p = 0; p < 2; p++)
      write_stream(p, LIMITED_STREAM, DA_LIMITED[p], 0, 7, 1, LIMITED_MAX_LEN);
    cut_moved = '{default: '0};
    for (int p = 0; p < 2; p++) begin
      long[p] = frame(p, DA_LIMITED[p], 200);
      following[p] = frame(p, DA_LIMITED[p], 64);
      send(long[p]);
      send(following[p]);
    end
    settle();

    for (int p = 0; p < 2; p++) begin
      int       egress;
      tx_record cut;
      byte unsigned kept[$];
      bit [31:0] fcs;
      egress = 1 - p;
      if (seen[egress].size() != 2) begin
        fail($sformatf("egress %s: %0d frames after a cut at max_len, expected 2", port_name(egress),
                       seen[egress].size()));
        continue;
      end
      cut = seen[egress][0];
      if (cut.data.size() != LIMITED_MAX_LEN || !cut.er_seen)
        fail($sformatf("egress %s: frame cut at max_len %0d left with %0d bytes, tx_er %b", port_name(egress),
                       LIMITED_MAX_LEN, cut.data.size(), cut.er_seen));
      else begin
        kept = long[p].data[0:LIMITED_MAX_LEN - 5];
        fcs = ~crc32(kept, kept.size());
        if (cut.data[0:LIMITED_MAX_LEN - 5] != kept
            || {cut.data[LIMITED_MAX_LEN - 1], cut.data[LIMITED_MAX_LEN - 2], cut.data[LIMITED_MAX_LEN - 3],
                cut.data[LIMITED_MAX_LEN - 4]} != fcs)
          fail($sformatf("egress %s: frame cut at max_len %0d is not its first %0d bytes and the inverted FCS",
                         port_name(egress), LIMITED_MAX_LEN, LIMITED_MAX_LEN - 4));
      end
      if (seen[egress][1].data != following[p].data || seen[egress][1].er_seen)
        fail($sformatf("egress %s: the frame after a cut at max_len left changed", port_name(egress)));
    end
    for (int egress = 0; egress < 2; egress++)
      for (int i = 0; i < 3; i++)
        if (!cut_moved[egress][i])
          fail($sformatf("egress %s: %s never moved in a cut at max_len", port_name(egress), MOVED_NAME[i]));
    clear_seen();
  endtask

  // time-sync frames whose correctionField carries out of its middle word
  task automatic correction_carry();
    tsn_frame sent [2][$];
    for (int p = 0; p < 2; p++)
      foreach (CORRECTION[k]) begin
        tsn_frame f;
        f = frame(p, DA_TSYNC, 64, 0, 0, 0, ETHERTYPE_TSYNC);
        repeat (4) void'(f.data.pop_back());
        for (int i = 0; i < 8; i++)
          f.data[f.correction_at() + i] = CORRECTION[k][63 - 8 * i -: 8];
        f.append_fcs(0);
        sent[p].push_back(f);
        send(f);
      end
    settle();

    for (int p = 0; p < 2; p++) begin
      int egress;
      egress = 1 - p;
      if (seen[egress].size() != sent[p].size()) begin
        fail($sformatf("egress %s: %0d time-sync frames, expected %0d", port_name(egress), seen[egress].size(),
                       sent[p].size()));
        continue;
      end
      foreach (sent[p][k]) begin
        tx_record out;
        bit [63:0] incoming;
        bit [63:0] outgoing;
        bit [63:0] added;
        real       residence;
        real       pins;
        int        at;
        out = seen[egress][k];
        at = sent[p][k].correction_at();
        for (int i = 0; i < 8; i++) begin
          incoming = {incoming[55:0], sent[p][k].data[at + i]};
          outgoing = {outgoing[55:0], out.data[at + i]};
        end
        added = outgoing - incoming;
        residence = real'(added[63:16]);
        pins = out.t_start - sent[p][k].t_rx;
        if (out.data.size() != sent[p][k].data.size() || !fcs_good(out.data) || out.er_seen
            || out.data[0:at - 1] != sent[p][k].data[0:at - 1]
            || out.data[at + 8:$ - 4] != sent[p][k].data[at + 8:$ - 4])
          fail($sformatf("egress %s: time-sync frame %0d left with bytes outside its correctionField changed",
                         port_name(egress), sent[p][k].id));
        else if (added[15:0] != 0 || residence < pins - 16.0 || residence > pins + 16.0)
          fail($sformatf("egress %s: correctionField %016h became %016h, %0.0f ns from pin to pin",
                         port_name(egress), incoming, outgoing, pins));
      end
    end
    clear_seen();
  endtask

  // an exchange slot of six words, so that every entry of the outbound prefetch is used
  task automatic long_slot();
    bit [31:0] out_word [2][SLOT_LENGTH];
    bit [31:0] value;
    tsn_frame  sent [2];
    reg_write(REG_LDI_CTRL, 32'h1);
    for (int p = 0; p < 2; p++) begin
      write_stream(p, EXCHANGE_STREAM, DA_EXCHANGE[p], VID_EXCHANGE, 6, 1, 256, 1, SLOT_OFFSET, SLOT_LENGTH,
                   SLOT_BASE[p]);
      for (int i = 0; i < SLOT_LENGTH; i++) begin
        out_word[p][i] = {8'hC0 + 8'(p), 8'(i), 16'h5A3C + 16'(i)};
        reg_write(REG_LDI_OUT + 16'(4 * (SLOT_BASE[p] + i)), out_word[p][i]);
      end
    end
    for (int p = 0; p < 2; p++) begin
      sent[p] = frame(p, DA_EXCHANGE[p], 128, 1, 6, VID_EXCHANGE);
      send(sent[p]);
    end
    settle();

    for (int p = 0; p < 2; p++) begin
      int egress;
      byte unsigned expected[$];
      egress = 1 - p;
      expected = sent[p].data[0:$ - 4];
      for (int i = 0; i < SLOT_LENGTH; i++)
        for (int b = 0; b < 4; b++)
          expected[4 * (SLOT_OFFSET + i) + b] = out_word[p][i][8 * b +: 8];
      begin
        bit [31:0] fcs;
        fcs = crc32(expected, expected.size());
        for (int b = 0; b < 4; b++)
          expected.push_back(fcs[8 * b +: 8]);
      end
      if (seen[egress].size() != 1 || seen[egress][0].data != expected || seen[egress][0].er_seen)
        fail($sformatf("egress %s: the exchange frame does not carry the %0d outbound words of its slot",
                       port_name(egress), SLOT_LENGTH));

      // the received slot went into the back bank, bank 1, which is now the front
      reg_read(REG_LDI_IN_FRONT + 16'(4 * p), value);
      if (value != 32'(1) << EXCHANGE_STREAM)
        fail($sformatf("LDI_IN_FRONT_%s reads %08h after one good exchange frame", port_name(p), value));
      for (int i = 0; i < SLOT_LENGTH; i++) begin
        bit [31:0] received;
        for (int b = 0; b < 4; b++)
          received[8 * b +: 8] = sent[p].data[4 * (SLOT_OFFSET + i) + b];
        reg_expect(REG_LDI_IN + 16'(4 * (256 + SLOT_BASE[p] + i)), received,
                   $sformatf("inbound slot word %0d of port %s", i, port_name(p)));
      end
    end
    clear_seen();
  endtask

  // the buffer filled with frames of more than one cell, so that every next-cell entry is written
  task automatic fill_with_two_cell_frames(bit offset);
    tsn_frame sent [2][$];
    for (int p = 0; p < 2; p++)
      set_idle_gates(p, 8'h00);
    for (int p = 0; p < 2; p++) begin
      if (offset)
        sent[p].push_back(frame(p, DA_TRANSIENT, 64));
      for (int k = 0; k < (CELLS - offset) / 2; k++)
        sent[p].push_back(frame(p, DA_TRANSIENT, TWO_CELL_LENGTH));
      foreach (sent[p][k])
        send(sent[p][k]);
    end
    settle();
    for (int p = 0; p < 2; p++)
      set_idle_gates(p, 8'hFF);
    expect_forwarded(sent, $sformatf("buffer of two-cell frames from cell %0d", offset));
  endtask

  // The last cell links only when a frame holds it while another leaves. 63 one-cell frames fill
  // cells 0 to 62, the one in queue 1 leaves to open cell 5, and a three-cell frame takes cells 5
  // and 63. The one-cell frame in queue 2 leaves between its second and third cell, which then go
  // to cell 9.
  localparam int HOLE  = 5;
  localparam int FREED = 9;

  task automatic last_cell();
    tsn_frame sent [2][$];
    tsn_frame spanning [2];
    for (int p = 0; p < 2; p++)
      set_idle_gates(p, 8'h00);
    for (int p = 0; p < 2; p++) begin
      for (int k = 0; k < CELLS - 1; k++) begin
        bit [2:0] pcp;
        pcp = k == HOLE ? 3'd1 : k == FREED ? 3'd2 : 3'd0;
        sent[p].push_back(frame(p, DA_TRANSIENT, 64, pcp != 0, pcp));
        send(sent[p][k]);
      end
    end
    settle();

    for (int p = 0; p < 2; p++)
      set_idle_gates(p, 8'h02);
    fork
      wait (seen[0].size() == 1 && seen[1].size() == 1);
      #20us;
    join_any
    disable fork;
    for (int p = 0; p < 2; p++)
      set_idle_gates(p, 8'h00);
    #2000;

    for (int p = 0; p < 2; p++) begin
      spanning[p] = frame(p, DA_TRANSIENT, 300, 1, 3);
      sent[p].push_back(spanning[p]);
      send(spanning[p]);
    end
    // The second cell is taken with data byte 116 and the third with byte 244, some ten cycles
    // after those bytes pass the pins, and the free must fall between. The gate opens at byte 135,
    // the middle of the range from 90 to 180 over which the test was seen to pass.
    wait (g_rx[0].byte_index >= 135 && g_rx[1].byte_index >= 135);
    for (int p = 0; p < 2; p++)
      set_idle_gates(p, 8'h04);
    settle();
    for (int p = 0; p < 2; p++)
      set_idle_gates(p, 8'hFF);
    expect_forwarded(sent, "frame through the last cell");
  endtask

  // The outputs show that every stored frame came back whole, not which cells held it, so the
  // next-cell entries are also watched inside dut.
  bit [CELLS-1:0] cell_linked [2];
  bit             watching;

  for (genvar e = 0; e < CELLS; e++) begin : g_watch_cell
    always @(dut.u_egress_a.u_queue_manager.g_next_cell[e].entry)
      if (watching)
        cell_linked[0][e] = 1'b1;
    always @(dut.u_egress_b.u_queue_manager.g_next_cell[e].entry)
      if (watching)
        cell_linked[1][e] = 1'b1;
  end

  // The second reset gives the flops on idle gated clocks a falling reset edge to act on.
  initial begin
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
    @(posedge clk_core);
    #1;
    rst_core_n = 1'b1;
    repeat (20) @(posedge clk_core);
    watching = 1;

    stream_table();
    reg_write(REG_CTRL, 32'hF);
    fragment();
    cut_at_max_len();
    correction_carry();
    long_slot();
    fill_with_two_cell_frames(0);
    fill_with_two_cell_frames(1);
    last_cell();

    for (int egress = 0; egress < 2; egress++)
      for (int e = 0; e < CELLS; e++)
        if (!cell_linked[egress][e])
          fail($sformatf("egress %s: next-cell entry %0d was never written", port_name(egress), e));

    if (errors > 0) begin
      $display("BENCH FAIL unchanged_registers: %0d errors, first: %s", errors, first_error);
      $error("unchanged registers");
    end else
      $display("BENCH PASS");
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL unchanged_registers: watchdog after 2 ms");
    $error("watchdog");
    $finish;
  end

endmodule
