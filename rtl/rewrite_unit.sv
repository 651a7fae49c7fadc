// Egress rewrite: LDI slot exchange, PTP correction field, FCS regeneration and frame ending.
// Beats of the frame being sent pass a two-beat window (ahead, held) so that the FCS position and
// the carry into the correction field are known before a beat is released. Data beats are then
// modified, counted into the CRC and handed to the back end, followed by one FCS beat. When the
// back end is about to need a beat that is not there, the frame is ended at once with tx_er.
module rewrite_unit #(
  parameter int RX_STAMP_LAG  = 0,
  // cycles from the egress stamp to the clk_core edge that launches the SFD
  parameter int TX_STAMP_LEAD = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        src_valid,
  input  logic        src_sof,
  input  logic        src_eof,
  input  logic [1:0]  src_nbytes,
  input  logic        src_err,
  input  logic [31:0] src_data,
  output logic        src_ready,
  output logic        src_abort,

  input  logic        tx_start,
  input  logic [31:0] res_ns,

  output logic        beat_valid,
  output logic [31:0] beat_data,
  output logic [1:0]  beat_count,
  output logic        beat_last,
  output logic        beat_er,
  input  logic        beat_take,
  input  logic        beat_due,

  output logic        ldi_start,
  output logic [4:0]  ldi_stream,
  output logic        ldi_rd,
  output logic [7:0]  ldi_rd_addr,
  input  logic [31:0] ldi_rd_data,
  input  logic        ldi_active,
  output logic        ldi_wr,
  output logic [7:0]  ldi_wr_addr,
  output logic [31:0] ldi_wr_data,
  output logic        ldi_end,
  output logic        ldi_good
);

  // The rx clock phase adds 0 to 8 ns to the whole cycles of RX_STAMP_LAG, so we add half a cycle.
  // That keeps the residence within 4 ns of the time from SFD to SFD at the pins at any phase.
  localparam logic [31:0] STAMP_OFFSET = 32'((RX_STAMP_LAG + TX_STAMP_LEAD) * 8 + 4);

  function automatic logic [31:0] crc_byte(input logic [31:0] state, input logic [7:0] data);
    logic [31:0] value;
    value = state;
    for (int i = 0; i < 8; i++) begin
      if (value[0] ^ data[i]) begin
        value = {1'b0, value[31:1]} ^ 32'hEDB88320;
      end else begin
        value = {1'b0, value[31:1]};
      end
    end
    return value;
  endfunction

  function automatic logic [31:0] swap_bytes(input logic [31:0] value);
    return {value[7:0], value[15:8], value[23:16], value[31:24]};
  endfunction

  // carry out of the low 32 bits of the correction sum
  function automatic logic correction_carry(input logic [31:0] beat, input logic [31:0] value);
    return swap_bytes(beat) > ~value;
  endfunction

  // frame header
  logic        frame_active;
  logic [1:0]  header_count;
  logic        got_eof;
  logic        stopped;
  logic        fcs_loaded;
  logic        header_tsync;
  logic        header_exchange;
  logic        header_tagged;
  logic [5:0]  slot_offset;
  logic [5:0]  slot_length;
  logic [7:0]  in_base;
  logic [7:0]  out_base;
  logic [31:0] ingress_stamp;
  logic [31:0] egress_stamp;
  logic [31:0] stamp_difference;
  logic [31:0] residence;

  // beat window
  logic        ahead_valid;
  logic [31:0] ahead_data;
  logic        ahead_eof;
  logic [1:0]  ahead_nbytes;
  logic        ahead_err;
  logic [8:0]  ahead_index;
  logic        held_valid;
  logic [31:0] held_data;
  logic        held_eof;
  logic [1:0]  held_nbytes;
  logic        held_err;
  logic [8:0]  held_index;
  logic        carry;
  logic        carry_fresh;
  logic [8:0]  data_index;
  logic [10:0] room;
  logic        held_in_slot;
  logic [5:0]  held_slot_word;
  logic        held_late;
  logic        held_top;
  logic        held_low;
  logic [31:0] held_sum;
  logic [15:0] held_top_up;

  // release stages
  logic        staged_valid;
  logic [31:0] staged_data;
  logic [1:0]  staged_count;
  logic        staged_token;
  logic        staged_then_fcs;
  logic        staged_bad;
  logic        staged_er;
  logic [31:0] crc;

  // LDI exchange
  logic        ldi_busy;
  logic        ldi_on;
  logic        ldi_finish;
  logic        ldi_frame_good;
  logic [1:0]  ldi_check;
  logic        ldi_refused;
  logic        op_gap;
  logic        last_op_read;
  logic [5:0]  read_next;
  logic [3:0]  read_pipe;
  logic [2:0]  read_inflight;
  logic [31:0] prefetch_data [4];
  logic [1:0]  prefetch_head;
  logic [1:0]  prefetch_tail;
  logic [2:0]  prefetch_count;
  logic [7:0]  write_addr [2];
  logic [31:0] write_data [2];
  logic        write_head;
  logic        write_tail;
  logic [1:0]  write_count;
  logic [5:0]  slot_done;

  // acceptance
  logic accept;
  logic accept_header;
  logic accept_data;
  logic ahead_move;
  logic held_move;
  logic staged_move;
  logic staged_room;
  logic underrun;
  logic frame_done;

  assign staged_move = staged_valid && (!beat_valid || beat_take);
  assign staged_room = !staged_valid || (staged_move && !staged_then_fcs);
  assign ahead_move  = ahead_valid && (!held_valid || held_move);

  assign accept_header = frame_active ? (!stopped && !got_eof && (header_count != 2'd3))
                                      : (!src_sof || !ldi_busy);
  assign accept_data = frame_active && !stopped && !got_eof && (header_count == 2'd3)
                      && (!ahead_valid || ahead_move);
  assign src_ready = (frame_active && (header_count == 2'd3)) ? accept_data : accept_header;
  assign accept    = src_valid && src_ready;

  // window processing
  logic [8:0]  correction_index;
  logic [8:0]  ahead_slot_word;
  logic [31:0] ahead_sum;
  logic [15:0] ahead_top_up;
  logic        look_ok;
  logic        slot_ok;
  logic [2:0]  bytes;
  logic        over;
  logic [2:0]  bytes_kept;
  logic [31:0] modified;
  logic [11:0] eof_length;
  logic        runt;

  // per-beat facts are worked out as a beat enters the held register
  assign correction_index = header_tagged ? 9'd6 : 9'd5;
  assign ahead_slot_word  = ahead_index - {3'd0, slot_offset};
  assign ahead_sum        = swap_bytes(ahead_data) + residence;
  assign ahead_top_up     = {ahead_data[23:16], ahead_data[31:24]} + 16'd1;

  assign look_ok = ahead_valid && (!held_top || carry_fresh);
  assign slot_ok = !held_in_slot || ((prefetch_count != 3'd0) && (write_count != 2'd2));

  assign bytes      = (ahead_valid && ahead_eof && (ahead_nbytes != 2'd3)) ? {1'b0, ahead_nbytes} + 3'd1 : 3'd4;
  assign over       = {8'd0, bytes} > room;
  assign bytes_kept = over ? room[2:0] : bytes;

  assign eof_length = {1'b0, held_index, 2'b00} + {10'd0, held_nbytes} + 12'd1;
  assign runt       = eof_length < 12'd64;

  // a slot that overlaps the correction field takes precedence
  always_comb begin
    modified = held_data;
    if (held_in_slot) begin
      modified = prefetch_data[prefetch_head];
    end else if (held_top && carry) begin
      modified[23:16] = held_top_up[15:8];
      modified[31:24] = held_top_up[7:0];
    end else if (held_low) begin
      modified = swap_bytes(held_sum);
    end
  end

  assign held_move = held_valid && staged_room && !stopped
                 && (held_eof || ((look_ok || !held_late) && slot_ok));

  // early end on underrun
  assign underrun   = frame_active && !fcs_loaded && beat_due && (!beat_valid || beat_take) && !staged_valid;
  assign frame_done = beat_valid && beat_take && beat_last;

  // Each CRC bit after one to four bytes is the parity of a fixed set of state and data bits,
  // written as one reduction per bit so that synthesis builds balanced trees.
  function automatic logic [31:0] crc_bytes(input logic [31:0] state, input logic [31:0] data, input int count);
    logic [31:0] value;
    value = state;
    for (int b = 0; b < count; b++) begin
      value = crc_byte(value, data[8*b +: 8]);
    end
    return value;
  endfunction

  function automatic logic [63:0] crc_mask(input int count, input logic [4:0] index);
    logic [63:0] mask;
    logic [31:0] value;
    for (int j = 0; j < 32; j++) begin
      value       = crc_bytes(32'd1 << j, 32'd0, count);
      mask[j]     = value[index];
      value       = crc_bytes(32'd0, 32'd1 << j, count);
      mask[32+j]  = value[index];
    end
    return mask;
  endfunction

  logic [31:0] crc_after [4];
  logic [31:0] crc_next;

  for (genvar n = 0; n < 4; n++) begin : g_crc
    for (genvar i = 0; i < 32; i++) begin : g_bit
      localparam logic [63:0] MASK = crc_mask(n + 1, 5'(i));
      assign crc_after[n][i] = ^({staged_data, crc} & MASK);
    end
  end

  assign crc_next = crc_after[staged_count];

  // header fields
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_count    <= 2'd0;
      header_tsync    <= 1'b0;
      header_exchange <= 1'b0;
      header_tagged   <= 1'b0;
      slot_offset     <= 6'd0;
      slot_length     <= 6'd0;
      in_base         <= 8'd0;
      out_base        <= 8'd0;
    end else if (accept && !(frame_active && header_count == 2'd3)) begin
      if (src_sof) begin
        header_count    <= 2'd1;
        header_tsync    <= src_data[30];
        header_exchange <= src_data[28];
        header_tagged   <= src_data[19];
      end else if (header_count == 2'd1) begin
        header_count <= 2'd2;
        slot_offset  <= src_data[5:0];
        slot_length  <= src_data[11:6];
        in_base      <= src_data[19:12];
        out_base     <= src_data[27:20];
      end else if (header_count == 2'd2) begin
        header_count <= 2'd3;
      end
    end else if (frame_done) begin
      header_count <= 2'd0;
    end
  end

  // stamps
  logic ingress_load;
  logic ingress_clk;
  logic egress_clk;

  assign ingress_load = accept && !src_sof && header_count == 2'd2;

  clock_gate u_ingress_gate (
    .clk     (clk),
    .enable  (ingress_load),
    .scan_en (scan_en),
    .gclk    (ingress_clk)
  );

  always_ff @(posedge ingress_clk or negedge rst_n) begin
    if (!rst_n) begin
      ingress_stamp <= 32'd0;
    end else begin
      ingress_stamp <= src_data;
    end
  end

  clock_gate u_egress_gate (
    .clk     (clk),
    .enable  (tx_start),
    .scan_en (scan_en),
    .gclk    (egress_clk)
  );

  always_ff @(posedge egress_clk or negedge rst_n) begin
    if (!rst_n) begin
      egress_stamp <= 32'd0;
    end else begin
      egress_stamp <= res_ns;
    end
  end

  // residence time
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stamp_difference <= 32'd0;
      residence        <= 32'd0;
    end else begin
      stamp_difference <= egress_stamp - ingress_stamp;
      residence        <= stamp_difference + STAMP_OFFSET;
    end
  end

  // frame state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
      got_eof      <= 1'b0;
      stopped      <= 1'b0;
      fcs_loaded   <= 1'b0;
      src_abort    <= 1'b0;
    end else begin
      src_abort <= 1'b0;
      if (frame_done) begin
        frame_active <= 1'b0;
        got_eof      <= 1'b0;
        stopped      <= 1'b0;
        fcs_loaded   <= 1'b0;
      end else begin
        if (accept && !frame_active && src_sof) begin
          frame_active <= 1'b1;
        end
        if (accept_data && src_valid && src_eof) begin
          got_eof <= 1'b1;
        end
        if (underrun || (held_move && !held_eof && over)) begin
          stopped   <= 1'b1;
          src_abort <= !got_eof && !(accept_data && src_valid && src_eof);
        end
        if (underrun || (staged_move && staged_token)) begin
          fcs_loaded <= 1'b1;
        end
      end
    end
  end

  // beat window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead_valid    <= 1'b0;
      ahead_data     <= 32'd0;
      ahead_eof      <= 1'b0;
      ahead_nbytes   <= 2'd0;
      ahead_err      <= 1'b0;
      ahead_index    <= 9'd0;
      held_valid     <= 1'b0;
      held_data      <= 32'd0;
      held_eof       <= 1'b0;
      held_nbytes    <= 2'd0;
      held_err       <= 1'b0;
      held_index     <= 9'd0;
      held_in_slot   <= 1'b0;
      held_slot_word <= 6'd0;
      held_late      <= 1'b0;
      held_top       <= 1'b0;
      held_low       <= 1'b0;
      held_sum       <= 32'd0;
      held_top_up    <= 16'd0;
      data_index     <= 9'd0;
      carry          <= 1'b0;
      carry_fresh    <= 1'b0;
    end else begin
      carry       <= correction_carry(ahead_data, residence);
      carry_fresh <= ahead_valid && !ahead_move;

      if (stopped || underrun || frame_done) begin
        ahead_valid <= 1'b0;
        held_valid  <= 1'b0;
      end else begin
        if (accept_data && src_valid) begin
          ahead_valid  <= 1'b1;
          ahead_data   <= src_data;
          ahead_eof    <= src_eof;
          ahead_nbytes <= src_nbytes;
          ahead_err    <= src_err;
          ahead_index  <= data_index;
          data_index   <= data_index + 9'd1;
        end else if (ahead_move) begin
          ahead_valid <= 1'b0;
        end

        if (ahead_move) begin
          held_valid     <= 1'b1;
          held_data      <= ahead_data;
          held_eof       <= ahead_eof;
          held_nbytes    <= ahead_nbytes;
          held_err       <= ahead_err;
          held_index     <= ahead_index;
          held_in_slot   <= ldi_on && (ahead_index >= {3'd0, slot_offset}) && (ahead_slot_word < {3'd0, slot_length});
          held_slot_word <= ahead_slot_word[5:0];
          held_top       <= header_tsync && (ahead_index == correction_index);
          held_low       <= header_tsync && (ahead_index == correction_index + 9'd1);
          held_late      <= (ahead_index >= 9'd15) || (header_tsync && (ahead_index == correction_index));
          held_sum       <= ahead_sum;
          held_top_up    <= ahead_top_up;
        end else if (held_move) begin
          held_valid <= 1'b0;
        end
      end

      if (accept && !frame_active) begin
        data_index <= 9'd0;
      end
    end
  end

  // release to the staged register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_valid    <= 1'b0;
      staged_data     <= 32'd0;
      staged_count    <= 2'd0;
      staged_token    <= 1'b0;
      staged_then_fcs <= 1'b0;
      staged_bad      <= 1'b0;
      staged_er       <= 1'b0;
      room            <= 11'd0;
    end else begin
      // data bytes left before the stream maximum, FCS excluded
      if (accept && !frame_active && src_sof) begin
        room <= (src_data[10:0] > 11'd4) ? src_data[10:0] - 11'd4 : 11'd0;
      end

      if (held_move) begin
        staged_valid <= 1'b1;
        if (held_eof) begin
          staged_token    <= 1'b1;
          staged_then_fcs <= 1'b0;
          staged_bad      <= held_err || runt;
          staged_er       <= held_err || runt;
        end else if (over) begin
          staged_data     <= modified;
          staged_count    <= 2'(bytes_kept - 3'd1);
          staged_token    <= (bytes_kept == 3'd0);
          staged_then_fcs <= (bytes_kept != 3'd0);
          staged_bad      <= 1'b1;
          staged_er       <= 1'b1;
          room            <= 11'd0;
        end else begin
          staged_data     <= modified;
          staged_count    <= 2'(bytes - 3'd1);
          staged_token    <= 1'b0;
          staged_then_fcs <= 1'b0;
          staged_bad      <= 1'b0;
          staged_er       <= 1'b0;
          room            <= room - {8'd0, bytes};
        end
      end else if (staged_move) begin
        if (staged_then_fcs) begin
          staged_token    <= 1'b1;
          staged_then_fcs <= 1'b0;
        end else begin
          staged_valid <= 1'b0;
        end
      end
    end
  end

  // release to the back end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_data  <= 32'd0;
      beat_count <= 2'd0;
      beat_last  <= 1'b0;
      beat_er    <= 1'b0;
      crc        <= 32'hFFFFFFFF;
    end else begin
      if (underrun) begin
        beat_valid <= 1'b1;
        beat_data  <= crc;
        beat_count <= 2'd3;
        beat_last  <= 1'b1;
        beat_er    <= 1'b1;
      end else if (staged_move) begin
        beat_valid <= 1'b1;
        if (staged_token) begin
          beat_data  <= staged_bad ? crc : ~crc;
          beat_count <= 2'd3;
          beat_last  <= 1'b1;
          beat_er    <= staged_er;
        end else begin
          beat_data  <= staged_data;
          beat_count <= staged_count;
          beat_last  <= 1'b0;
          beat_er    <= 1'b0;
          crc        <= crc_next;
        end
      end else if (beat_take) begin
        beat_valid <= 1'b0;
      end

      if (frame_done) begin
        crc <= 32'hFFFFFFFF;
      end
    end
  end

  // LDI read and write scheduling
  logic read_possible;
  logic issue_read;
  logic issue_write;
  logic slot_pop;
  logic capture;

  assign read_possible = ldi_on && !stopped && (read_next < slot_length)
                      && ((prefetch_count + read_inflight) < 3'd4);
  assign issue_write = ldi_busy && !op_gap && (write_count != 2'd0) && (last_op_read || !read_possible);
  assign issue_read  = ldi_busy && !op_gap && read_possible && !issue_write;
  assign slot_pop    = held_move && !held_eof && held_in_slot;
  assign capture     = read_pipe[3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ldi_start      <= 1'b0;
      ldi_stream     <= 5'd0;
      ldi_rd         <= 1'b0;
      ldi_rd_addr    <= 8'd0;
      ldi_wr         <= 1'b0;
      ldi_end        <= 1'b0;
      ldi_good       <= 1'b0;
      ldi_busy       <= 1'b0;
      ldi_on         <= 1'b0;
      ldi_finish     <= 1'b0;
      ldi_frame_good <= 1'b0;
      ldi_check      <= 2'd0;
      ldi_refused    <= 1'b0;
      op_gap         <= 1'b0;
      last_op_read   <= 1'b0;
      read_next      <= 6'd0;
      read_pipe      <= 4'd0;
      read_inflight  <= 3'd0;
      prefetch_head  <= 2'd0;
      prefetch_tail  <= 2'd0;
      prefetch_count <= 3'd0;
      write_head     <= 1'b0;
      write_tail     <= 1'b0;
      write_count    <= 2'd0;
      slot_done      <= 6'd0;
    end else begin
      ldi_start <= 1'b0;
      ldi_rd    <= issue_read;
      ldi_wr    <= issue_write;
      ldi_end   <= 1'b0;
      op_gap    <= issue_read || issue_write || (accept && !frame_active && src_sof && src_data[28]);
      read_pipe <= {read_pipe[2:0], ldi_rd};

      // frame start
      if (accept && !frame_active && src_sof && src_data[28]) begin
        ldi_start      <= 1'b1;
        ldi_stream     <= src_data[24:20];
        ldi_busy       <= 1'b1;
        ldi_finish     <= 1'b0;
        ldi_frame_good <= 1'b0;
        ldi_refused    <= 1'b0;
        read_next      <= 6'd0;
        slot_done      <= 6'd0;
      end
      if (accept && frame_active && (header_count == 2'd1) && header_exchange && (src_data[11:6] != 6'd0)
          && !ldi_refused && !(ldi_check[1] && !ldi_active)) begin
        ldi_on <= 1'b1;
      end

      // The image control raises ldi_active two cycles after ldi_start if it took the exchange.
      // If it did not (EXCHANGE_EN clear, stream out of range), the slot is sent as received and
      // nothing is written. The answer comes before the first data beat enters the window.
      ldi_check <= {ldi_check[0], ldi_start};
      if (ldi_check[1] && !ldi_active) begin
        ldi_refused <= 1'b1;
        ldi_on      <= 1'b0;
      end

      // reads
      if (issue_read) begin
        ldi_rd_addr  <= out_base + {2'd0, read_next};
        read_next    <= read_next + 6'd1;
        last_op_read <= 1'b1;
      end
      if (issue_write) begin
        write_head   <= !write_head;
        last_op_read <= 1'b0;
      end
      read_inflight <= read_inflight + {2'd0, issue_read} - {2'd0, capture};

      if (capture && ldi_on && !stopped) begin
        prefetch_tail <= prefetch_tail + 2'd1;
      end
      if (slot_pop) begin
        prefetch_head <= prefetch_head + 2'd1;
        write_tail    <= !write_tail;
        slot_done     <= slot_done + 6'd1;
      end
      prefetch_count <= prefetch_count + {2'd0, capture && ldi_on && !stopped} - {2'd0, slot_pop};
      write_count    <= write_count + {1'b0, slot_pop} - {1'b0, issue_write};

      // frame end
      if (ldi_busy && held_move && held_eof) begin
        ldi_finish     <= 1'b1;
        ldi_frame_good <= !held_err && !runt && (slot_done == slot_length);
      end
      if (ldi_busy && (underrun || (held_move && !held_eof && over))) begin
        ldi_finish     <= 1'b1;
        ldi_frame_good <= 1'b0;
      end
      if (stopped && ldi_on) begin
        ldi_on <= 1'b0;
      end
      if (ldi_busy && ldi_finish && (write_count == 2'd0) && (read_inflight == 3'd0) && !op_gap
          && !issue_write && !issue_read) begin
        ldi_end        <= 1'b1;
        ldi_good       <= ldi_frame_good;
        ldi_busy       <= 1'b0;
        ldi_on         <= 1'b0;
        ldi_finish     <= 1'b0;
        prefetch_head  <= 2'd0;
        prefetch_tail  <= 2'd0;
        prefetch_count <= 3'd0;
      end
    end
  end

  // LDI write port
  logic ldi_write_clk;

  clock_gate u_ldi_write_gate (
    .clk     (clk),
    .enable  (issue_write),
    .scan_en (scan_en),
    .gclk    (ldi_write_clk)
  );

  always_ff @(posedge ldi_write_clk or negedge rst_n) begin
    if (!rst_n) begin
      ldi_wr_addr <= 8'd0;
      ldi_wr_data <= 32'd0;
    end else begin
      ldi_wr_addr <= write_addr[write_head];
      ldi_wr_data <= write_data[write_head];
    end
  end

  // prefetch queue
  for (genvar e = 0; e < 4; e++) begin : g_prefetch
    logic        entry_clk;
    logic [31:0] data;

    clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (capture && prefetch_tail == 2'(e)),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        data <= 32'd0;
      end else begin
        data <= ldi_rd_data;
      end
    end

    assign prefetch_data[e] = data;
  end

  // write queue
  for (genvar e = 0; e < 2; e++) begin : g_write
    logic        entry_clk;
    logic [7:0]  addr;
    logic [31:0] data;

    clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (slot_pop && write_tail == 1'(e)),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        addr <= 8'd0;
        data <= 32'd0;
      end else begin
        addr <= in_base + {2'd0, held_slot_word};
        data <= held_data;
      end
    end

    assign write_addr[e] = addr;
    assign write_data[e] = data;
  end

endmodule
