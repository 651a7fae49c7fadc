// Ingress classifier: FIFO beats in, header beats H0 to H2 and the frame beats out.
// DA, VLAN tag and EtherType are picked from beats D0 to D4 as they leave the
// FIFO, the stream table is asked after D3, and H0 goes out in the cycle after
// D4 so that every frame sees the same header delay, tagged or not. Data beats
// wait in a small queue behind the header. A watchdog ends a frame whose data
// stops, from the front end's first mark word on, and frames starting while
// reception is disabled are read and dropped.
module classifier #(
  /* verilator lint_off UNUSEDPARAM */
  parameter int PORT_INDEX = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        rd_valid,
  input  logic [31:0] rd_data,
  input  logic        rd_sof,
  input  logic        rd_eof,
  input  logic [1:0]  rd_nbytes,
  input  logic        rd_err,
  output logic        rd_ready,

  input  logic        rx_enable,
  input  logic [23:0] pcp_map,
  input  logic [31:0] res_ns,

  output logic        lk_req,
  output logic [47:0] lk_da,
  output logic [11:0] lk_vid,
  input  logic        lk_valid,
  input  logic        lk_hit,
  input  logic [4:0]  lk_index,
  input  logic [2:0]  lk_queue,
  input  logic        lk_cyclic,
  input  logic        lk_exchange,
  input  logic [10:0] lk_max_len,
  input  logic [5:0]  lk_slot_offset,
  input  logic [5:0]  lk_slot_length,
  input  logic [7:0]  lk_in_base,
  input  logic [7:0]  lk_out_base,

  output logic        fs_valid,
  output logic        fs_sof,
  output logic        fs_eof,
  output logic [1:0]  fs_nbytes,
  output logic        fs_err,
  output logic [31:0] fs_data,

  output logic        rx_clk_lost,
  output logic        rx_frame_err
);

  // two-byte fields as they sit in a beat, first wire byte low
  localparam logic [15:0] TPID_VLAN   = 16'h0081;
  localparam logic [15:0] TYPE_PTP    = 16'hF788;
  localparam logic [10:0] DEFAULT_MAX = 11'd1522;
  localparam int          QUEUE_DEPTH = 8;

  typedef enum logic [1:0] {
    IDLE,
    ACTIVE,
    DISCARD,
    DROP
  } frame_state_t;

  frame_state_t state;

  logic [2:0]  beat_index;
  logic [3:0]  idle_count;
  logic        pop;
  logic        start;
  logic        accept;
  logic        beat_push;
  logic        cut;
  logic        watchdog;
  logic        trigger;
  logic        preamble;
  logic        lost_start;
  logic        lost_push;
  logic        frame_open;
  logic        filler;

  logic [47:0] da;
  logic        vlan_tagged;
  logic [2:0]  pcp;
  logic [11:0] vid;
  logic        tsync;
  logic        tsync_now;
  logic        lookup_busy;
  logic        lookup_hit;
  logic [31:0] stamp;
  logic        header_owed;
  logic        header_ready;

  logic        queue_full;
  logic        queue_empty;

  // beat fields
  logic        is_vlan;
  logic        is_ptp;
  logic        is_mark;

  assign is_vlan = (rd_data[15:0] == TPID_VLAN);
  assign is_ptp  = (rd_data[15:0] == TYPE_PTP);
  assign is_mark = rd_err && !rd_sof && !rd_eof;

  // read gating
  // D4 is held until the lookup is back, and a new frame until the last header
  // has left, because the header fields are kept for one frame only.
  always_comb begin
    rd_ready = 1'b0;
    case (state)
      IDLE:    rd_ready = !rd_sof || (!header_owed && !queue_full);
      ACTIVE:  rd_ready = !rd_sof && !queue_full && !(beat_index == 3'd4 && lookup_busy);
      default: rd_ready = !rd_sof || preamble;
    endcase
  end

  assign pop    = rd_valid && rd_ready;
  assign start  = pop && state == IDLE && rd_sof;
  assign accept = start && rx_enable;

  assign beat_push = accept || (pop && state == ACTIVE);

  // preamble marks read, and no frame word yet
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      preamble <= 1'b0;
    end else if (pop && (rd_sof || rd_eof)) begin
      preamble <= 1'b0;
    end else if (pop && state == IDLE && is_mark) begin
      preamble <= 1'b1;
    end
  end

  // watchdog and early frame end
  // A start of frame inside a frame means its end was lost to a FIFO overflow,
  // so the open frame is closed like a watchdog cut before the new one is read.
  // A stop before the first frame word sends a one-beat bad frame when reception
  // is enabled, so that the egress counts the drop, and the rest is read and
  // dropped up to its end, its first frame word included.
  assign watchdog   = !rd_valid && idle_count == 4'd15
                   && (state == ACTIVE || state == DISCARD || (state == IDLE && preamble));
  assign cut        = state == ACTIVE && (watchdog || (rd_valid && rd_sof)) && !queue_full && !lookup_busy;
  assign lost_start = state == IDLE && watchdog && !header_owed && !queue_full;
  assign lost_push  = lost_start && rx_enable;
  assign frame_open = accept || lost_push;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_count <= '0;
    end else if (rd_valid || (state == IDLE && !preamble) || state == DROP) begin
      idle_count <= '0;
    end else if (idle_count != 4'd15) begin
      idle_count <= idle_count + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (lost_start) begin
            state <= DROP;
          end else if (start && !rd_eof) begin
            state <= rx_enable ? ACTIVE : DISCARD;
          end
        end
        ACTIVE: begin
          if (cut) begin
            state <= rd_sof ? IDLE : DROP;
          end else if (pop && rd_eof) begin
            state <= IDLE;
          end
        end
        default: begin
          if (rd_valid && rd_sof && !preamble) begin
            state <= IDLE;
          end else if (pop && rd_eof) begin
            state <= IDLE;
          end else if (watchdog) begin
            state <= DROP;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_index <= '0;
    end else if (start) begin
      beat_index <= 3'd1;
    end else if (pop && state == ACTIVE && beat_index != 3'd5) begin
      beat_index <= beat_index + 1'b1;
    end
  end

  // header fields
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      da          <= '0;
      vlan_tagged <= 1'b0;
      pcp         <= '0;
      vid         <= '0;
      tsync       <= 1'b0;
      stamp       <= '0;
    end else if (frame_open) begin
      da[47:16]   <= {rd_data[7:0], rd_data[15:8], rd_data[23:16], rd_data[31:24]};
      vlan_tagged <= 1'b0;
      pcp         <= '0;
      vid         <= '0;
      tsync       <= 1'b0;
      stamp       <= res_ns;
    end else if (pop && state == ACTIVE) begin
      if (beat_index == 3'd1) begin
        da[15:0] <= {rd_data[7:0], rd_data[15:8]};
      end
      if (beat_index == 3'd3) begin
        vlan_tagged <= is_vlan;
        tsync       <= is_ptp;
        if (is_vlan) begin
          pcp <= rd_data[23:21];
          vid <= {rd_data[19:16], rd_data[31:24]};
        end
      end
      if (beat_index == 3'd4 && vlan_tagged) begin
        tsync <= is_ptp;
      end
    end
  end

  // stream lookup
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lk_req      <= 1'b0;
      lookup_busy <= 1'b0;
      lookup_hit  <= 1'b0;
    end else begin
      lk_req <= pop && state == ACTIVE && beat_index == 3'd3 && !rd_eof;
      if (pop && state == ACTIVE && beat_index == 3'd3 && !rd_eof) begin
        lookup_busy <= 1'b1;
      end else if (lk_valid) begin
        lookup_busy <= 1'b0;
      end
      if (frame_open) begin
        lookup_hit <= 1'b0;
      end else if (lk_valid && lookup_busy) begin
        lookup_hit <= lk_hit;
      end
    end
  end

  assign lk_da  = da;
  assign lk_vid = vid;

  // header release
  assign trigger = (accept && rd_eof)
                || lost_push
                || (pop && state == ACTIVE && (beat_index == 3'd4 || (rd_eof && beat_index < 3'd4)))
                || (cut && beat_index <= 3'd4);

  assign tsync_now = (pop && state == ACTIVE && beat_index == 3'd4 && vlan_tagged) ? is_ptp : tsync;

  logic [31:0] header0;
  logic [31:0] header1;
  logic [2:0]  pcp_queue;

  assign pcp_queue = pcp_map[3*pcp +: 3];

  assign header0 = {
    lookup_hit && lk_cyclic,
    tsync_now,
    lookup_hit,
    lookup_hit && lk_exchange,
    lookup_hit ? lk_queue : pcp_queue,
    lookup_hit ? lk_index : 5'd0,
    vlan_tagged,
    8'd0,
    lookup_hit ? lk_max_len : DEFAULT_MAX
  };

  assign header1 = lookup_hit ? {4'd0, lk_out_base, lk_in_base, lk_slot_length, lk_slot_offset} : 32'd0;

  // beat queue
  logic [31:0] queue_data  [QUEUE_DEPTH];
  logic [4:0]  queue_flags [QUEUE_DEPTH];
  logic [2:0]  queue_head;
  logic [2:0]  queue_tail;
  logic [3:0]  queue_count;
  logic        queue_pop;
  logic        queue_push;
  logic [31:0] push_data;
  logic [4:0]  push_flags;
  logic [31:0] head_data;
  logic        head_first;
  logic        head_eof;
  logic        head_err;
  logic [1:0]  head_nbytes;

  assign queue_push  = beat_push || filler;
  assign queue_full  = queue_count == 4'(QUEUE_DEPTH);
  assign queue_empty = queue_count == 4'd0;

  // the filler beat closes a frame cut short, with err set
  assign filler     = cut || lost_push;
  assign push_data  = filler ? 32'd0 : rd_data;
  assign push_flags = filler ? {lost_push, 4'b1111} : {rd_sof, rd_eof, rd_eof && rd_err, rd_nbytes};

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_queue_entry
    logic        entry_clk;
    logic [31:0] data;
    logic [4:0]  flags;

    clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (queue_push && queue_tail == 3'(e)),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        data  <= '0;
        flags <= '0;
      end else begin
        data  <= push_data;
        flags <= push_flags;
      end
    end

    assign queue_data[e]  = data;
    assign queue_flags[e] = flags;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail + 1'b1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 1'b1;
      end
      if (queue_push && !queue_pop) begin
        queue_count <= queue_count + 1'b1;
      end else if (queue_pop && !queue_push) begin
        queue_count <= queue_count - 1'b1;
      end
    end
  end

  assign head_data = queue_data[queue_head];
  assign {head_first, head_eof, head_err, head_nbytes} = queue_flags[queue_head];

  // output stage
  logic [1:0] out_phase;
  logic       send_header0;
  logic       send_data;

  assign send_header0 = out_phase == 2'd0 && !queue_empty && head_first && header_owed && (header_ready || trigger);
  assign send_data    = out_phase == 2'd0 && !queue_empty && !(head_first && header_owed);
  assign queue_pop    = send_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_phase    <= '0;
      header_owed  <= 1'b0;
      header_ready <= 1'b0;
    end else begin
      if (send_header0) begin
        out_phase <= 2'd1;
      end else if (out_phase == 2'd1) begin
        out_phase <= 2'd2;
      end else begin
        out_phase <= 2'd0;
      end

      if (frame_open) begin
        header_owed <= 1'b1;
      end else if (out_phase == 2'd2) begin
        header_owed <= 1'b0;
      end

      header_ready <= (header_ready || trigger) && !send_header0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fs_valid  <= 1'b0;
      fs_sof    <= 1'b0;
      fs_eof    <= 1'b0;
      fs_nbytes <= '0;
      fs_err    <= 1'b0;
      fs_data   <= '0;
    end else begin
      fs_valid  <= send_header0 || out_phase != 2'd0 || send_data;
      fs_sof    <= send_header0;
      fs_eof    <= send_data && head_eof;
      fs_nbytes <= send_data ? head_nbytes : 2'd0;
      fs_err    <= send_data && head_err;
      if (send_header0) begin
        fs_data <= header0;
      end else if (out_phase == 2'd1) begin
        fs_data <= header1;
      end else if (out_phase == 2'd2) begin
        fs_data <= stamp;
      end else begin
        fs_data <= head_data;
      end
    end
  end

  // events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_clk_lost  <= 1'b0;
      rx_frame_err <= 1'b0;
    end else begin
      rx_clk_lost  <= (cut && watchdog) || (state == DISCARD && watchdog) || lost_start;
      rx_frame_err <= cut
                   || (state == DISCARD && watchdog)
                   || lost_start
                   || (pop && rd_eof && rd_err && (start || state == ACTIVE || state == DISCARD));
    end
  end

endmodule
