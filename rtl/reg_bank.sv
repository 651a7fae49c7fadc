// Core side of the host crossing and master of the configuration bus. A request is
// taken once its level has passed the synchronizer, and the holding registers of
// apb_slave are sampled in that cycle. The access then goes to one of our own
// registers or out on the configuration bus, and the answer goes back as a level
// that falls after the request has fallen.
module reg_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cross_req,
  input  logic        cross_write,
  input  logic [15:2] cross_addr,
  input  logic [31:0] cross_wdata,
  output logic        cross_ack,
  output logic        cross_err,
  output logic [31:0] cross_rdata,
  output logic        cfg_wr,
  output logic        cfg_rd,
  output logic [15:0] cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_ack_ldi,
  input  logic [31:0] cfg_rdata_ldi,
  input  logic        cfg_ack_time,
  input  logic [31:0] cfg_rdata_time,
  input  logic        cfg_ack_gate_a,
  input  logic [31:0] cfg_rdata_gate_a,
  input  logic        cfg_ack_gate_b,
  input  logic [31:0] cfg_rdata_gate_b,
  input  logic        cfg_ack_stream_a,
  input  logic [31:0] cfg_rdata_stream_a,
  input  logic        cfg_ack_stream_b,
  input  logic [31:0] cfg_rdata_stream_b,
  input  logic        cycle_start_a,
  input  logic        cycle_start_b,
  input  logic        rx_clk_lost_a,
  input  logic        rx_clk_lost_b,
  input  logic        ldi_swap_done,
  input  logic        frame_drop_a,
  input  logic        frame_drop_b,
  input  logic        config_done_a,
  input  logic        config_done_b,
  input  logic        frame_sent_a,
  input  logic        frame_sent_b,
  input  logic        rx_frame_err_a,
  input  logic        rx_frame_err_b,
  input  logic        fs_valid_a,
  input  logic        fs_eof_a,
  input  logic        fs_err_a,
  input  logic        fs_valid_b,
  input  logic        fs_eof_b,
  input  logic        fs_err_b,
  input  logic        operational_a,
  input  logic        operational_b,
  input  logic        swap_pending,
  output logic        rx_en_a,
  output logic        rx_en_b,
  output logic        cut_through_a,
  output logic        cut_through_b,
  output logic [23:0] pcp_map,
  output logic        irq
);

  // bits [7:0] number the design revision: 2 from release 1.2, whose error
  // counters stop at their maximum
  localparam logic [31:0] ID_VALUE      = 32'h54534E02;
  localparam logic [23:0] PCP_MAP_RESET = 24'hFAC688;
  localparam int          UNITS         = 6;
  localparam int          COUNTERS      = 6;
  localparam int          IRQ_BITS      = 9;
  // DROPS_A, DROPS_B, FCS_ERRORS_A and FCS_ERRORS_B stop at 0xFFFFFFFF;
  // FRAMES_OUT_A and FRAMES_OUT_B wrap, since the host takes rates from them
  localparam logic [COUNTERS-1:0] SATURATE = 6'b111100;

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    WAIT,
    ANSWER
  } state_t;

  state_t state;
  logic   req_sync;
  logic   take;
  logic   take_clk;
  logic   write_q;
  logic   [15:0] addr_q;
  logic   [31:0] wdata_q;
  logic   dropped;
  logic   abandoned;
  logic   [5:0] timer;

  // event inputs at entry
  logic   [IRQ_BITS-1:0] irq_event;
  logic   [COUNTERS-1:0] count_event;
  logic   [1:0] clk_lost_q;
  logic   [1:0] frame_good_end;
  logic   [1:0] operational_q;
  logic   swap_pending_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_event      <= '0;
      count_event    <= '0;
      clk_lost_q     <= '0;
      frame_good_end <= '0;
      operational_q  <= '0;
      swap_pending_q <= 1'b0;
    end else begin
      irq_event      <= {config_done_b, config_done_a, frame_drop_b, frame_drop_a, ldi_swap_done,
                         rx_clk_lost_b, rx_clk_lost_a, cycle_start_b, cycle_start_a};
      count_event    <= {rx_frame_err_b, rx_frame_err_a, frame_drop_b, frame_drop_a, frame_sent_b, frame_sent_a};
      clk_lost_q     <= {rx_clk_lost_b, rx_clk_lost_a};
      frame_good_end <= {fs_valid_b && fs_eof_b && !fs_err_b, fs_valid_a && fs_eof_a && !fs_err_a};
      operational_q  <= {operational_b, operational_a};
      swap_pending_q <= swap_pending;
    end
  end

  // request from pclk
  sync_2ff u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cross_req),
    .q     (req_sync)
  );

  assign take = (state == IDLE) && req_sync;

  // sample the holding registers
  clock_gate u_take_gate (
    .clk     (clk),
    .enable  (take),
    .scan_en (scan_en),
    .gclk    (take_clk)
  );

  always_ff @(posedge take_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= 1'b0;
      addr_q  <= '0;
      wdata_q <= '0;
    end else begin
      write_q <= cross_write;
      addr_q  <= {cross_addr[15:2], 2'b00};
      wdata_q <= cross_wdata;
    end
  end

  assign cfg_addr  = addr_q;
  assign cfg_wdata = wdata_q;

  // range decode
  logic             own_hit;
  logic             hole;
  logic [UNITS-1:0] unit_hit;
  logic [UNITS-1:0] target;
  logic [UNITS-1:0] unit_acks;
  logic [31:0]      unit_rdata;
  logic             unit_ack;

  assign own_hit     = (addr_q[15:6] == 10'h000) && (addr_q[5:2] != 4'd6) && (addr_q[5:2] != 4'd7) &&
                       (addr_q[5:2] != 4'd14) && (addr_q[5:2] != 4'd15);
  assign unit_hit[0] = (addr_q[15:5] == 11'h002) && (addr_q[4:2] != 3'd7);
  assign unit_hit[1] = addr_q[15:5] == 11'h008;
  assign unit_hit[2] = ((addr_q[15:5] == 11'h010) && (addr_q[4:2] <= 3'd5)) || (addr_q[15:9] == 7'h04);
  assign unit_hit[3] = ((addr_q[15:5] == 11'h014) && (addr_q[4:2] <= 3'd5)) || (addr_q[15:9] == 7'h06);
  assign unit_hit[4] = addr_q[15:10] == 6'h04;
  assign unit_hit[5] = addr_q[15:10] == 6'h05;
  assign hole        = !own_hit && (unit_hit == '0);

  // answers from the units
  assign unit_acks = {cfg_ack_stream_b, cfg_ack_stream_a, cfg_ack_gate_b, cfg_ack_gate_a, cfg_ack_time, cfg_ack_ldi};
  assign unit_ack  = |(unit_acks & target);

  always_comb begin
    unit_rdata = '0;
    if (target[0] && cfg_ack_ldi) begin
      unit_rdata = cfg_rdata_ldi;
    end
    if (target[1] && cfg_ack_time) begin
      unit_rdata = cfg_rdata_time;
    end
    if (target[2] && cfg_ack_gate_a) begin
      unit_rdata = cfg_rdata_gate_a;
    end
    if (target[3] && cfg_ack_gate_b) begin
      unit_rdata = cfg_rdata_gate_b;
    end
    if (target[4] && cfg_ack_stream_a) begin
      unit_rdata = cfg_rdata_stream_a;
    end
    if (target[5] && cfg_ack_stream_b) begin
      unit_rdata = cfg_rdata_stream_b;
    end
  end

  // own registers
  logic                own_write;
  logic                own_read_done;
  logic [3:0]          ctrl;
  logic [23:0]         pcp_q;
  logic                pcp_write;
  logic                pcp_clk;
  logic [1:0]          clk_lost_status;
  logic [IRQ_BITS-1:0] irq_status;
  logic [IRQ_BITS-1:0] irq_enable;
  logic [31:0]         count [COUNTERS];
  logic [31:0]         own_rdata;

  assign own_write = (state == DECODE) && own_hit && write_q;
  assign pcp_write = own_write && (addr_q[5:2] == 4'd5);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl <= '0;
    end else if (own_write && (addr_q[5:2] == 4'd1)) begin
      ctrl <= wdata_q[3:0];
    end
  end

  clock_gate u_pcp_gate (
    .clk     (clk),
    .enable  (pcp_write),
    .scan_en (scan_en),
    .gclk    (pcp_clk)
  );

  always_ff @(posedge pcp_clk or negedge rst_n) begin
    if (!rst_n) begin
      pcp_q <= PCP_MAP_RESET;
    end else begin
      pcp_q <= wdata_q[23:0];
    end
  end

  assign rx_en_a       = ctrl[0];
  assign rx_en_b       = ctrl[1];
  assign cut_through_a = ctrl[2];
  assign cut_through_b = ctrl[3];
  assign pcp_map       = pcp_q;

  // receive clock loss, set by the watchdog and cleared by a good frame end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clk_lost_status <= '0;
    end else begin
      clk_lost_status <= clk_lost_q | (clk_lost_status & ~frame_good_end);
    end
  end

  irq_ctrl #(
    .WIDTH (IRQ_BITS)
  ) u_irq (
    .clk          (clk),
    .rst_n        (rst_n),
    .event_pulse  (irq_event),
    .status_write (own_write && (addr_q[5:2] == 4'd3)),
    .enable_write (own_write && (addr_q[5:2] == 4'd4)),
    .wdata        (wdata_q[IRQ_BITS-1:0]),
    .status       (irq_status),
    .enable       (irq_enable),
    .irq          (irq)
  );

  // event counters; a saturating one takes no event at its maximum
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic        count_clk;
    logic [31:0] value;
    logic        full;

    assign full = SATURATE[i] && (&value);

    clock_gate u_gate (
      .clk     (clk),
      .enable  (count_event[i] && !full),
      .scan_en (scan_en),
      .gclk    (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= value + 32'd1;
      end
    end

    assign count[i] = value;
  end

  always_comb begin
    case (addr_q[5:2])
      4'd0:    own_rdata = ID_VALUE;
      4'd1:    own_rdata = {28'd0, ctrl};
      4'd2:    own_rdata = {27'd0, swap_pending_q, operational_q, clk_lost_status};
      4'd3:    own_rdata = {{(32 - IRQ_BITS){1'b0}}, irq_status};
      4'd4:    own_rdata = {{(32 - IRQ_BITS){1'b0}}, irq_enable};
      4'd5:    own_rdata = {8'd0, pcp_q};
      4'd8:    own_rdata = count[0];
      4'd9:    own_rdata = count[1];
      4'd10:   own_rdata = count[2];
      4'd11:   own_rdata = count[3];
      4'd12:   own_rdata = count[4];
      4'd13:   own_rdata = count[5];
      default: own_rdata = '0;
    endcase
  end

  // completion of an access
  logic        own_done;
  logic        unit_done;
  logic        complete;
  logic        answer_clk;
  logic [31:0] answer_rdata;
  logic        answer_err;

  // A unit that never answers ends the access with an error once the wait count reaches 63.
  // The slowest answer, a GCL access held before a list start, comes at a count of 39.
  assign own_done      = (state == DECODE) && (own_hit || hole);
  assign unit_done     = (state == WAIT) && (unit_ack || (timer == 6'h3F));
  assign complete      = own_done || unit_done;
  assign own_read_done = own_done && own_hit && !write_q;
  assign answer_err    = own_done ? hole : !unit_ack;
  assign abandoned     = dropped || !req_sync;

  always_comb begin
    if (own_read_done) begin
      answer_rdata = own_rdata;
    end else if (unit_done && !write_q) begin
      answer_rdata = unit_rdata;
    end else begin
      answer_rdata = '0;
    end
  end

  clock_gate u_answer_gate (
    .clk     (clk),
    .enable  (complete),
    .scan_en (scan_en),
    .gclk    (answer_clk)
  );

  // The answer has no reset. The acknowledge reaches pclk two edges late, so apb_slave can
  // still take the answer after a core reset has cleared cross_ack.
  always_ff @(posedge answer_clk) begin
    cross_rdata <= answer_rdata;
    cross_err   <= answer_err;
  end

  // access sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= IDLE;
      cross_ack <= 1'b0;
      cfg_wr    <= 1'b0;
      cfg_rd    <= 1'b0;
      target    <= '0;
      timer     <= '0;
      dropped   <= 1'b0;
    end else begin
      cfg_wr <= 1'b0;
      cfg_rd <= 1'b0;
      if (!req_sync) begin
        dropped <= 1'b1;
      end

      case (state)
        IDLE: begin
          dropped <= 1'b0;
          if (take) begin
            state <= DECODE;
          end
        end

        DECODE: begin
          timer <= '0;
          if (!own_done) begin
            cfg_wr <= write_q;
            cfg_rd <= !write_q;
            target <= unit_hit;
            state  <= WAIT;
          end
        end

        WAIT: begin
          timer <= timer + 6'd1;
        end

        ANSWER: begin
          if (!req_sync) begin
            cross_ack <= 1'b0;
            state     <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

      // A request that fell while we worked on it was cut off by presetn or by an
      // abort on the pclk side. It gets no acknowledge, so a stale one can't answer
      // the next request.
      if (complete) begin
        target <= '0;
        if (abandoned) begin
          state <= IDLE;
        end else begin
          cross_ack <= 1'b1;
          state     <= ANSWER;
        end
      end
    end
  end

endmodule
