// Egress buffer and queues of one port.
// Frames that are not cut through are stored, headers included, in 64 cells of 128 bytes spread
// over the two SRAMs (even words in one, odd in the other) and chained by a next-cell table.
// Each of the eight queues is a list of frames linked through the reserved bits of the stored H0,
// which also takes the frame length once the frame is complete. A per-queue head register holds
// the transmit time of the head frame and is refilled from the buffer after each dequeue.
// A stored cyclic frame can be read while it is still being written.
module queue_manager (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        fs_valid,
  input  logic        fs_sof,
  input  logic        fs_eof,
  input  logic [1:0]  fs_nbytes,
  input  logic        fs_err,
  input  logic [31:0] fs_data,

  output logic        arrival_valid,
  output logic        arrival_cyclic,
  output logic [2:0]  arrival_queue,
  output logic [10:0] arrival_max_len,
  output logic        cut_free,
  output logic [7:0]  queue_busy,
  output logic [7:0]  head_valid,
  output logic [95:0] head_need,
  output logic        open_valid,
  output logic [2:0]  open_queue,
  output logic [11:0] open_need,
  output logic        reader_idle,

  input  logic        cut_start,
  input  logic        sel_start,
  input  logic [2:0]  sel_queue,
  output logic        sel_reject,

  output logic        src_valid,
  output logic        src_sof,
  output logic        src_eof,
  output logic [1:0]  src_nbytes,
  output logic        src_err,
  output logic [31:0] src_data,
  input  logic        src_ready,
  input  logic        src_abort,

  input  logic        cycle_start,
  input  logic        operational,
  input  logic        list_start,
  input  logic [7:0]  gate_open,
  input  logic [7:0]  head_fit,
  input  logic [7:0]  time_exact,

  output logic        frame_drop
);

  // A stored frame reaches the pins eight cycles after its pick, six more than a direct start,
  // so its guard-band need carries those six byte times on top of the preamble.
  localparam logic [11:0] STORED_OVERHEAD = 12'd14;

  localparam int CUT_DEPTH  = 8;
  localparam int READ_DEPTH = 8;

  // entry register and stage 1
  logic        in_valid;
  logic        in_sof;
  logic        in_eof;
  logic [1:0]  in_nbytes;
  logic        in_err;
  logic [31:0] in_data;
  logic        stage_valid;
  logic        stage_sof;
  logic        stage_eof;
  logic [1:0]  stage_nbytes;
  logic        stage_err;
  logic [31:0] stage_data;
  logic        stage_early;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid     <= 1'b0;
      in_sof       <= 1'b0;
      in_eof       <= 1'b0;
      in_nbytes    <= 2'd0;
      in_err       <= 1'b0;
      in_data      <= 32'd0;
      stage_valid  <= 1'b0;
      stage_sof    <= 1'b0;
      stage_eof    <= 1'b0;
      stage_nbytes <= 2'd0;
      stage_err    <= 1'b0;
      stage_data   <= 32'd0;
    end else begin
      in_valid     <= fs_valid;
      in_sof       <= fs_sof;
      in_eof       <= fs_eof;
      in_nbytes    <= fs_nbytes;
      in_err       <= fs_err;
      in_data      <= fs_data;
      stage_valid  <= in_valid;
      stage_sof    <= in_sof;
      stage_eof    <= in_eof;
      stage_nbytes <= in_nbytes;
      stage_err    <= in_err;
      stage_data   <= in_data;
    end
  end

  assign arrival_valid   = in_valid && in_sof;
  assign arrival_cyclic  = in_data[31];
  assign arrival_queue   = in_data[27:25];
  assign arrival_max_len = in_data[10:0];

  // shared state
  typedef enum logic [2:0] {W_IDLE, W_STORE, W_DISCARD, W_LENGTH, W_LINK} write_state_t;
  typedef enum logic [1:0] {R_IDLE, R_READ, R_DRAIN} read_state_t;

  // H0 fields reused in a stored frame (length in [10:0], next frame in [17:12])
  localparam logic [1:0] MASK_BEAT   = 2'd0;
  localparam logic [1:0] MASK_LENGTH = 2'd1;
  localparam logic [1:0] MASK_LINK   = 2'd2;

  write_state_t write_state;
  read_state_t  read_state;

  logic [63:0] cell_used;
  logic [5:0]  free_cell;
  logic        free_valid;
  logic [5:0]  next_cell [64];

  logic [6:0]  queue_count [8];
  logic [5:0]  queue_head [8];
  logic [5:0]  queue_tail [8];
  logic [7:0]  link_pending;

  logic        writer_active;
  logic [2:0]  write_queue;
  logic        write_route;

  logic [5:0]  frame_first;
  logic [5:0]  frame_cell;
  logic [9:0]  frame_beats;
  logic [9:0]  frame_written;
  logic [2:0]  frame_queue;
  logic        frame_cyclic;
  logic [10:0] frame_max_len;
  logic [63:0] frame_mask;
  logic        frame_selected;

  logic        src_ct;
  logic        src_rd;
  logic        src_from_cut;
  logic        pop;

  // cut-through buffer
  logic [36:0] cut_fifo [CUT_DEPTH];
  logic [2:0]  cut_wr_ptr;
  logic [2:0]  cut_rd_ptr;
  logic [3:0]  cut_count;
  logic        cut_route;
  logic        cut_discard;
  logic        keep;
  logic        rollback;
  logic        early_write;
  logic        cut_write;
  logic        cut_pop;
  logic        cut_abort;

  assign keep        = stage_valid && stage_sof && stage_early && cut_start;
  assign rollback    = stage_valid && stage_sof && stage_early && !keep;
  assign early_write = in_valid && in_sof && cut_free;
  assign cut_write   = early_write || (in_valid && !in_sof && (cut_route || keep) && !cut_discard && !cut_abort);
  assign cut_pop     = pop && src_from_cut;
  assign cut_abort   = src_abort && src_ct;

  assign cut_free    = (cut_count == 4'd0) && !src_ct && !cut_route && !cut_discard;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cut_wr_ptr  <= 3'd0;
      cut_rd_ptr  <= 3'd0;
      cut_count   <= 4'd0;
      cut_route   <= 1'b0;
      cut_discard <= 1'b0;
      stage_early <= 1'b0;
    end else begin
      stage_early <= early_write;

      if (cut_abort) begin
        cut_wr_ptr <= 3'd0;
        cut_rd_ptr <= 3'd0;
        cut_count  <= 4'd0;
      end else if (rollback) begin
        cut_wr_ptr <= cut_wr_ptr - 3'd1;
        cut_count  <= cut_count - 4'd1;
      end else begin
        cut_wr_ptr <= cut_wr_ptr + {2'd0, cut_write};
        cut_rd_ptr <= cut_rd_ptr + {2'd0, cut_pop};
        cut_count  <= cut_count + {3'd0, cut_write} - {3'd0, cut_pop};
      end

      // route of the frame behind the H0
      if (keep) begin
        cut_route <= !(in_valid && !in_sof && in_eof);
      end else if (cut_abort) begin
        cut_route <= 1'b0;
      end else if (cut_write && in_eof) begin
        cut_route <= 1'b0;
      end

      // the rest of an aborted frame never enters the buffer
      if (cut_abort && (cut_route || keep) && !(in_valid && in_eof)) begin
        cut_discard <= 1'b1;
      end else if (in_valid && in_eof) begin
        cut_discard <= 1'b0;
      end
    end
  end

  for (genvar i = 0; i < CUT_DEPTH; i++) begin : g_cut_fifo
    logic        entry_clk;
    logic [36:0] entry;

    clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (cut_write && !rollback && (cut_wr_ptr == 3'(i))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry <= 37'd0;
      end else begin
        entry <= {in_sof, in_eof, in_nbytes, in_err, in_data};
      end
    end

    assign cut_fifo[i] = entry;
  end

  // write buffer
  logic [36:0] write_buffer [4];
  logic [1:0]  write_buffer_wr_ptr;
  logic [1:0]  write_buffer_rd_ptr;
  logic [2:0]  write_buffer_count;
  logic        write_buffer_push;
  logic        write_buffer_pop;
  logic        buffered_valid;
  logic        buffered_sof;
  logic        buffered_eof;
  logic [1:0]  buffered_nbytes;
  logic        buffered_err;
  logic [31:0] buffered_data;

  assign write_buffer_push                                                          = stage_valid && ((stage_sof && !cut_start) || (!stage_sof && write_route));
  assign buffered_valid                                                             = write_buffer_count != 3'd0;
  assign {buffered_sof, buffered_eof, buffered_nbytes, buffered_err, buffered_data} = write_buffer[write_buffer_rd_ptr];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_buffer_wr_ptr <= 2'd0;
      write_buffer_rd_ptr <= 2'd0;
      write_buffer_count  <= 3'd0;
      write_route         <= 1'b0;
      write_queue         <= 3'd0;
    end else begin
      if (write_buffer_push) begin
        write_buffer_wr_ptr <= write_buffer_wr_ptr + 2'd1;
      end
      if (write_buffer_pop) begin
        write_buffer_rd_ptr <= write_buffer_rd_ptr + 2'd1;
      end
      write_buffer_count <= write_buffer_count + {2'd0, write_buffer_push} - {2'd0, write_buffer_pop};

      if (stage_valid && stage_sof && !cut_start) begin
        write_route <= !stage_eof;
        write_queue <= stage_data[27:25];
      end else if (stage_valid && stage_eof) begin
        write_route <= 1'b0;
      end
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_write_buffer
    logic        entry_clk;
    logic [36:0] entry;

    clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (write_buffer_push && (write_buffer_wr_ptr == 2'(i))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry <= 37'd0;
      end else begin
        entry <= {stage_sof, stage_eof, stage_nbytes, stage_err, stage_data};
      end
    end

    assign write_buffer[i] = entry;
  end

  // buffer access, reads before writes
  logic        read_req_valid;
  logic        read_req_sram;
  logic [8:0]  read_req_addr;
  logic        write_req_valid;
  logic        write_req_sram;
  logic [8:0]  write_req_addr;
  logic        write_req_half;
  logic [1:0]  write_req_field;
  logic [31:0] write_req_data;
  logic        write_req_open;
  logic        write_req_link;
  logic [2:0]  write_req_queue;
  logic        grant;

  logic        sram_enable [2];
  logic        sram_write [2];
  logic [8:0]  sram_addr [2];
  logic [31:0] half_mask;
  logic [63:0] sram_wdata;
  logic [63:0] sram_wmask;
  logic [63:0] sram_rdata [2];
  logic [63:0] capture [2];

  always_comb begin
    case (write_req_field)
      MASK_LENGTH: half_mask = 32'h0000_07FF;
      MASK_LINK:   half_mask = 32'h0003_F000;
      default:     half_mask = 32'hFFFF_FFFF;
    endcase
  end

  assign grant      = write_req_valid && !(read_req_valid && (read_req_sram == write_req_sram));
  assign sram_wdata = {write_req_data, write_req_data};
  assign sram_wmask = write_req_half ? {half_mask, 32'd0} : {32'd0, half_mask};

  for (genvar m = 0; m < 2; m++) begin : g_sram
    logic read_hit;
    logic write_hit;

    assign read_hit       = read_req_valid && (read_req_sram == 1'(m));
    assign write_hit      = write_req_valid && (write_req_sram == 1'(m)) && !read_hit;
    assign sram_enable[m] = read_hit || write_hit;
    assign sram_write[m]  = write_hit;
    assign sram_addr[m]   = read_hit ? read_req_addr : write_req_addr;

    sram_sp_512x64 u_sram (
      .clk    (clk),
      .enable (sram_enable[m]),
      .write  (sram_write[m]),
      .addr   (sram_addr[m]),
      .wdata  (sram_wdata),
      .wmask  (sram_wmask),
      .rdata  (sram_rdata[m])
    );

    // read data goes straight into a flop, every cycle
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        capture[m] <= 64'd0;
      end else begin
        capture[m] <= sram_rdata[m];
      end
    end
  end

  // free cells
  logic        alloc;
  logic [63:0] alloc_mask;
  logic [63:0] free_mask;
  logic [63:0] used_next;
  logic [5:0]  lowest_free;
  logic [5:0]  highest_free;
  logic        any_free;

  assign alloc_mask = alloc ? (64'd1 << free_cell) : 64'd0;
  assign used_next  = (cell_used | alloc_mask) & ~free_mask;

  // The lowest and the highest free cell are searched apart from this cycle's allocation, which
  // only picks between them, so the 64-bit search stays off the writer's decision path.
  always_comb begin
    any_free     = 1'b0;
    lowest_free  = 6'd0;
    highest_free = 6'd0;
    for (int i = 63; i >= 0; i--) begin
      if (!cell_used[i]) begin
        any_free    = 1'b1;
        lowest_free = 6'(i);
      end
    end
    for (int i = 0; i < 64; i++) begin
      if (!cell_used[i]) begin
        highest_free = 6'(i);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_used  <= 64'd0;
      free_cell  <= 6'd0;
      free_valid <= 1'b0;
    end else begin
      cell_used <= used_next;
      if (alloc && (lowest_free == free_cell)) begin
        free_cell  <= highest_free;
        free_valid <= any_free && (highest_free != lowest_free);
      end else begin
        free_cell  <= lowest_free;
        free_valid <= any_free;
      end
    end
  end

  // writer
  logic        can_form;
  logic [9:0]  beat;
  logic [9:0]  data_beat;
  logic        need_cell;
  logic        too_long;
  logic        stop_store;
  logic [11:0] eof_length;
  logic        eof_bad;
  logic        eof_runt;
  logic        eof_over;
  logic [9:0]  last_beat;
  logic [1:0]  last_bytes;
  logic        selected_now;
  logic        open_cand;
  logic        enqueue;
  logic        needs_link;
  logic [10:0] stored_length;
  logic [5:0]  link_target;
  logic        drop;
  logic        close_now;
  logic        close_pending;
  logic        close_deliver;
  logic [9:0]  close_total;
  logic        close_err;
  logic [1:0]  close_nbytes;
  logic        link;
  logic        dequeue;
  logic        accept_list;
  logic        accept_open;
  logic        form_beat;
  logic        form_first;
  logic        form_length;
  logic        form_link;
  logic        write_form;

  logic [10:0] open_limit;
  assign open_limit   = buffered_data[10:0] - 11'd1;
  assign can_form     = !write_req_valid || grant;
  assign beat         = frame_beats;
  assign data_beat    = beat - 10'd3;
  assign need_cell    = (beat[4:0] == 5'd0);
  assign too_long     = (beat >= 10'd3) && (beat >= last_beat + 10'd2);
  assign stop_store   = too_long || (need_cell && !free_valid);
  assign eof_length   = {data_beat, 2'b00} + {10'd0, buffered_nbytes} + 12'd1;
  assign eof_runt     = (beat < 10'd18) || ((beat == 10'd18) && (buffered_nbytes != 2'd3));
  assign eof_over     = (beat > last_beat) || ((beat == last_beat) && (buffered_nbytes > last_bytes));
  assign eof_bad      = buffered_err || (beat < 10'd3) || eof_runt || eof_over;
  assign selected_now = frame_selected || accept_open;
  assign needs_link   = (queue_count[frame_queue] > {6'd0, dequeue && (out_queue == frame_queue)});

  assign open_cand = (write_state == W_STORE) && frame_cyclic && !frame_selected
                  && (queue_count[frame_queue] == 7'd0);

  assign writer_active = write_route || (write_buffer_count != 3'd0) || (write_state != W_IDLE) || write_req_valid;

  // writer step
  always_comb begin
    write_buffer_pop  = 1'b0;
    alloc     = 1'b0;
    link      = 1'b0;
    enqueue   = 1'b0;
    drop      = 1'b0;
    close_now = 1'b0;
    form_beat = 1'b0;
    form_first = 1'b0;
    if (buffered_valid && can_form && (write_state != W_LENGTH) && (write_state != W_LINK)) begin
      write_buffer_pop = 1'b1;
      if (write_state == W_STORE) begin
        if (stop_store) begin
          drop      = !selected_now;
          close_now = selected_now;
        end else if (buffered_eof && !selected_now && eof_bad) begin
          drop = 1'b1;
        end else begin
          form_beat = 1'b1;
          alloc     = need_cell;
          link      = need_cell;
          close_now = buffered_eof && selected_now;
          enqueue   = buffered_eof && !selected_now;
        end
      end else if (buffered_sof) begin
        form_first = free_valid;
        alloc      = free_valid;
        drop       = !free_valid;
      end
    end
  end

  assign form_length = (write_state == W_LENGTH) && can_form;
  assign form_link   = (write_state == W_LINK) && can_form;
  assign write_form  = form_beat || form_first || form_length || form_link;

  // Buffer write request. It drives the memory pins, so it is cleared synchronously or not at
  // all, and a core reset moves those pins only at a clock edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_req_valid <= 1'b0;
    end else if (write_form) begin
      write_req_valid <= 1'b1;
    end else if (grant) begin
      write_req_valid <= 1'b0;
    end

    if (form_length) begin
      write_req_sram  <= 1'b0;
      write_req_addr  <= {frame_first, 3'd0};
      write_req_half  <= 1'b0;
      write_req_field <= MASK_LENGTH;
      write_req_data  <= {21'd0, stored_length};
    end else if (form_link) begin
      write_req_sram  <= 1'b0;
      write_req_addr  <= {link_target, 3'd0};
      write_req_half  <= 1'b0;
      write_req_field <= MASK_LINK;
      write_req_data  <= {14'd0, frame_first, 12'd0};
    end else if (form_beat) begin
      write_req_sram  <= beat[1];
      write_req_addr  <= {(need_cell ? free_cell : frame_cell), beat[4:2]};
      write_req_half  <= beat[0];
      write_req_field <= MASK_BEAT;
      write_req_data  <= buffered_data;
    end else if (form_first) begin
      write_req_sram  <= 1'b0;
      write_req_addr  <= {free_cell, 3'd0};
      write_req_half  <= 1'b0;
      write_req_field <= MASK_BEAT;
      write_req_data  <= buffered_data;
    end
  end

  // the close of a frame that is being read reaches the reader once its last write is done
  assign close_deliver = close_pending && (!write_req_valid || grant);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_state     <= W_IDLE;
      frame_first     <= 6'd0;
      frame_cell      <= 6'd0;
      frame_beats     <= 10'd0;
      frame_written   <= 10'd0;
      frame_queue     <= 3'd0;
      frame_cyclic    <= 1'b0;
      frame_max_len   <= 11'd0;
      last_beat       <= 10'd0;
      last_bytes      <= 2'd0;
      frame_selected  <= 1'b0;
      stored_length   <= 11'd0;
      link_target     <= 6'd0;
      write_req_open  <= 1'b0;
      write_req_link  <= 1'b0;
      write_req_queue <= 3'd0;
      close_pending   <= 1'b0;
      close_total     <= 10'd0;
      close_err       <= 1'b0;
      close_nbytes    <= 2'd0;
      frame_drop      <= 1'b0;
    end else begin
      frame_drop <= drop || purge;

      if (grant && write_req_open) begin
        frame_written <= frame_written + 10'd1;
      end

      if (close_now) begin
        close_pending <= 1'b1;
      end else if (close_deliver) begin
        close_pending <= 1'b0;
      end

      if (accept_open) begin
        frame_selected <= 1'b1;
      end

      if ((write_state == W_LENGTH) && can_form) begin
        write_state     <= W_LINK;
        write_req_open  <= 1'b0;
        write_req_link  <= 1'b0;
      end else if ((write_state == W_LINK) && can_form) begin
        write_state     <= W_IDLE;
        write_req_open  <= 1'b0;
        write_req_link  <= 1'b1;
        write_req_queue <= frame_queue;
      end else if (write_buffer_pop) begin
        if (write_state == W_STORE) begin
          if (stop_store) begin
            write_state  <= buffered_eof ? W_IDLE : W_DISCARD;
            close_total  <= beat;
            close_err    <= 1'b1;
            close_nbytes <= 2'd3;
          end else if (buffered_eof && !selected_now && eof_bad) begin
            write_state <= W_IDLE;
          end else begin
            write_req_open  <= 1'b1;
            write_req_link  <= 1'b0;
            frame_beats     <= beat + 10'd1;
            if (need_cell) begin
              frame_cell <= free_cell;
            end
            if (buffered_eof) begin
              write_state   <= (enqueue && needs_link) ? W_LENGTH : W_IDLE;
              stored_length <= eof_length[10:0];
              link_target   <= queue_tail[frame_queue];
              close_total   <= beat + 10'd1;
              close_err     <= buffered_err;
              close_nbytes  <= buffered_nbytes;
            end
          end
        end else if (buffered_sof && free_valid) begin
          write_state   <= W_STORE;
          frame_first   <= free_cell;
          frame_cell    <= free_cell;
          frame_beats   <= 10'd1;
          frame_written <= 10'd0;
          frame_queue   <= buffered_data[27:25];
          frame_cyclic  <= buffered_data[31];
          frame_max_len <= buffered_data[10:0];
          // beat and byte that hold the last byte allowed by the stream maximum
          last_beat       <= 10'd3 + 10'(open_limit[10:2]);
          last_bytes      <= open_limit[1:0];
          frame_selected  <= 1'b0;
          write_req_open  <= 1'b1;
          write_req_link  <= 1'b0;
        end else if (buffered_sof) begin
          write_state <= buffered_eof ? W_IDLE : W_DISCARD;
        end else if (buffered_eof) begin
          write_state <= W_IDLE;
        end
      end
    end
  end

  // Cells of the frame being stored, written at each allocation. The first cell of a frame
  // starts a new mask.
  logic frame_mask_clk;

  clock_gate u_frame_mask_gate (
    .clk     (clk),
    .enable  (alloc),
    .scan_en (scan_en),
    .gclk    (frame_mask_clk)
  );

  always_ff @(posedge frame_mask_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_mask <= 64'd0;
    end else if (write_state == W_STORE) begin
      frame_mask <= frame_mask | (64'd1 << free_cell);
    end else begin
      frame_mask <= 64'd1 << free_cell;
    end
  end

  // next-cell table, each entry on its own gated clock
  for (genvar e = 0; e < 64; e++) begin : g_next_cell
    logic       entry_clk;
    logic [5:0] entry;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (link && (frame_cell == 6'(e))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry <= 6'd0;
      end else begin
        entry <= free_cell;
      end
    end

    assign next_cell[e] = entry;
  end

  // queue lists
  logic [7:0]  head_ok;
  logic        learn;
  logic [5:0]  learned;
  logic        fetched;
  logic [2:0]  next_queue;
  logic        next_wait;
  logic        fetch_pending;
  logic        fetch_inflight;
  logic [5:0]  fetch_cell;
  logic        purge;
  logic [2:0]  purge_queue;
  logic [2:0]  out_queue;

  // heads leave when picked or purged
  assign dequeue   = accept_list || purge;
  assign out_queue = sel_start ? sel_queue : purge_queue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_ok      <= 8'd0;
      link_pending <= 8'd0;
    end else begin
      for (int q = 0; q < 8; q++) begin
        if (enqueue && (frame_queue == 3'(q))) begin
          if (!needs_link) begin
            head_ok[q] <= 1'b1;
          end else begin
            link_pending[q] <= 1'b1;
          end
        end
        if (dequeue && (out_queue == 3'(q)) && !(enqueue && (frame_queue == 3'(q)) && !needs_link)) begin
          head_ok[q] <= 1'b0;
        end
        if (fetched && (next_queue == 3'(q))) begin
          head_ok[q] <= 1'b1;
        end
        if (grant && write_req_link && (write_req_queue == 3'(q))) begin
          link_pending[q] <= 1'b0;
        end
      end
    end
  end

  for (genvar q = 0; q < 8; q++) begin : g_queue
    logic        enqueue_here;
    logic        dequeue_here;
    logic        learn_here;
    logic        fetched_here;
    logic        list_clk;
    logic        need_clk;
    logic [6:0]  count;
    logic [5:0]  head;
    logic [5:0]  tail;
    logic [11:0] need;

    assign enqueue_here = enqueue && (frame_queue == 3'(q));
    assign dequeue_here = dequeue && (out_queue == 3'(q));
    assign learn_here   = learn && (next_queue == 3'(q));
    assign fetched_here = fetched && (next_queue == 3'(q));

    // list pointers and frame count
    clock_gate u_list_gate (
      .clk     (clk),
      .enable  (enqueue_here || dequeue_here || learn_here),
      .scan_en (scan_en),
      .gclk    (list_clk)
    );

    // The three registers share one gate but have their own write conditions, so each keeps its
    // own if. An enqueue behind stored frames, for example, moves the tail and not the head.
    always_ff @(posedge list_clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= 7'd0;
        head  <= 6'd0;
        tail  <= 6'd0;
      end else begin
        if (enqueue_here) begin
          tail <= frame_first;
          if (!needs_link) begin
            head <= frame_first;
          end
        end
        if (enqueue_here && !dequeue_here) begin
          count <= count + 7'd1;
        end else if (dequeue_here && !enqueue_here) begin
          count <= count - 7'd1;
        end

        // head of a list refilled from the buffer after a dequeue
        if (learn_here) begin
          head <= learned;
        end
      end
    end

    assign queue_count[q] = count;
    assign queue_head[q]  = head;
    assign queue_tail[q]  = tail;

    // head length, from the enqueued frame or from the refilled head's H0
    clock_gate u_need_gate (
      .clk     (clk),
      .enable  ((enqueue_here && !needs_link) || fetched_here),
      .scan_en (scan_en),
      .gclk    (need_clk)
    );

    always_ff @(posedge need_clk or negedge rst_n) begin
      if (!rst_n) begin
        need <= 12'd0;
      end else if (fetched_here) begin
        need <= {1'b0, capture[0][10:0]} + STORED_OVERHEAD;
      end else begin
        need <= eof_length + STORED_OVERHEAD;
      end
    end

    assign head_need[12*q +: 12] = need;
  end

  // heads as seen by transmission selection
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 8'd0;
      open_valid <= 1'b0;
      open_queue <= 3'd0;
      open_need  <= 12'd0;
      queue_busy <= 8'd0;
    end else begin
      open_valid <= open_cand;
      open_queue <= frame_queue;
      open_need  <= {1'b0, frame_max_len} + STORED_OVERHEAD;
      // A head stays visible while a frame is linked behind it. A pick in those cycles is
      // refused by accept_list and made again, so a lower queue can't slip in.
      for (int q = 0; q < 8; q++) begin
        head_valid[q] <= head_ok[q];
        queue_busy[q] <= (queue_count[q] != 7'd0) || (writer_active && (write_queue == 3'(q)))
                              || (stage_valid && stage_sof && !cut_start && (stage_data[27:25] == 3'(q)));
      end
    end
  end

  // reader
  logic [5:0]  read_cell;
  logic [4:0]  read_cell_index;
  logic [9:0]  read_beat;
  logic [9:0]  read_total;
  logic        read_closed;
  logic        read_err;
  logic [1:0]  read_nbytes;
  logic        available;
  logic        credit;
  logic        issue;
  logic        fetch_issue;
  logic        move_cell;
  logic [5:0]  issue_cell;
  logic        issue_done;
  logic        issue_two;
  logic [4:0]  last_index;
  logic        free_a_valid;
  logic        free_b_valid;
  logic        sel_open_ok;
  logic [10:0] sel_len;
  logic [9:0]  sel_total;
  logic        read_abort;
  logic        reader_free;

  // read pipeline tags
  logic        tag_valid [3];
  logic        tag_head [3];
  logic        tag_fetch [3];
  logic        tag_sram [3];
  logic        tag_two [3];
  logic        tag_sof [3];
  logic        tag_eof_low [3];
  logic        tag_eof_high [3];
  logic [1:0]  tag_nbytes [3];
  logic        tag_err [3];

  logic [36:0] read_fifo [READ_DEPTH];
  logic [2:0]  read_fifo_wr_ptr;
  logic [2:0]  read_fifo_rd_ptr;
  logic [3:0]  read_fifo_count;
  logic [3:0]  inflight;
  logic        read_fifo_pop;

  assign reader_free = (read_state == R_IDLE) && !next_wait && !fetch_pending && !fetch_inflight;
  assign sel_open_ok = (write_state == W_STORE) && (frame_queue == sel_queue) && frame_cyclic && !frame_selected
                    && (queue_count[sel_queue] == 7'd0)
                    && !(write_buffer_pop && (stop_store || buffered_eof)) && !close_pending;
  assign accept_list = sel_start && reader_free && head_ok[sel_queue] && !link_pending[sel_queue];
  assign accept_open = sel_start && reader_free && !head_ok[sel_queue] && sel_open_ok;
  assign sel_len     = 11'(head_need[12*out_queue +: 12] - STORED_OVERHEAD);
  assign sel_total   = 10'd3 + {1'b0, sel_len[10:2]} + {9'd0, (sel_len[1:0] != 2'd0)};
  assign read_abort  = src_abort && src_rd;

  assign inflight    = {1'b0, tag_valid[0], 1'b0} + {1'b0, tag_valid[1], 1'b0} + {1'b0, tag_valid[2], 1'b0};
  assign credit      = ({1'b0, read_fifo_count} + {1'b0, inflight} + 5'd2) <= 5'(READ_DEPTH);
  assign available   = read_closed ? (read_beat < read_total) : (frame_written >= read_beat + 10'd2);
  assign fetch_issue = fetch_pending;
  assign issue       = (read_state == R_READ) && available && credit && !read_abort && !fetch_issue;
  assign move_cell   = (read_beat[4:0] == 5'd0) && (read_beat != 10'd0);
  assign issue_cell  = move_cell ? next_cell[read_cell] : read_cell;
  assign issue_two   = !(read_closed && (read_beat + 10'd1 >= read_total));
  assign issue_done  = read_closed && (read_beat + 10'd2 >= read_total);
  assign last_index  = read_total[9:5] - {4'd0, (read_total[4:0] == 5'd0)};

  // the dequeued frame's H0 names the next head, whose own H0 then gives its length
  assign learn   = tag_head[2];
  assign learned = capture[0][17:12];
  assign fetched = tag_fetch[2];

  assign free_a_valid = (issue && move_cell) || ((read_state == R_DRAIN) && read_closed);
  assign free_b_valid = issue && issue_done;

  assign free_mask = (free_a_valid ? (64'd1 << read_cell) : 64'd0)
                   | (free_b_valid ? (64'd1 << issue_cell) : 64'd0)
                   | ((drop && (write_state == W_STORE)) ? frame_mask : 64'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_state      <= R_IDLE;
      read_cell       <= 6'd0;
      read_cell_index <= 5'd0;
      read_beat       <= 10'd0;
      read_total      <= 10'd0;
      read_closed     <= 1'b0;
      read_err        <= 1'b0;
      read_nbytes     <= 2'd0;
      sel_reject      <= 1'b0;
      next_queue      <= 3'd0;
      next_wait       <= 1'b0;
      fetch_pending   <= 1'b0;
      fetch_inflight  <= 1'b0;
      fetch_cell      <= 6'd0;
      for (int i = 0; i < 3; i++) begin
        tag_valid[i]    <= 1'b0;
        tag_head[i]     <= 1'b0;
        tag_fetch[i]    <= 1'b0;
        tag_sram[i]     <= 1'b0;
        tag_two[i]      <= 1'b0;
        tag_sof[i]      <= 1'b0;
        tag_eof_low[i]  <= 1'b0;
        tag_eof_high[i] <= 1'b0;
        tag_nbytes[i]   <= 2'd0;
        tag_err[i]      <= 1'b0;
      end
    end else begin
      sel_reject     <= sel_start && !accept_list && !accept_open;

      // An abort drops the data of reads in flight but not the head updates they carry.
      for (int i = 1; i < 3; i++) begin
        tag_valid[i]    <= tag_valid[i-1] && !read_abort;
        tag_head[i]     <= tag_head[i-1];
        tag_fetch[i]    <= tag_fetch[i-1];
        tag_sram[i]     <= tag_sram[i-1];
        tag_two[i]      <= tag_two[i-1];
        tag_sof[i]      <= tag_sof[i-1];
        tag_eof_low[i]  <= tag_eof_low[i-1];
        tag_eof_high[i] <= tag_eof_high[i-1];
        tag_nbytes[i]   <= tag_nbytes[i-1];
        tag_err[i]      <= tag_err[i-1];
      end
      tag_valid[0] <= 1'b0;
      tag_head[0]  <= 1'b0;
      tag_fetch[0] <= 1'b0;

      // head refill
      if (learn) begin
        next_wait     <= 1'b0;
        fetch_pending <= 1'b1;
        fetch_cell    <= learned;
      end
      if (fetch_issue) begin
        fetch_pending  <= 1'b0;
        fetch_inflight <= 1'b1;
        tag_fetch[0]   <= 1'b1;
      end
      if (fetched) begin
        fetch_inflight <= 1'b0;
      end

      if (close_deliver && (read_state != R_IDLE) && !read_closed) begin
        read_closed <= 1'b1;
        read_total  <= close_total;
        read_err    <= close_err;
        read_nbytes <= close_nbytes;
      end

      case (read_state)
        R_IDLE: begin
          // The first word is read at once. A purged head goes straight to the drain, and its
          // H0 is read only for the link to the next head.
          if (accept_list || purge) begin
            read_state      <= purge ? R_DRAIN : R_READ;
            read_cell       <= queue_head[out_queue];
            read_cell_index <= 5'd0;
            read_beat       <= 10'd2;
            read_total      <= sel_total;
            read_closed     <= 1'b1;
            read_err        <= 1'b0;
            read_nbytes     <= 2'(sel_len - 11'd1);
            next_queue      <= out_queue;
            next_wait       <= (queue_count[out_queue] > 7'd1);
            tag_valid[0]    <= accept_list;
            tag_head[0]     <= (queue_count[out_queue] > 7'd1);
            tag_sram[0]     <= 1'b0;
            tag_two[0]      <= 1'b1;
            tag_sof[0]      <= 1'b1;
            tag_eof_low[0]  <= 1'b0;
            tag_eof_high[0] <= 1'b0;
            tag_nbytes[0]   <= 2'(sel_len - 11'd1);
            tag_err[0]      <= 1'b0;
          end else if (accept_open) begin
            read_state      <= R_READ;
            read_cell       <= frame_first;
            read_cell_index <= 5'd0;
            read_beat       <= 10'd0;
            read_closed     <= 1'b0;
          end
        end
        R_READ: begin
          if (read_abort) begin
            read_state <= R_DRAIN;
          end else if (issue) begin
            tag_valid[0]    <= 1'b1;
            tag_sram[0]     <= read_beat[1];
            tag_two[0]      <= issue_two;
            tag_sof[0]      <= (read_beat == 10'd0);
            tag_eof_low[0]  <= read_closed && (read_beat + 10'd1 == read_total);
            tag_eof_high[0] <= read_closed && (read_beat + 10'd2 == read_total);
            tag_nbytes[0]   <= read_nbytes;
            tag_err[0]      <= read_err;
            read_beat       <= read_beat + 10'd2;
            if (move_cell) begin
              read_cell       <= issue_cell;
              read_cell_index <= read_cell_index + 5'd1;
            end
            if (issue_done) begin
              read_state <= R_IDLE;
            end
          end
        end
        default: begin
          if (read_closed) begin
            if (read_cell_index >= last_index) begin
              read_state <= R_IDLE;
            end else begin
              read_cell       <= next_cell[read_cell];
              read_cell_index <= read_cell_index + 5'd1;
            end
          end
        end
      endcase
    end
  end

  // Buffer read request, cleared synchronously for the same reason as the write request. A
  // fetch, a list start or purge and a beat read never fall in one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_req_valid <= 1'b0;
    end else begin
      read_req_valid <= fetch_issue || dequeue || issue;
    end

    if (fetch_issue) begin
      read_req_sram <= 1'b0;
      read_req_addr <= {fetch_cell, 3'd0};
    end else if (dequeue) begin
      read_req_sram <= 1'b0;
      read_req_addr <= {queue_head[out_queue], 3'd0};
    end else if (issue) begin
      read_req_sram <= read_beat[1];
      read_req_addr <= {issue_cell, read_beat[4:2]};
    end
  end

  // Heads that no window holds. A head that waits from one cycle start to the next, while its
  // gate opens but never fits it, is purged so that the frames behind it can go. Only cycles of
  // an operational list count, so a time step, a stop or a change of the list starts the watch
  // afresh.
  // A time left that may fall short proves nothing, so a cycle in which the open gate was
  // judged on one keeps the head for another cycle.
  logic [7:0] window_seen;
  logic [7:0] head_unfit;
  logic [7:0] head_stuck;
  logic [7:0] head_leaves;
  logic [7:0] judged_short;
  logic [2:0] stuck_queue;
  logic       purge_pending;

  // A purge waits for an empty write buffer, so that no writer drop falls in the same cycle and
  // loses a count, and for the link of its queue, because it reads the H0 being linked.
  assign head_stuck = head_unfit & window_seen & head_ok & ~head_fit;
  assign purge      = purge_pending && reader_free && !sel_start && !buffered_valid
                   && head_ok[purge_queue] && !link_pending[purge_queue];

  assign judged_short = gate_open & ~time_exact;

  always_comb begin
    stuck_queue = 3'd0;
    for (int q = 0; q < 8; q++) begin
      head_leaves[q] = dequeue && (out_queue == 3'(q));
      if (head_stuck[q]) begin
        stuck_queue = 3'(q);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_seen   <= 8'd0;
      head_unfit    <= 8'd0;
      purge_pending <= 1'b0;
      purge_queue   <= 3'd0;
    end else begin
      if (!operational || list_start) begin
        window_seen <= 8'd0;
        head_unfit  <= 8'd0;
      end else if (cycle_start) begin
        window_seen <= gate_open;
        head_unfit  <= head_ok & ~head_fit & ~head_leaves & ~judged_short;
      end else begin
        window_seen <= window_seen | gate_open;
        head_unfit  <= head_unfit & ~head_fit & ~head_leaves & ~judged_short;
      end

      if (cycle_start && !list_start && !purge_pending && (head_stuck != 8'd0)) begin
        purge_pending <= 1'b1;
        purge_queue   <= stuck_queue;
      end else if (purge || (accept_list && (sel_queue == purge_queue))) begin
        purge_pending <= 1'b0;
      end
    end
  end

  // read buffer
  logic push_low;
  logic push_high;
  logic tag_side;

  assign tag_side      = tag_sram[2];
  assign push_low      = tag_valid[2] && !read_abort;
  assign push_high     = tag_valid[2] && tag_two[2] && !read_abort;
  assign read_fifo_pop = pop && !src_from_cut;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_fifo_wr_ptr <= 3'd0;
      read_fifo_rd_ptr <= 3'd0;
      read_fifo_count  <= 4'd0;
    end else if (read_abort) begin
      read_fifo_wr_ptr <= 3'd0;
      read_fifo_rd_ptr <= 3'd0;
      read_fifo_count  <= 4'd0;
    end else begin
      read_fifo_wr_ptr <= read_fifo_wr_ptr + {2'd0, push_low} + {2'd0, push_high};
      read_fifo_rd_ptr <= read_fifo_rd_ptr + {2'd0, read_fifo_pop};
      read_fifo_count  <= read_fifo_count + {3'd0, push_low} + {3'd0, push_high} - {3'd0, read_fifo_pop};
    end
  end

  // The low word goes to the write pointer and the high word to the entry after it.
  for (genvar i = 0; i < READ_DEPTH; i++) begin : g_read_fifo
    logic        low_hit;
    logic        high_hit;
    logic        entry_clk;
    logic [36:0] entry;

    assign low_hit  = push_low && (read_fifo_wr_ptr == 3'(i));
    assign high_hit = push_high && ((read_fifo_wr_ptr + 3'd1) == 3'(i));

    clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (low_hit || high_hit),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry <= 37'd0;
      end else if (low_hit) begin
        entry <= {tag_sof[2], tag_eof_low[2], tag_nbytes[2], tag_err[2], capture[tag_side][31:0]};
      end else begin
        entry <= {1'b0, tag_eof_high[2], tag_nbytes[2], tag_err[2], capture[tag_side][63:32]};
      end
    end

    assign read_fifo[i] = entry;
  end

  // beats to the rewrite unit
  logic [36:0] head_entry;

  assign src_from_cut = src_ct || cut_start;
  assign head_entry   = src_from_cut ? cut_fifo[cut_rd_ptr] : read_fifo[read_fifo_rd_ptr];
  assign src_valid    = src_from_cut ? ((cut_count != 4'd0) && !rollback) : (src_rd && (read_fifo_count != 4'd0));
  assign src_sof      = head_entry[36];
  assign src_eof      = head_entry[35];
  assign src_nbytes   = head_entry[34:33];
  assign src_err      = head_entry[32];
  assign src_data     = head_entry[31:0];
  assign pop          = src_valid && src_ready;

  assign reader_idle = (read_state == R_IDLE) && !src_rd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      src_ct <= 1'b0;
      src_rd <= 1'b0;
    end else begin
      if (cut_start) begin
        src_ct <= 1'b1;
      end else if ((pop && src_from_cut && src_eof) || cut_abort) begin
        src_ct <= 1'b0;
      end
      if (accept_list || accept_open) begin
        src_rd <= 1'b1;
      end else if ((pop && !src_from_cut && src_eof) || read_abort) begin
        src_rd <= 1'b0;
      end
    end
  end

endmodule
