// Stream table of one port: configuration window and two-stage lookup.
// Each entry word sits in flops behind its own clock gate, opened for one
// cycle by a registered host write. A lookup compares DA and VID with
// every entry in the first stage and picks the lowest valid match in the second.
// The result outputs hold their values until the next lookup completes.
module stream_table #(
  parameter int          STREAM_ENTRIES = 16,
  parameter logic [15:0] BASE_ADDR      = 16'h1000
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        cfg_wr,
  input  logic        cfg_rd,
  // the byte offset within a word is ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] cfg_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  input  logic        lk_req,
  input  logic [47:0] lk_da,
  input  logic [11:0] lk_vid,
  output logic        lk_valid,
  output logic        lk_hit,
  output logic [4:0]  lk_index,
  output logic [2:0]  lk_queue,
  output logic        lk_cyclic,
  output logic        lk_exchange,
  output logic [10:0] lk_max_len,
  output logic [5:0]  lk_slot_offset,
  output logic [5:0]  lk_slot_length,
  output logic [7:0]  lk_in_base,
  output logic [7:0]  lk_out_base
);

  localparam int N = STREAM_ENTRIES;

  // entry words, gathered for lookup and readback
  logic [N-1:0][47:0] entry_da;
  logic [N-1:0][11:0] entry_vid;
  logic [N-1:0]       entry_valid;
  logic [N-1:0][2:0]  entry_queue;
  logic [N-1:0]       entry_cyclic;
  logic [N-1:0]       entry_exchange;
  logic [N-1:0][10:0] entry_max_len;
  logic [N-1:0][27:0] entry_ldi;

  // host access decode
  logic        in_window;
  logic [4:0]  addr_entry;
  logic [2:0]  addr_word;
  logic        entry_exists;

  logic        write_pending;
  logic [4:0]  write_entry;
  logic [1:0]  write_word;
  logic [31:0] write_data;
  logic        write_ack;

  logic        read_pending;
  logic [4:0]  read_entry;
  logic [2:0]  read_word;
  logic        read_exists;

  assign in_window    = (cfg_addr[15:10] == BASE_ADDR[15:10]);
  assign addr_entry   = cfg_addr[9:5];
  assign addr_word    = cfg_addr[4:2];
  assign entry_exists = (32'(addr_entry) < N);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_entry   <= '0;
      write_word    <= '0;
      write_ack     <= 1'b0;
    end else begin
      write_pending <= cfg_wr && in_window && entry_exists && !addr_word[2];
      write_ack     <= cfg_wr && in_window;
      if (cfg_wr && in_window) begin
        write_entry <= addr_entry;
        write_word  <= addr_word[1:0];
      end
    end
  end

  // host write data
  logic write_clk;

  clock_gate u_write_gate (
    .clk     (clk),
    .enable  (cfg_wr && in_window),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_data <= '0;
    end else begin
      write_data <= cfg_wdata;
    end
  end

  // entry storage, one clock gate per entry word
  for (genvar e = 0; e < N; e++) begin : g_entry
    logic [3:0]  word_clk;
    logic [31:0] da_low;
    logic [15:0] da_high;
    logic [11:0] vid;
    logic        valid;
    logic [2:0]  queue;
    logic        cyclic;
    logic        exchange;
    logic [10:0] max_len;
    logic [27:0] ldi;

    for (genvar w = 0; w < 4; w++) begin : g_word
      clock_gate u_gate (
        .clk     (clk),
        .enable  (write_pending && write_entry == 5'(e) && write_word == 2'(w)),
        .scan_en (scan_en),
        .gclk    (word_clk[w])
      );
    end

    always_ff @(posedge word_clk[0] or negedge rst_n) begin
      if (!rst_n) begin
        da_low <= '0;
      end else begin
        da_low <= write_data;
      end
    end

    always_ff @(posedge word_clk[1] or negedge rst_n) begin
      if (!rst_n) begin
        da_high <= '0;
        vid     <= '0;
        valid   <= 1'b0;
      end else begin
        da_high <= write_data[15:0];
        vid     <= write_data[27:16];
        valid   <= write_data[31];
      end
    end

    always_ff @(posedge word_clk[2] or negedge rst_n) begin
      if (!rst_n) begin
        queue    <= '0;
        cyclic   <= 1'b0;
        exchange <= 1'b0;
        max_len  <= '0;
      end else begin
        queue    <= write_data[2:0];
        cyclic   <= write_data[3];
        exchange <= write_data[4];
        max_len  <= write_data[26:16];
      end
    end

    always_ff @(posedge word_clk[3] or negedge rst_n) begin
      if (!rst_n) begin
        ldi <= '0;
      end else begin
        ldi <= write_data[27:0];
      end
    end

    assign entry_da[e]       = {da_high, da_low};
    assign entry_vid[e]      = vid;
    assign entry_valid[e]    = valid;
    assign entry_queue[e]    = queue;
    assign entry_cyclic[e]   = cyclic;
    assign entry_exchange[e] = exchange;
    assign entry_max_len[e]  = max_len;
    assign entry_ldi[e]      = ldi;
  end

  // host read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_entry   <= '0;
      read_word    <= '0;
      read_exists  <= 1'b0;
    end else begin
      read_pending <= cfg_rd && in_window;
      if (cfg_rd && in_window) begin
        read_entry  <= addr_entry;
        read_word   <= addr_word;
        read_exists <= entry_exists;
      end
    end
  end

  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    for (int e = 0; e < N; e++) begin
      if (read_entry == 5'(e)) begin
        case (read_word)
          3'd0:    read_value = entry_da[e][31:0];
          3'd1:    read_value = {entry_valid[e], 3'b000, entry_vid[e], entry_da[e][47:32]};
          3'd2:    read_value = {5'b0, entry_max_len[e], 11'b0, entry_exchange[e], entry_cyclic[e], entry_queue[e]};
          3'd3:    read_value = {4'b0, entry_ldi[e]};
          default: read_value = '0;
        endcase
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
    end else if (read_pending && read_exists) begin
      cfg_rdata <= read_value;
    end else begin
      cfg_rdata <= '0;
    end
  end

  logic read_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ack <= 1'b0;
    end else begin
      read_ack <= read_pending;
    end
  end

  assign cfg_ack = write_ack || read_ack;

  // lookup stage 1: compare
  logic [N-1:0] match;
  logic         match_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match       <= '0;
      match_valid <= 1'b0;
    end else begin
      match_valid <= lk_req;
      if (lk_req) begin
        for (int e = 0; e < N; e++) begin
          match[e] <= entry_valid[e] && entry_da[e] == lk_da && entry_vid[e] == lk_vid;
        end
      end
    end
  end

  // lookup stage 2: lowest match wins
  logic [N-1:0] first;
  logic [4:0]   pick_index;
  logic [2:0]   pick_queue;
  logic         pick_cyclic;
  logic         pick_exchange;
  logic [10:0]  pick_max_len;
  logic [27:0]  pick_ldi;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int e = 0; e < N; e++) begin
      first[e] = match[e] && !seen;
      seen     = seen || match[e];
    end
  end

  always_comb begin
    pick_index    = '0;
    pick_queue    = '0;
    pick_cyclic   = 1'b0;
    pick_exchange = 1'b0;
    pick_max_len  = '0;
    pick_ldi      = '0;
    for (int e = 0; e < N; e++) begin
      pick_index    = pick_index    | ({5{first[e]}} & 5'(e));
      pick_queue    = pick_queue    | ({3{first[e]}} & entry_queue[e]);
      pick_cyclic   = pick_cyclic   | (first[e] & entry_cyclic[e]);
      pick_exchange = pick_exchange | (first[e] & entry_exchange[e]);
      pick_max_len  = pick_max_len  | ({11{first[e]}} & entry_max_len[e]);
      pick_ldi      = pick_ldi      | ({28{first[e]}} & entry_ldi[e]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lk_valid       <= 1'b0;
      lk_hit         <= 1'b0;
      lk_index       <= '0;
      lk_queue       <= '0;
      lk_cyclic      <= 1'b0;
      lk_exchange    <= 1'b0;
      lk_max_len     <= '0;
      lk_slot_offset <= '0;
      lk_slot_length <= '0;
      lk_in_base     <= '0;
      lk_out_base    <= '0;
    end else begin
      lk_valid <= match_valid;
      if (match_valid) begin
        lk_hit         <= |match;
        lk_index       <= pick_index;
        lk_queue       <= pick_queue;
        lk_cyclic      <= pick_cyclic;
        lk_exchange    <= pick_exchange;
        lk_max_len     <= pick_max_len;
        lk_slot_offset <= pick_ldi[5:0];
        lk_slot_length <= pick_ldi[11:6];
        lk_in_base     <= pick_ldi[19:12];
        lk_out_base    <= pick_ldi[27:20];
      end
    end
  end

endmodule
