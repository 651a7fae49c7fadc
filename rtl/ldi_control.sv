// Link-device image control: both image memories, their core port shared between the
// two rewrite units, and the per-stream bank bits. Port A of each memory is time
// slotted (unit a on even cycles, unit b on odd ones) and port B belongs to the host
// on pclk. Every stream has an inbound front bit and an outbound bank bit; frames
// write the inbound bank that is not front, and the front bit toggles at a good frame
// end, or at freeze release while the host holds a snapshot.
module ldi_control #(
  parameter int STREAM_ENTRIES = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_both_n,
  input  logic        scan_en,
  input  logic        ldi_a_start,
  input  logic [4:0]  ldi_a_stream,
  input  logic        ldi_a_rd,
  input  logic [7:0]  ldi_a_rd_addr,
  output logic [31:0] ldi_a_rd_data,
  input  logic        ldi_a_wr,
  input  logic [7:0]  ldi_a_wr_addr,
  input  logic [31:0] ldi_a_wr_data,
  input  logic        ldi_a_end,
  input  logic        ldi_a_good,
  output logic        ldi_a_active,
  input  logic        ldi_b_start,
  input  logic [4:0]  ldi_b_stream,
  input  logic        ldi_b_rd,
  input  logic [7:0]  ldi_b_rd_addr,
  output logic [31:0] ldi_b_rd_data,
  input  logic        ldi_b_wr,
  input  logic [7:0]  ldi_b_wr_addr,
  input  logic [31:0] ldi_b_wr_data,
  input  logic        ldi_b_end,
  input  logic        ldi_b_good,
  output logic        ldi_b_active,
  input  logic        cfg_wr,
  input  logic        cfg_rd,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic        host_clk,
  input  logic        host_rst_n,
  input  logic        host_en,
  input  logic        host_we,
  input  logic        host_image,
  input  logic [8:0]  host_addr,
  input  logic [31:0] host_wdata,
  output logic [31:0] host_rdata,
  output logic        swap_done,
  output logic        swap_pending
);

  localparam int         STREAMS     = STREAM_ENTRIES;

  // Unit a is the rewrite unit of egress A and carries the streams of port B, unit b
  // carries those of port A. Stream state below is indexed by unit.
  localparam int UNIT_A = 0;
  localparam int UNIT_B = 1;

  // unit ports as arrays
  logic [1:0]  start_in;
  logic [4:0]  stream_in [2];
  logic [1:0]  rd_in;
  logic [7:0]  rd_addr_in [2];
  logic [1:0]  wr_in;
  logic [7:0]  wr_addr_in [2];
  logic [31:0] wr_data_in [2];
  logic [1:0]  end_in;
  logic [1:0]  good_in;

  assign start_in              = {ldi_b_start, ldi_a_start};
  assign stream_in[UNIT_A]     = ldi_a_stream;
  assign stream_in[UNIT_B]     = ldi_b_stream;
  assign rd_in                 = {ldi_b_rd, ldi_a_rd};
  assign rd_addr_in[UNIT_A]    = ldi_a_rd_addr;
  assign rd_addr_in[UNIT_B]    = ldi_b_rd_addr;
  assign wr_in                 = {ldi_b_wr, ldi_a_wr};
  assign wr_addr_in[UNIT_A]    = ldi_a_wr_addr;
  assign wr_addr_in[UNIT_B]    = ldi_b_wr_addr;
  assign wr_data_in[UNIT_A]    = ldi_a_wr_data;
  assign wr_data_in[UNIT_B]    = ldi_b_wr_data;
  assign end_in                = {ldi_b_end, ldi_a_end};
  assign good_in               = {ldi_b_good, ldi_a_good};

  // configuration registers
  logic       cfg_hit;
  logic [2:0] cfg_word;
  logic       ctrl_write;
  logic [1:0] mask_write;
  logic       exchange_en;
  logic       freeze;
  logic       freeze_next;
  logic       swap_request;
  logic       swap_go;

  assign cfg_hit       = cfg_addr[15:5] == 11'h002;
  assign cfg_word      = cfg_addr[4:2];
  assign ctrl_write    = cfg_wr && cfg_hit && (cfg_word == 3'd0);
  assign mask_write[UNIT_B] = cfg_wr && cfg_hit && (cfg_word == 3'd5);
  assign mask_write[UNIT_A] = cfg_wr && cfg_hit && (cfg_word == 3'd6);
  assign freeze_next   = ctrl_write ? cfg_wdata[1] : freeze;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      exchange_en <= 1'b0;
    end else if (ctrl_write) begin
      exchange_en <= cfg_wdata[0];
    end
  end

  // unit inputs at entry
  logic [1:0]  start_q;
  logic [4:0]  stream_q [2];
  logic [1:0]  end_q;
  logic [1:0]  good_q;
  logic [1:0]  start_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q          <= '0;
      stream_q[UNIT_A] <= '0;
      stream_q[UNIT_B] <= '0;
      end_q            <= '0;
      good_q           <= '0;
    end else begin
      start_q          <= start_in;
      stream_q[UNIT_A] <= stream_in[UNIT_A];
      stream_q[UNIT_B] <= stream_in[UNIT_B];
      end_q            <= end_in;
      good_q           <= good_in;
    end
  end

  // stream bank state, next values
  logic [1:0]         in_flight;
  logic [4:0]         unit_stream [2];
  logic [STREAMS-1:0] front [2];
  logic [STREAMS-1:0] out_bank [2];
  logic [STREAMS-1:0] pending [2];
  logic [STREAMS-1:0] swap_mask [2];
  logic [STREAMS-1:0] start_hot [2];
  logic [STREAMS-1:0] good_end_hot [2];
  logic [STREAMS-1:0] carried [2];
  logic [STREAMS-1:0] front_next [2];
  logic [STREAMS-1:0] pending_next [2];
  logic [STREAMS-1:0] out_next [2];

  always_comb begin
    for (int u = 0; u < 2; u++) begin
      start_ok[u] = start_q[u] && exchange_en && ({1'b0, stream_q[u]} < 6'(STREAMS));
      for (int i = 0; i < STREAMS; i++) begin
        start_hot[u][i]    = start_ok[u] && (stream_q[u] == 5'(i));
        good_end_hot[u][i] = end_q[u] && good_q[u] && in_flight[u] && (unit_stream[u] == 5'(i));
      end

      // A frame start drops a held toggle, because the frame overwrites that bank.
      carried[u]      = good_end_hot[u] | (pending[u] & ~start_hot[u]);
      front_next[u]   = freeze_next ? front[u] : (front[u] ^ carried[u]);
      pending_next[u] = freeze_next ? carried[u] : '0;
      out_next[u]     = swap_go ? (out_bank[u] ^ swap_mask[u]) : out_bank[u];
    end
  end

  // Bank bits, freeze, swap request and masks survive a reset of either side alone.
  // swap_go is a flop of its own, so a core reset that clears in_flight can only
  // move the whole swap by a cycle, never split it between streams.
  always_ff @(posedge clk or negedge rst_both_n) begin
    if (!rst_both_n) begin
      front[UNIT_A]    <= '0;
      front[UNIT_B]    <= '0;
      pending[UNIT_A]  <= '0;
      pending[UNIT_B]  <= '0;
      out_bank[UNIT_A] <= '0;
      out_bank[UNIT_B] <= '0;
      freeze           <= 1'b0;
      swap_request     <= 1'b0;
      swap_go          <= 1'b0;
    end else begin
      front[UNIT_A]    <= front_next[UNIT_A];
      front[UNIT_B]    <= front_next[UNIT_B];
      pending[UNIT_A]  <= pending_next[UNIT_A];
      pending[UNIT_B]  <= pending_next[UNIT_B];
      out_bank[UNIT_A] <= out_next[UNIT_A];
      out_bank[UNIT_B] <= out_next[UNIT_B];
      freeze           <= freeze_next;
      swap_go          <= swap_request && !swap_go && (in_flight == 2'b00) && (start_q == 2'b00);
      if (ctrl_write && cfg_wdata[2]) begin
        swap_request <= 1'b1;
      end else if (swap_go) begin
        swap_request <= 1'b0;
      end
    end
  end

  for (genvar u = 0; u < 2; u++) begin : g_mask
    logic               mask_clk;
    logic [STREAMS-1:0] value;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (mask_write[u]),
      .scan_en (scan_en),
      .gclk    (mask_clk)
    );

    always_ff @(posedge mask_clk or negedge rst_both_n) begin
      if (!rst_both_n) begin
        value <= '0;
      end else begin
        value <= cfg_wdata[STREAMS-1:0];
      end
    end

    assign swap_mask[u] = value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_done <= 1'b0;
    end else begin
      swap_done <= swap_go;
    end
  end

  assign swap_pending = swap_request;

  // frames in flight
  logic [1:0] unit_in_bank;
  logic [1:0] unit_out_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unit_stream[UNIT_A] <= '0;
      unit_stream[UNIT_B] <= '0;
    end else begin
      for (int u = 0; u < 2; u++) begin
        if (start_ok[u]) begin
          unit_stream[u] <= stream_q[u];
        end
      end
    end
  end

  // in_flight, the unit banks and the pending requests below drive the core port of the
  // memories, so they are cleared synchronously or not at all. A core reset then ends a slot
  // write at a clock edge, and the bank of a frame in flight never falls to 0.
  always_ff @(posedge clk) begin
    for (int u = 0; u < 2; u++) begin
      // EXCHANGE_EN only gates the start, so a frame in flight keeps its exchange
      if (!rst_n) begin
        in_flight[u] <= 1'b0;
      end else if (start_ok[u]) begin
        in_flight[u] <= 1'b1;
      end else if (end_q[u]) begin
        in_flight[u] <= 1'b0;
      end

      // banks from the next values, so that a toggle or swap in this cycle counts
      if (start_ok[u]) begin
        unit_in_bank[u]  <= ~|(front_next[u] & start_hot[u]);
        unit_out_bank[u] <= |(out_next[u] & start_hot[u]);
      end
    end
  end

  assign ldi_a_active = in_flight[UNIT_A];
  assign ldi_b_active = in_flight[UNIT_B];

  // requests waiting for their slot
  logic        slot;
  logic [1:0]  rd_pend;
  logic [7:0]  rd_addr_pend [2];
  logic [1:0]  wr_pend;
  logic [7:0]  wr_addr_pend [2];
  logic [31:0] wr_data_pend [2];
  logic [1:0]  rd_serve;
  logic [1:0]  wr_serve;
  logic [1:0]  read_issued;

  assign rd_serve = slot ? {rd_pend[UNIT_B], 1'b0} : {1'b0, rd_pend[UNIT_A]};
  assign wr_serve = slot ? {wr_pend[UNIT_B], 1'b0} : {1'b0, wr_pend[UNIT_A]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= '0;
    end else begin
      read_issued <= rd_serve & in_flight;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot    <= 1'b0;
      rd_pend <= '0;
      wr_pend <= '0;
    end else begin
      slot <= !slot;
      for (int u = 0; u < 2; u++) begin
        if (rd_in[u]) begin
          rd_pend[u] <= 1'b1;
        end else if (rd_serve[u]) begin
          rd_pend[u] <= 1'b0;
        end

        if (wr_in[u]) begin
          wr_pend[u] <= 1'b1;
        end else if (wr_serve[u]) begin
          wr_pend[u] <= 1'b0;
        end
      end
    end

    for (int u = 0; u < 2; u++) begin
      if (rd_in[u]) begin
        rd_addr_pend[u] <= rd_addr_in[u];
      end
      if (wr_in[u]) begin
        wr_addr_pend[u] <= wr_addr_in[u];
      end
    end
  end

  // pending write words, one gate per unit
  for (genvar u = 0; u < 2; u++) begin : g_pending_write
    logic        pending_clk;
    logic [31:0] value;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (wr_in[u]),
      .scan_en (scan_en),
      .gclk    (pending_clk)
    );

    always_ff @(posedge pending_clk) begin
      value <= wr_data_in[u];
    end

    assign wr_data_pend[u] = value;
  end

  // core port of both memories
  logic        outbound_enable;
  logic [8:0]  outbound_addr;
  logic [31:0] outbound_rdata;
  logic        inbound_enable;
  logic [8:0]  inbound_addr;
  logic [31:0] inbound_wdata;

  assign outbound_enable = |(rd_serve & in_flight);
  assign outbound_addr   = slot ? {unit_out_bank[UNIT_B], rd_addr_pend[UNIT_B]} : {unit_out_bank[UNIT_A], rd_addr_pend[UNIT_A]};
  assign inbound_enable  = |(wr_serve & in_flight);
  assign inbound_addr    = slot ? {unit_in_bank[UNIT_B], wr_addr_pend[UNIT_B]} : {unit_in_bank[UNIT_A], wr_addr_pend[UNIT_A]};
  assign inbound_wdata   = slot ? wr_data_pend[UNIT_B] : wr_data_pend[UNIT_A];

  // host port
  logic        host_inbound_enable;
  logic        host_outbound_enable;
  logic [31:0] inbound_host_rdata;
  logic [31:0] outbound_host_rdata;

  assign host_inbound_enable  = host_en && !host_image;
  assign host_outbound_enable = host_en && host_image;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] inbound_core_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  sram_2p_512x32 u_inbound (
    .a_clk    (clk),
    .a_enable (inbound_enable),
    .a_write  (1'b1),
    .a_addr   (inbound_addr),
    .a_wdata  (inbound_wdata),
    .a_rdata  (inbound_core_rdata),
    .b_clk    (host_clk),
    .b_enable (host_inbound_enable),
    .b_write  (host_we),
    .b_addr   (host_addr),
    .b_wdata  (host_wdata),
    .b_rdata  (inbound_host_rdata)
  );

  sram_2p_512x32 u_outbound (
    .a_clk    (clk),
    .a_enable (outbound_enable),
    .a_write  (1'b0),
    .a_addr   (outbound_addr),
    .a_wdata  (32'd0),
    .a_rdata  (outbound_rdata),
    .b_clk    (host_clk),
    .b_enable (host_outbound_enable),
    .b_write  (host_we),
    .b_addr   (host_addr),
    .b_wdata  (host_wdata),
    .b_rdata  (outbound_host_rdata)
  );

  // Read data of each unit goes straight into its own gated capture register. A read
  // issued early in its slot is simply held one cycle longer, so both slots give the
  // data in the fourth cycle after ldi_rd.
  logic [31:0] capture [2];

  for (genvar u = 0; u < 2; u++) begin : g_capture
    logic        capture_clk;
    logic [31:0] value;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (read_issued[u]),
      .scan_en (scan_en),
      .gclk    (capture_clk)
    );

    always_ff @(posedge capture_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= outbound_rdata;
      end
    end

    assign capture[u] = value;
  end

  assign ldi_a_rd_data = capture[UNIT_A] & {32{in_flight[UNIT_A]}};
  assign ldi_b_rd_data = capture[UNIT_B] & {32{in_flight[UNIT_B]}};

  // host read data, one capture register per memory
  logic        host_image_q;
  logic [31:0] host_inbound_q;
  logic [31:0] host_outbound_q;

  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      host_image_q    <= 1'b0;
      host_inbound_q  <= '0;
      host_outbound_q <= '0;
    end else begin
      host_inbound_q  <= inbound_host_rdata;
      host_outbound_q <= outbound_host_rdata;
      if (host_en) begin
        host_image_q <= host_image;
      end
    end
  end

  assign host_rdata = host_image_q ? host_outbound_q : host_inbound_q;

  // register access
  logic [31:0] read_value;

  always_comb begin
    case (cfg_word)
      3'd0:    read_value = {29'd0, swap_request, freeze, exchange_en};
      3'd1:    read_value = 32'(front[UNIT_B]);
      3'd2:    read_value = 32'(front[UNIT_A]);
      3'd3:    read_value = 32'(out_bank[UNIT_B]);
      3'd4:    read_value = 32'(out_bank[UNIT_A]);
      3'd5:    read_value = 32'(swap_mask[UNIT_B]);
      3'd6:    read_value = 32'(swap_mask[UNIT_A]);
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack   <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack   <= (cfg_wr || cfg_rd) && cfg_hit;
      cfg_rdata <= (cfg_rd && cfg_hit) ? read_value : '0;
    end
  end

endmodule
