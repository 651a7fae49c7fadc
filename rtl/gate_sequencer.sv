// Gate control list sequencer of one port
//
// Entry ends are kept as distances to the time, counted down by the time's own increments,
// and a start waits for the first B + k*C at or after now + 1024 ns, found with a serial
// remainder. For time_left each queue has a scanner that reads ahead of the running entry:
// it fixes the ends of up to three windows of its queue that have not closed yet, extends or
// searches the run after them, and pauses beyond the 4095-byte horizon. Every scanner at one
// list position takes the same read, so a value is exact once its scanner has caught up and
// only smaller before. Scanners keep no cycle position: after a start one walk finds the entry
// cut at the cycle end, and a scanner reads only entries that the walk has passed.
module gate_sequencer #(
  parameter logic [15:0] BASE_ADDR = 16'h0200,
  parameter logic [15:0] GCL_ADDR  = 16'h0800
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cfg_wr,
  input  logic        cfg_rd,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] cfg_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic [63:0] time_ns,
  input  logic        time_step,
  input  logic [7:0]  queue_waiting,
  input  logic        cut_through,
  output logic [7:0]  gate_open,
  output logic [95:0] time_left,
  output logic [7:0]  time_exact,
  output logic        cycle_start,
  output logic        config_done,
  output logic        operational
);

  localparam int QUEUES = 8;

  localparam logic [1:0] SEARCH = 2'd0;
  localparam logic [1:0] EXTEND = 2'd1;
  localparam logic [1:0] PARKED = 2'd2;

  localparam logic [2:0] OP_HOST  = 3'd0;
  localparam logic [2:0] OP_RUN   = 3'd1;
  localparam logic [2:0] OP_START = 3'd2;
  localparam logic [2:0] OP_SCAN  = 3'd3;
  localparam logic [2:0] OP_WALK  = 3'd4;

  localparam logic [3:0] CALC_IDLE       = 4'd0;
  localparam logic [3:0] CALC_TIME_HIGH  = 4'd1;
  localparam logic [3:0] CALC_DIFF_LOW   = 4'd2;
  localparam logic [3:0] CALC_DIFF_HIGH  = 4'd3;
  localparam logic [3:0] CALC_DIVIDE     = 4'd4;
  localparam logic [3:0] CALC_MARGIN     = 4'd5;
  localparam logic [3:0] CALC_BASE_LOW   = 4'd6;
  localparam logic [3:0] CALC_BASE_HIGH  = 4'd7;
  localparam logic [3:0] CALC_START_LOW  = 4'd8;
  localparam logic [3:0] CALC_START_HIGH = 4'd9;
  localparam logic [3:0] CALC_SETTLE     = 4'd10;
  localparam logic [3:0] CALC_ARMED      = 4'd11;

  // distance of 32768 ns, beyond which a scanner pauses
  localparam int PAUSE_BIT = 15;

  // distance (minus one) to time_left in byte times
  function automatic logic [11:0] byte_times(input logic [33:3] distance);
    if (distance[33]) begin
      byte_times = 12'd0;
    end else if (|distance[32:15]) begin
      byte_times = 12'd4095;
    end else begin
      byte_times = distance[14:3];
    end
  endfunction

  // a + b - c in one carry-save step and one adder
  function automatic logic [33:0] add_sub(input logic [33:0] a, input logic [33:0] b, input logic [33:0] c);
    logic [33:0] not_c;
    logic [33:0] partial;
    logic [32:0] carries;
    not_c   = ~c;
    partial = a ^ b ^ not_c;
    carries = (a[32:0] & b[32:0]) | (a[32:0] & not_c[32:0]) | (b[32:0] & not_c[32:0]);
    add_sub = partial + {carries, 1'b1};
  endfunction

  // register decode
  logic       reg_hit;
  logic       gcl_hit;
  logic [4:0] reg_offset;
  logic       reg_write;
  logic       reg_read;

  assign reg_hit    = cfg_addr[15:7] == BASE_ADDR[15:7];
  assign gcl_hit    = cfg_addr[15:9] == GCL_ADDR[15:9];
  assign reg_offset = cfg_addr[6:2];
  assign reg_write  = cfg_wr & reg_hit;
  assign reg_read   = cfg_rd & reg_hit;

  // time input, low bits only: every distance stays below 2^33 ns
  logic [33:0] time_prev;
  logic [4:0]  time_delta;
  logic        step_seen;
  logic [33:0] delta;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_prev  <= '0;
      time_delta <= '0;
      step_seen  <= 1'b0;
    end else begin
      time_prev  <= time_ns[33:0];
      time_delta <= time_ns[4:0] - time_prev[4:0];
      step_seen  <= time_step;
    end
  end

  assign delta = {29'd0, time_delta};

  // control register
  logic       enable;
  logic       config_pending;
  logic [7:0] idle_gates;
  logic       started;
  logic       start_new;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable         <= 1'b0;
      config_pending <= 1'b0;
      idle_gates     <= 8'hFF;
    end else begin
      if (started && start_new) begin
        config_pending <= 1'b0;
      end
      if (reg_write && reg_offset == 5'd0) begin
        enable     <= cfg_wdata[0];
        idle_gates <= cfg_wdata[15:8];
        if (!cfg_wdata[0]) begin
          config_pending <= 1'b0;
        end else if (cfg_wdata[1]) begin
          config_pending <= 1'b1;
        end
      end
    end
  end

  // admin list parameters
  logic        base_low_load;
  logic        base_high_load;
  logic        cycle_load;
  logic        base_low_clk;
  logic        base_high_clk;
  logic        cycle_clk;
  logic [31:0] admin_base_low;
  logic [31:0] admin_base_high;
  logic [63:0] admin_base;
  logic [31:0] admin_cycle;
  logic [7:0]  admin_length;

  assign base_low_load  = reg_write & (reg_offset == 5'd1);
  assign base_high_load = reg_write & (reg_offset == 5'd2);
  assign cycle_load     = reg_write & (reg_offset == 5'd3);

  clock_gate u_base_low_gate (
    .clk     (clk),
    .enable  (base_low_load),
    .scan_en (scan_en),
    .gclk    (base_low_clk)
  );

  clock_gate u_base_high_gate (
    .clk     (clk),
    .enable  (base_high_load),
    .scan_en (scan_en),
    .gclk    (base_high_clk)
  );

  clock_gate u_cycle_gate (
    .clk     (clk),
    .enable  (cycle_load),
    .scan_en (scan_en),
    .gclk    (cycle_clk)
  );

  always_ff @(posedge base_low_clk or negedge rst_n) begin
    if (!rst_n) begin
      admin_base_low <= '0;
    end else begin
      admin_base_low <= cfg_wdata;
    end
  end

  always_ff @(posedge base_high_clk or negedge rst_n) begin
    if (!rst_n) begin
      admin_base_high <= '0;
    end else begin
      admin_base_high <= cfg_wdata;
    end
  end

  always_ff @(posedge cycle_clk or negedge rst_n) begin
    if (!rst_n) begin
      admin_cycle <= '0;
    end else begin
      admin_cycle <= cfg_wdata;
    end
  end

  assign admin_base = {admin_base_high, admin_base_low};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      admin_length <= '0;
    end else if (reg_write && reg_offset == 5'd4) begin
      admin_length <= cfg_wdata[7:0];
    end
  end

  // cycles under 64 ns and lengths outside 1..128 are taken as the nearest legal value
  logic [31:0] admin_cycle_used;
  logic [6:0]  admin_last;

  assign admin_cycle_used = (admin_cycle[31:6] == 26'd0) ? 32'd64 : admin_cycle;

  always_comb begin
    if (admin_length == 8'd0) begin
      admin_last = 7'd0;
    end else if (admin_length[7]) begin
      admin_last = 7'd127;
    end else begin
      admin_last = admin_length[6:0] - 7'd1;
    end
  end

  // B, C and N of the pending change, taken by the write that makes it pending
  logic        pend_load;
  logic        pend_clk;
  logic [63:0] pend_base;
  logic [31:0] pend_cycle;
  logic [6:0]  pend_last;

  assign pend_load = reg_write
                   & (reg_offset == 5'd0)
                   & cfg_wdata[0]
                   & cfg_wdata[1]
                   & (~config_pending | (started & start_new));

  clock_gate u_pend_gate (
    .clk     (clk),
    .enable  (pend_load),
    .scan_en (scan_en),
    .gclk    (pend_clk)
  );

  always_ff @(posedge pend_clk or negedge rst_n) begin
    if (!rst_n) begin
      pend_base  <= '0;
      pend_cycle <= 32'd64;
      pend_last  <= '0;
    end else begin
      pend_base  <= admin_base;
      pend_cycle <= admin_cycle_used;
      pend_last  <= admin_last;
    end
  end

  // operational list parameters, loaded when the pending change starts
  logic        oper_load;
  logic        oper_clk;
  logic [63:0] oper_base;
  logic [31:0] oper_cycle;
  logic [6:0]  oper_last;
  logic        oper_bank;
  logic        have_oper;
  logic [7:0]  first_gates;

  assign oper_load = started & start_new;

  clock_gate u_oper_gate (
    .clk     (clk),
    .enable  (oper_load),
    .scan_en (scan_en),
    .gclk    (oper_clk)
  );

  always_ff @(posedge oper_clk or negedge rst_n) begin
    if (!rst_n) begin
      oper_base  <= '0;
      oper_cycle <= 32'd64;
      oper_last  <= '0;
    end else begin
      oper_base  <= pend_base;
      oper_cycle <= pend_cycle;
      oper_last  <= pend_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      oper_bank <= 1'b0;
      have_oper <= 1'b0;
    end else if (oper_load) begin
      oper_bank <= ~oper_bank;
      have_oper <= 1'b1;
    end
  end

  // parameters of the list that starts next
  logic [63:0] next_base;
  logic [31:0] next_cycle;
  logic [6:0]  next_last;
  logic        next_bank;

  assign next_base  = start_new ? pend_base : oper_base;
  assign next_cycle = start_new ? pend_cycle : oper_cycle;
  assign next_last  = start_new ? pend_last : oper_last;
  assign next_bank  = start_new ? ~oper_bank : oper_bank;

  // Start time S = B if B >= T, else T + (C - 1 - (T - B - 1) mod C), where T = now + 1024.
  // calc_time holds T, then D = T - B - 1 while the remainder is taken, then S = D + B + C - rem.
  // The dividend is rotated rather than shifted, so D is back in place after 64 steps.
  logic        running;
  logic        abort;
  logic [3:0]  calc_phase;
  logic [5:0]  calc_count;
  logic        calc_carry;
  logic [31:0] calc_time_low;
  logic [31:0] calc_time_high;
  logic [63:0] calc_time;
  logic [31:0] calc_rem;
  logic        calc_go;
  logic        calc_drop;
  logic [31:0] add_a;
  logic [31:0] add_b;
  logic        add_cin;
  logic [32:0] add_sum;
  logic [32:0] divide_shifted;
  logic        divide_fits;
  logic [31:0] divide_rest;
  logic        armed;

  assign abort   = step_seen | ~enable;
  assign calc_go = (calc_phase == CALC_IDLE) & ~abort & (config_pending | (have_oper & ~running));
  assign armed   = calc_phase == CALC_ARMED;

  // A change written while a restart of the old list is computed or armed takes its place, so
  // that the change starts at its own S rather than after that restart.
  assign calc_drop = (calc_phase != CALC_IDLE) & config_pending & ~start_new;

  always_comb begin
    add_a   = '0;
    add_b   = '0;
    add_cin = 1'b0;
    case (calc_phase)
      CALC_IDLE: begin
        add_a = time_ns[31:0];
        add_b = 32'd1024;
      end
      CALC_TIME_HIGH, CALC_START_HIGH: begin
        add_a   = calc_time[63:32];
        add_cin = calc_carry;
      end
      CALC_DIFF_LOW: begin
        add_a = calc_time[31:0];
        add_b = ~next_base[31:0];
      end
      CALC_DIFF_HIGH: begin
        add_a   = calc_time[63:32];
        add_b   = ~next_base[63:32];
        add_cin = calc_carry;
      end
      CALC_MARGIN: begin
        add_a   = next_cycle;
        add_b   = ~calc_rem;
        add_cin = 1'b1;
      end
      CALC_BASE_LOW: begin
        add_a = calc_time[31:0];
        add_b = next_base[31:0];
      end
      CALC_BASE_HIGH: begin
        add_a   = calc_time[63:32];
        add_b   = next_base[63:32];
        add_cin = calc_carry;
      end
      CALC_START_LOW: begin
        add_a = calc_time[31:0];
        add_b = calc_rem;
      end
      default: begin
        add_a = '0;
      end
    endcase
  end

  assign add_sum        = {1'b0, add_a} + {1'b0, add_b} + {32'd0, add_cin};
  assign divide_shifted = {calc_rem, calc_time[63]};
  assign divide_fits    = divide_shifted >= {1'b0, next_cycle};
  assign divide_rest    = divide_shifted[31:0] - next_cycle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      calc_phase <= CALC_IDLE;
      calc_count <= '0;
      calc_carry <= 1'b0;
      start_new  <= 1'b0;
    end else if (abort || started || calc_drop) begin
      calc_phase <= CALC_IDLE;
    end else begin
      case (calc_phase)
        CALC_IDLE: begin
          if (calc_go) begin
            calc_carry <= add_sum[32];
            start_new  <= config_pending;
            calc_phase <= CALC_TIME_HIGH;
          end
        end
        CALC_TIME_HIGH: begin
          calc_phase <= CALC_DIFF_LOW;
        end
        CALC_DIFF_LOW: begin
          calc_carry <= add_sum[32];
          calc_phase <= CALC_DIFF_HIGH;
        end
        CALC_DIFF_HIGH: begin
          calc_count <= '0;
          if (add_sum[32]) begin
            calc_phase <= CALC_DIVIDE;
          end else begin
            calc_phase <= CALC_SETTLE;
          end
        end
        CALC_DIVIDE: begin
          calc_count <= calc_count + 6'd1;
          if (calc_count == 6'd63) begin
            calc_phase <= CALC_MARGIN;
          end
        end
        CALC_MARGIN: begin
          calc_phase <= CALC_BASE_LOW;
        end
        CALC_BASE_LOW, CALC_START_LOW: begin
          calc_carry <= add_sum[32];
          calc_phase <= calc_phase + 4'd1;
        end
        CALC_BASE_HIGH: begin
          calc_phase <= CALC_START_LOW;
        end
        CALC_START_HIGH: begin
          calc_phase <= CALC_SETTLE;
        end
        CALC_SETTLE: begin
          calc_phase <= CALC_ARMED;
        end
        default: begin
          calc_phase <= calc_phase;
        end
      endcase
    end
  end

  // calc_time halves and calc_rem on gated clocks
  logic calc_step;
  logic calc_low_load;
  logic calc_high_load;
  logic calc_rem_load;
  logic calc_low_clk;
  logic calc_high_clk;
  logic calc_rem_clk;

  // The low half takes B in CALC_DIFF_HIGH only when B >= T, so its enable depends on the
  // adder's carry out.
  assign calc_step      = ~(abort | started);
  assign calc_low_load  = calc_step & (calc_go
                                       | (calc_phase == CALC_DIFF_LOW)
                                       | ((calc_phase == CALC_DIFF_HIGH) & ~add_sum[32])
                                       | (calc_phase == CALC_DIVIDE)
                                       | (calc_phase == CALC_BASE_LOW)
                                       | (calc_phase == CALC_START_LOW));
  assign calc_high_load = calc_step & (calc_go
                                       | (calc_phase == CALC_TIME_HIGH)
                                       | (calc_phase == CALC_DIFF_HIGH)
                                       | (calc_phase == CALC_DIVIDE)
                                       | (calc_phase == CALC_BASE_HIGH)
                                       | (calc_phase == CALC_START_HIGH));
  assign calc_rem_load  = calc_step & ((calc_phase == CALC_DIFF_HIGH)
                                       | (calc_phase == CALC_DIVIDE)
                                       | (calc_phase == CALC_MARGIN));

  clock_gate u_calc_low_gate (
    .clk     (clk),
    .enable  (calc_low_load),
    .scan_en (scan_en),
    .gclk    (calc_low_clk)
  );

  clock_gate u_calc_high_gate (
    .clk     (clk),
    .enable  (calc_high_load),
    .scan_en (scan_en),
    .gclk    (calc_high_clk)
  );

  clock_gate u_calc_rem_gate (
    .clk     (clk),
    .enable  (calc_rem_load),
    .scan_en (scan_en),
    .gclk    (calc_rem_clk)
  );

  always_ff @(posedge calc_low_clk or negedge rst_n) begin
    if (!rst_n) begin
      calc_time_low <= '0;
    end else begin
      case (calc_phase)
        CALC_DIFF_HIGH: calc_time_low <= next_base[31:0];
        CALC_DIVIDE:    calc_time_low <= {calc_time_low[30:0], calc_time_high[31]};
        default:        calc_time_low <= add_sum[31:0];
      endcase
    end
  end

  always_ff @(posedge calc_high_clk or negedge rst_n) begin
    if (!rst_n) begin
      calc_time_high <= '0;
    end else begin
      case (calc_phase)
        CALC_IDLE:      calc_time_high <= time_ns[63:32];
        CALC_DIFF_HIGH: calc_time_high <= add_sum[32] ? add_sum[31:0] : next_base[63:32];
        CALC_DIVIDE:    calc_time_high <= {calc_time_high[30:0], calc_time_low[31]};
        default:        calc_time_high <= add_sum[31:0];
      endcase
    end
  end

  assign calc_time = {calc_time_high, calc_time_low};

  always_ff @(posedge calc_rem_clk or negedge rst_n) begin
    if (!rst_n) begin
      calc_rem <= '0;
    end else begin
      case (calc_phase)
        CALC_DIFF_HIGH: calc_rem <= '0;
        CALC_DIVIDE:    calc_rem <= divide_fits ? divide_rest : divide_shifted[31:0];
        default:        calc_rem <= add_sum[31:0];
      endcase
    end
  end

  // while S is being computed it is known to be at least now + 1024 ns
  logic [11:0] calc_floor;
  logic [10:0] floor_bytes;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      calc_floor <= '0;
    end else if (calc_go) begin
      calc_floor <= 12'd1023;
    end else begin
      calc_floor <= calc_floor - {7'd0, time_delta};
    end
  end

  assign floor_bytes = calc_floor[11] ? 11'd0 : {3'd0, calc_floor[10:3]};

  // first entry of the list that starts next
  logic        start_fetched;
  logic        start_busy;
  logic [7:0]  start_gates;
  logic [31:0] start_duration;
  logic [6:0]  start_index;
  logic [31:0] start_cycle_left;
  logic        start_lap;
  logic [1:0]  start_settle;
  logic        start_ready;

  // Start compare. The coarse one only has to hold the distance below 2^33 ns for the fine
  // ones, which run on the low bits of the delayed time.
  logic [32:0] time_high_next;
  logic        near;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [33:0] start_diff;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [33:3] start_gap;
  logic [33:0] start_left;
  logic [33:0] start_end_sum;

  // S + duration - now - 1 in one carry-save step
  always_comb begin
    logic [33:0] partial;
    logic [32:0] carries;
    partial       = calc_time[33:0] ^ {2'd0, start_duration} ^ ~time_prev;
    carries       = (calc_time[32:0] & {1'b0, start_duration})
                  | (calc_time[32:0] & ~time_prev[32:0])
                  | ({1'b0, start_duration} & ~time_prev[32:0]);
    start_end_sum = partial + {carries, 1'b0};
  end

  assign time_high_next = {1'b0, time_ns[63:32]} + 33'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      near       <= 1'b0;
      start_gap  <= '0;
      start_left <= '0;
    end else begin
      near       <= time_high_next >= {1'b0, calc_time[63:32]};
      start_gap  <= start_diff[33:3];
      start_left <= start_end_sum;
    end
  end

  assign start_diff  = calc_time[33:0] + ~time_prev;
  assign start_ready = start_settle[1];
  assign started     = armed & start_ready & near & start_gap[33] & ~abort;

  // port arbitration and pipeline: issue, access, read
  logic        host_pending;
  logic        host_write;
  logic [6:0]  host_index;
  logic [31:0] host_wdata;
  logic        host_hold;
  logic        host_ready;

  logic        next_valid;
  logic        run_busy;
  logic        run_need;
  logic        start_need;

  logic [33:0] scan_front [QUEUES];
  logic [6:0]  scan_index [QUEUES];
  logic [1:0]  scan_state [QUEUES];
  logic [QUEUES-1:0] scan_busy;
  logic [QUEUES-1:0] scan_want;
  logic [QUEUES-1:0] scan_ready;
  logic [QUEUES-1:0] scan_able;
  logic [QUEUES-1:0] scan_open;
  logic [QUEUES-1:0] scan_near;
  logic [2:0]  scan_pointer;
  logic        pick_found;
  logic [2:0]  pick_queue;

  logic [6:0]  fetch_index;
  logic [31:0] fetch_cycle_left;
  logic [33:0] entry_left;

  // Cut of the running list, found by a walk after each start. Once found, the walk stops
  // on the cut entry, so its index and cycle rest give the cut.
  logic        cut_known;
  logic [6:0]  walk_issue_index;
  logic        walk_issued_all;
  logic [6:0]  walk_index;
  logic [31:0] walk_cycle_left;
  logic        walk_need;
  logic        walk_last;

  logic        issue_valid;
  logic [2:0]  issue_kind;
  logic        issue_write;
  logic [7:0]  issue_addr;
  logic [2:0]  issue_queue;

  logic        access_valid;
  logic [2:0]  access_kind;
  logic        access_write;
  logic [QUEUES-1:0] access_claim;
  logic [QUEUES-1:0] claim;

  logic [31:0] gcl_rdata;
  logic [31:0] read_word;
  logic        read_valid;
  logic [2:0]  read_kind;
  logic        read_write;
  logic [QUEUES-1:0] read_claim;

  logic        kill;

  assign kill       = abort | started;
  assign run_need   = running & ~run_busy & (~next_valid | advance);
  assign start_need = armed & ~start_fetched & ~start_busy;
  assign walk_need  = running & ~cut_known & ~walk_issued_all;

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      scan_near[q]  = (scan_front[q][33:16] == '0) | (scan_front[q][33:16] == '1);
      scan_open[q]  = running
                    & (scan_state[q] != PARKED)
                    & (scan_front[q][33] | ~|scan_front[q][32:PAUSE_BIT]);
      scan_able[q]  = scan_open[q] & (cut_known | (scan_index[q] < walk_index));
      scan_ready[q] = scan_able[q] & ~scan_busy[q];
      scan_want[q]  = scan_ready[q]
                    & ~(lead_valid & (lead_queue == q[2:0]))
                    & ~(issue_valid & (issue_kind == OP_SCAN) & (issue_queue == q[2:0]));
    end
  end

  // Eight scanners at different list positions can want more reads than the port has when
  // entries are short, and one read in flight at a time lets a scanner cover only an entry
  // every four cycles. Reads therefore go first to the queues whose time left transmission
  // selection can use: those that hold frames, and every queue while cut-through is on. Among
  // them a sweep starts at the scanner that stands nearest in time and issues its reads back
  // to back (up to three in flight, each taking its position from the one before). Every
  // scanner that stands at a swept position takes that read, so scanners that meet move on
  // together. The others are served in turn, one read at a time.
  logic [QUEUES-1:0] needed;
  logic [QUEUES-1:0] favoured;
  logic [QUEUES-1:0] wanted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      needed <= '0;
    end else begin
      needed <= queue_waiting | {QUEUES{cut_through}};
    end
  end

  assign favoured = scan_want & needed;
  assign wanted   = (favoured != '0) ? favoured : scan_want;

  always_comb begin
    pick_found = 1'b0;
    pick_queue = 3'd0;
    for (int offset = 0; offset < QUEUES; offset++) begin
      if (!pick_found && wanted[scan_pointer + offset[2:0]]) begin
        pick_found = 1'b1;
        pick_queue = scan_pointer + offset[2:0];
      end
    end
  end

  // sweep, started at the lead scanner
  logic              lead_valid;
  logic [2:0]        lead_queue;
  logic [6:0]        lead_index;
  logic [1:0]        lead_flight;
  logic              lead_flush;
  logic [6:0]        lead_from;
  logic [6:0]        lead_after;
  logic              lead_want;
  logic              lead_open;
  logic              lead_found;
  logic [2:0]        lead_pick;
  logic              pick_lead;
  logic              issue_lead;
  logic              access_lead;
  logic              read_lead;
  logic              lead_return;
  logic              lead_stops;
  logic [33:0]       lead_front;
  logic [6:0]        lead_return_index;
  logic [QUEUES-1:0] lead_take;

  // The lead is the scanner nearest in time among those of needed queues, or among all ready
  // ones when no needed scanner can read, on a coarse key of its front (scanners behind the
  // time first). The pairs are registered, so the pick can be two cycles old, and lead_want
  // checks the picked scanner again before the first read.
  logic [8:0] lead_key [QUEUES];
  logic [9*QUEUES/2-1:0] pair_keys;
  logic [QUEUES/2-1:0] pair_upper;
  logic [8:0] pair_key [QUEUES/2];
  logic [2:0] pair_queue [QUEUES/2];
  logic [QUEUES/2-1:0] pair_valid;
  logic [8:0] half_key [2];
  logic [2:0] half_queue [2];
  logic [1:0] half_valid;
  logic [8:0] sweep_key;
  logic       sweep_behind;

  logic [QUEUES-1:0] lead_candidates;

  // a needed scanner waits for its own read in flight rather than lose the lead
  assign lead_candidates = ((scan_able & needed) != '0) ? (scan_able & needed) : scan_ready;

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      lead_key[q] = scan_front[q][33] ? 9'd0 : {1'b1, scan_front[q][14:7]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= '0;
      pair_keys  <= '0;
      pair_upper <= '0;
    end else begin
      for (int k = 0; k < QUEUES / 2; k++) begin
        pair_valid[k] <= lead_candidates[2*k] | lead_candidates[2*k+1];
        if (lead_candidates[2*k] && (!lead_candidates[2*k+1] || lead_key[2*k] <= lead_key[2*k+1])) begin
          pair_keys[9*k +: 9] <= lead_key[2*k];
          pair_upper[k]       <= 1'b0;
        end else begin
          pair_keys[9*k +: 9] <= lead_key[2*k+1];
          pair_upper[k]       <= 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < QUEUES / 2; k++) begin
      pair_key[k]   = pair_keys[9*k +: 9];
      pair_queue[k] = {2'(k), pair_upper[k]};
    end
  end

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      half_valid[h] = pair_valid[2*h] | pair_valid[2*h+1];
      if (pair_valid[2*h] && (!pair_valid[2*h+1] || pair_key[2*h] <= pair_key[2*h+1])) begin
        half_key[h]   = pair_key[2*h];
        half_queue[h] = pair_queue[2*h];
      end else begin
        half_key[h]   = pair_key[2*h+1];
        half_queue[h] = pair_queue[2*h+1];
      end
    end
    lead_found = half_valid[0] | half_valid[1];
    if (half_valid[0] && (!half_valid[1] || half_key[0] <= half_key[1])) begin
      lead_pick = half_queue[0];
    end else begin
      lead_pick = half_queue[1];
    end
  end

  // A sweep gives way once a ready scanner of a queue that needs its time left, and that does
  // not ride the sweep, stands nearer in time than the sweep, or the sweep serves no such queue.
  logic [QUEUES-1:0] rider;
  logic [QUEUES-1:0] behind;
  logic              behind_any;
  logic              sweep_needed;
  logic              lead_near;

  assign sweep_key = lead_front[33] ? 9'd0 : {1'b1, lead_front[14:7]};
  assign lead_near = (lead_front[33:16] == '0) | (lead_front[33:16] == '1);

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      rider[q] = scan_near[q] & lead_near & (scan_front[q][16:0] == lead_front[16:0]);
    end
    sweep_needed = |(rider & needed);
    for (int q = 0; q < QUEUES; q++) begin
      behind[q] = scan_ready[q] & needed[q] & ~rider[q] & (~sweep_needed | (lead_key[q] < sweep_key));
    end
  end

  assign behind_any   = |behind;
  assign sweep_behind = behind_any & (lead_flight != 2'd0);

  // Before its first read the sweep stands at the lead scanner, after it at the oldest read
  // in flight.
  assign lead_open  = (lead_flight == 2'd0)
                    ? scan_ready[lead_queue]
                    : running & (lead_front[33] | ~|lead_front[32:PAUSE_BIT]);
  assign lead_from  = (lead_flight == 2'd0) ? scan_index[lead_queue] : lead_index;
  assign lead_after = (cut_known & (lead_from == walk_index)) ? 7'd0 : lead_from + 7'd1;
  assign lead_want  = lead_valid
                    & ~lead_flush
                    & (lead_flight != 2'd3)
                    & lead_open
                    & (cut_known | (lead_from < walk_index));

  logic pick_host;
  logic pick_run;
  logic pick_start;
  logic pick_walk;
  logic pick_scan;
  logic walk_yield;

  // The next entry comes first, at most once an entry, so a host access waits one cycle at
  // most, or until the start while host_hold. The walk gives every other cycle to waiting
  // scanners.
  assign host_ready = host_pending & ~host_hold;
  assign pick_run   = run_need & ~kill;
  assign pick_host  = host_ready & ~pick_run;
  assign pick_start = ~host_ready & ~run_need & start_need & ~kill;
  assign pick_walk  = ~host_ready & ~run_need & ~start_need & walk_need & ~(walk_yield & (pick_found | lead_want)) & ~kill;
  assign pick_lead  = ~host_ready & ~run_need & ~start_need & ~pick_walk & lead_want & ~kill;
  assign pick_scan  = ~host_ready & ~run_need & ~start_need & ~pick_walk & ~lead_want & pick_found & ~kill;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_kind   <= OP_HOST;
      issue_queue  <= '0;
      issue_lead   <= 1'b0;
      scan_pointer <= '0;
      walk_yield   <= 1'b0;
    end else begin
      issue_queue <= pick_lead ? lead_queue : pick_queue;
      issue_lead  <= pick_lead;
      walk_yield  <= pick_walk;
      if (pick_host) begin
        issue_kind <= OP_HOST;
      end else if (pick_run) begin
        issue_kind <= OP_RUN;
      end else if (pick_start) begin
        issue_kind <= OP_START;
      end else if (pick_walk) begin
        issue_kind <= OP_WALK;
      end else begin
        issue_kind <= OP_SCAN;
      end
      if (pick_scan) begin
        scan_pointer <= pick_queue + 3'd1;
      end
    end
  end

  // The list memory pins are cleared synchronously or not at all, so a core reset moves
  // them only at a clock edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_write <= 1'b0;
    end else begin
      issue_valid <= pick_host | pick_run | pick_start | pick_walk | pick_scan | pick_lead;
      issue_write <= pick_host & host_write;
    end

    if (pick_host) begin
      issue_addr <= {~oper_bank, host_index};
    end else if (pick_run) begin
      issue_addr <= {oper_bank, fetch_index};
    end else if (pick_start) begin
      issue_addr <= {next_bank, 7'd0};
    end else if (pick_walk) begin
      issue_addr <= {oper_bank, walk_issue_index};
    end else if (pick_lead) begin
      issue_addr <= {oper_bank, lead_from};
    end else begin
      issue_addr <= {oper_bank, scan_index[pick_queue]};
    end
  end

  // Every scanner at the issued position shares the read. Positions are told apart by their
  // distance, and the low 17 bits decide only where both lie within 2^16 ns of now.
  logic [16:0] issue_front;
  logic        issue_near;

  assign issue_front = scan_front[issue_queue][16:0];
  assign issue_near  = scan_near[issue_queue];

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      claim[q] = issue_valid
               & (issue_kind == OP_SCAN)
               & ~issue_lead
               & ~(lead_valid & (lead_queue == q[2:0]))
               & ~kill
               & (scan_state[q] != PARKED)
               & ~scan_busy[q]
               & ~lead_take[q]
               & ((issue_queue == q[2:0])
                  | (issue_near & scan_near[q] & (scan_front[q][16:0] == issue_front)));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_lead  <= 1'b0;
      access_kind  <= OP_HOST;
      access_write <= 1'b0;
      access_claim <= '0;
    end else begin
      access_valid <= issue_valid & (~kill | (issue_kind == OP_HOST));
      access_lead  <= issue_valid & issue_lead & ~kill;
      access_kind  <= issue_kind;
      access_write <= issue_write;
      access_claim <= claim;
    end
  end

  sram_sp_256x32 u_gcl (
    .clk    (clk),
    .enable (issue_valid),
    .write  (issue_write),
    .addr   (issue_addr),
    .wdata  (host_wdata),
    .rdata  (gcl_rdata)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word <= '0;
    end else begin
      read_word <= gcl_rdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_lead  <= 1'b0;
      read_kind  <= OP_HOST;
      read_write <= 1'b0;
      read_claim <= '0;
    end else begin
      read_valid <= access_valid & (~kill | (access_kind == OP_HOST));
      read_lead  <= access_lead & ~kill;
      read_kind  <= access_kind;
      read_write <= access_write;
      read_claim <= kill ? '0 : access_claim;
    end
  end

  // Position of the read. The owner of a read holds its position until the data is back:
  // the running list waits for its next entry, the walk moves in order and claimed
  // scanners are busy, so the position is taken from the owner itself.
  logic [33:0] read_front;
  logic [31:0] read_cycle_left;
  logic [6:0]  read_index;
  logic [6:0]  claim_index;
  logic [33:0] claim_front;

  always_comb begin
    claim_index = '0;
    claim_front = '0;
    for (int q = 0; q < QUEUES; q++) begin
      claim_index = claim_index | (read_claim[q] ? scan_index[q] : 7'd0);
      claim_front = claim_front | (read_claim[q] ? scan_front[q] : 34'd0);
    end
  end

  always_comb begin
    case (read_kind)
      OP_RUN: begin
        read_front      = entry_left;
        read_cycle_left = fetch_cycle_left;
        read_index      = fetch_index;
      end
      OP_START: begin
        read_front      = '0;
        read_cycle_left = next_cycle;
        read_index      = '0;
      end
      OP_WALK: begin
        read_front      = '0;
        read_cycle_left = walk_cycle_left;
        read_index      = walk_index;
      end
      default: begin
        read_front      = read_lead ? lead_front : claim_front;
        read_cycle_left = walk_cycle_left;
        read_index      = read_lead ? lead_return_index : claim_index;
      end
    endcase
  end

  // entry read: duration, cut at the cycle end, position after it
  logic [23:0] read_interval;
  logic [31:0] list_cycle;
  logic [6:0]  list_last;
  logic        read_cut;
  logic [31:0] read_duration;
  logic [33:0] front_by_interval;
  logic [33:0] front_by_cycle;
  logic [33:0] read_front_next;
  logic [31:0] read_cycle_left_next;
  logic [6:0]  read_index_next;
  logic        read_run;
  logic        read_start;
  logic        read_walk;
  logic        read_scan;
  logic        read_host;

  // a scanner cuts only at the cut the walk has found
  assign read_interval        = (read_word[23:6] == 18'd0) ? 24'd64 : read_word[23:0];
  assign list_cycle           = (read_kind == OP_START) ? next_cycle : oper_cycle;
  assign list_last            = (read_kind == OP_START) ? next_last : oper_last;
  assign read_cut             = (read_kind == OP_SCAN)
                              ? (cut_known & (read_index == walk_index))
                              : ((read_index == list_last) | ({8'd0, read_interval} >= read_cycle_left));
  assign read_duration        = read_cut ? read_cycle_left : {8'd0, read_interval};
  assign front_by_interval    = add_sub(read_front, {10'd0, read_interval}, delta);
  assign front_by_cycle       = add_sub(read_front, {2'd0, read_cycle_left}, delta);
  assign read_front_next      = read_cut ? front_by_cycle : front_by_interval;
  assign read_cycle_left_next = read_cut ? list_cycle : read_cycle_left - {8'd0, read_interval};
  assign read_index_next      = read_cut ? 7'd0 : read_index + 7'd1;
  assign read_run             = read_valid & (read_kind == OP_RUN) & ~kill;
  assign read_start           = read_valid & (read_kind == OP_START) & ~kill;
  assign read_walk            = read_valid & (read_kind == OP_WALK) & ~kill;
  assign read_scan            = read_valid & (read_kind == OP_SCAN) & ~kill;
  assign read_host            = read_valid & (read_kind == OP_HOST);

  // host access to the admin bank
  logic host_load;
  logic host_clk;

  assign host_load = (cfg_wr | cfg_rd) & gcl_hit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_pending <= 1'b0;
      host_write   <= 1'b0;
      host_index   <= '0;
    end else if (host_load) begin
      host_pending <= 1'b1;
      host_write   <= cfg_wr;
      host_index   <= cfg_addr[8:2];
    end else if (pick_host) begin
      host_pending <= 1'b0;
    end
  end

  clock_gate u_host_gate (
    .clk     (clk),
    .enable  (host_load),
    .scan_en (scan_en),
    .gclk    (host_clk)
  );

  always_ff @(posedge host_clk) begin
    host_wdata <= cfg_wdata;
  end

  // Host writes to entry 0 of the pending list. A start read issued before such a write
  // is discarded and entry 0 is read again.
  logic start_renew;
  logic start_stale;

  assign start_renew = pick_host & host_write & (host_index == 7'd0) & start_new;

  // start entry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_fetched    <= 1'b0;
      start_busy       <= 1'b0;
      start_stale      <= 1'b0;
      start_gates      <= '0;
      start_index      <= '0;
      start_lap        <= 1'b0;
      start_settle     <= '0;
    end else if (!armed || kill) begin
      start_fetched <= 1'b0;
      start_busy    <= 1'b0;
      start_stale   <= 1'b0;
      start_settle  <= '0;
    end else begin
      if (pick_start) begin
        start_busy <= 1'b1;
      end
      if (read_start) begin
        start_fetched <= ~start_stale;
        start_busy    <= 1'b0;
        start_stale   <= 1'b0;
        start_gates   <= read_word[31:24];
        start_index   <= read_index_next;
        start_lap     <= read_cut;
      end
      if (start_fetched && !start_settle[1]) begin
        start_settle <= start_settle + 2'd1;
      end
      if (start_renew) begin
        start_fetched <= 1'b0;
        start_busy    <= start_busy & ~read_start;
        start_stale   <= start_busy & ~read_start;
        start_settle  <= '0;
      end
    end
  end

  // From about ten cycles before S until the start, host accesses wait, so that every write
  // to entry 0 that reaches the pending bank is read again before S. The hold begins once the
  // distance is below ten times the time's advance in one cycle, and then stays on, because
  // below 1 ns a cycle most advances read 0. It ends after 32 cycles at the latest, which
  // keeps every GCL access well inside the wait of reg_bank for an acknowledge.
  localparam int HOLD_LEAD  = 10;
  localparam int HOLD_LIMIT = 32;

  logic [8:0] hold_reach;
  logic       hold_gap;
  logic [4:0] hold_count;
  logic       hold_spent;

  assign hold_reach = 9'(HOLD_LEAD) * {4'd0, time_delta};
  assign hold_spent = hold_count == 5'(HOLD_LIMIT - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_gap   <= 1'b0;
      hold_count <= '0;
      host_hold  <= 1'b0;
    end else begin
      hold_gap <= ~|start_gap[32:9] & (start_diff[8:0] < hold_reach);
      if (!armed) begin
        hold_count <= '0;
      end else if (host_hold && !hold_spent) begin
        hold_count <= hold_count + 5'd1;
      end
      host_hold <= armed & start_new & near & ~started & ~hold_spent & (start_gap[33] | hold_gap | host_hold);
    end
  end

  // entry 0 of the operational list
  always_ff @(posedge oper_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_gates <= '0;
    end else begin
      first_gates <= start_gates;
    end
  end

  // start duration and cycle rest
  logic start_load;
  logic start_clk;

  assign start_load = armed & ~kill & read_start;

  clock_gate u_start_gate (
    .clk     (clk),
    .enable  (start_load),
    .scan_en (scan_en),
    .gclk    (start_clk)
  );

  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_duration   <= '0;
      start_cycle_left <= '0;
    end else begin
      start_duration   <= read_duration;
      start_cycle_left <= read_cycle_left_next;
    end
  end

  // Walk from the entry after the first to the cut. Reads are issued ahead of their data,
  // and those past the cut are dropped.
  assign walk_last = walk_issue_index == oper_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cut_known        <= 1'b0;
      walk_issue_index <= '0;
      walk_issued_all  <= 1'b0;
      walk_index       <= '0;
    end else if (started) begin
      cut_known        <= start_lap;
      walk_issue_index <= start_index;
      walk_issued_all  <= 1'b0;
      walk_index       <= start_index;
    end else begin
      if (pick_walk) begin
        walk_issue_index <= walk_issue_index + 7'd1;
        walk_issued_all  <= walk_last;
      end
      if (read_walk && !cut_known) begin
        if (read_cut) begin
          cut_known <= 1'b1;
        end else begin
          walk_index <= read_index_next;
        end
      end
    end
  end

  // cycle rest of the walk
  logic walk_cycle_load;
  logic walk_cycle_clk;

  assign walk_cycle_load = started | (read_walk & ~cut_known & ~read_cut);

  clock_gate u_walk_cycle_gate (
    .clk     (clk),
    .enable  (walk_cycle_load),
    .scan_en (scan_en),
    .gclk    (walk_cycle_clk)
  );

  always_ff @(posedge walk_cycle_clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_cycle_left <= '0;
    end else if (started) begin
      walk_cycle_left <= start_cycle_left;
    end else begin
      walk_cycle_left <= read_cycle_left_next;
    end
  end

  // Running entry and the prefetched next one. The next entry is read as the running one
  // begins, and only an entry cut by the cycle end can end before that read is back. Entry 0
  // follows it, so the list wraps on time with first_gates, and while wrap_open entry 0 waits
  // for the read to give its end. That advance makes no second cycle start. A cut entry that
  // has ended by the time it would begin is skipped, so the wrap comes in the same cycle.
  logic        advance;
  logic        skip;
  logic        wrap;
  logic        wrap_open;
  logic [33:0] next_left;
  logic [7:0]  next_gates;
  logic [6:0]  next_index;
  logic        next_cycle_start;
  logic [6:0]  entry_index;
  logic [7:0]  gate_state;

  assign advance = running & next_valid & entry_left[33];
  assign skip    = advance & next_left[33] & (fetch_index == 7'd0);
  assign wrap    = running & ~next_valid & ~wrap_open & entry_left[33] & (fetch_index == 7'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running          <= 1'b0;
      next_valid       <= 1'b0;
      run_busy         <= 1'b0;
      wrap_open        <= 1'b0;
      entry_left       <= '0;
      next_left        <= '0;
      next_gates       <= '0;
      next_index       <= '0;
      next_cycle_start <= 1'b0;
      entry_index      <= '0;
      fetch_index      <= '0;
      gate_state       <= '0;
    end else if (abort) begin
      running    <= 1'b0;
      next_valid <= 1'b0;
      run_busy   <= 1'b0;
      wrap_open  <= 1'b0;
    end else if (started) begin
      running     <= 1'b1;
      next_valid  <= 1'b0;
      run_busy    <= 1'b0;
      wrap_open   <= 1'b0;
      entry_left  <= start_left - delta;
      entry_index <= '0;
      gate_state  <= start_gates;
      fetch_index <= start_index;
    end else begin
      if (advance) begin
        entry_left  <= next_left - delta;
        entry_index <= next_index;
        gate_state  <= next_gates;
        next_valid  <= 1'b0;
      end else begin
        entry_left <= entry_left - delta;
      end
      if (wrap || skip) begin
        entry_index <= '0;
        gate_state  <= first_gates;
      end
      wrap_open <= skip | ((wrap_open | wrap) & ~advance);

      if (read_run) begin
        next_valid       <= 1'b1;
        run_busy         <= 1'b0;
        next_left        <= read_front_next;
        next_gates       <= read_word[31:24];
        next_index       <= read_index;
        next_cycle_start <= read_index == 7'd0;
        fetch_index      <= read_index_next;
      end else begin
        next_left <= next_left - delta;
        if (pick_run) begin
          run_busy <= 1'b1;
        end
      end
    end
  end

  // cycle rest of the next fetch
  logic fetch_cycle_load;
  logic fetch_cycle_clk;

  assign fetch_cycle_load = ~abort & (started | read_run);

  clock_gate u_fetch_cycle_gate (
    .clk     (clk),
    .enable  (fetch_cycle_load),
    .scan_en (scan_en),
    .gclk    (fetch_cycle_clk)
  );

  always_ff @(posedge fetch_cycle_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_cycle_left <= '0;
    end else if (started) begin
      fetch_cycle_left <= start_cycle_left;
    end else begin
      fetch_cycle_left <= read_cycle_left_next;
    end
  end

  // Scanners. Each holds the ends of up to three windows of its queue that have not closed
  // yet, oldest first, and extends or searches the run after them. With the ends full it parks
  // on the entry that closes one more window, whose end its front then holds. An end is fixed
  // only below the pause distance, so it stays exact in 16 bits. A closing entry found further
  // ahead is read again once the front has come below the pause distance.
  localparam int END_SLOTS = 3;

  // Ends are kept against end_base, which counts up by the time's increments, so a stored end
  // stays still and the distance to it is end - end_base.
  logic [15:0] end_base;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_base <= '0;
    end else begin
      end_base <= end_base + delta[15:0];
    end
  end

  logic [15:0] scan_end [QUEUES][END_SLOTS];
  logic [2*QUEUES-1:0] head_slots;
  logic [2*QUEUES-1:0] counts;
  logic [1:0]  end_head [QUEUES];
  logic [1:0]  end_slot [QUEUES];
  logic [2:0]  end_sum [QUEUES];
  logic [1:0]  scan_count [QUEUES];
  logic [15:0] head_distance [QUEUES];
  logic [QUEUES-1:0] head_closed;
  logic [QUEUES-1:0] head_valid;
  logic [15:0] end_at_front [QUEUES];
  logic [33:0] front_new [QUEUES];
  logic [1:0]  state_new [QUEUES];
  logic [QUEUES-1:0] end_push;
  logic [QUEUES-1:0] hit;
  logic [QUEUES-1:0] move;
  logic [QUEUES-1:0] fixable;

  assign lead_return = read_valid & read_lead & ~kill;

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      scan_count[q]    = counts[2*q +: 2];
      end_head[q]      = head_slots[2*q +: 2];
      head_distance[q] = scan_end[q][end_head[q]] - end_base;
      head_closed[q]   = (scan_count[q] != 2'd0) & head_distance[q][15];
      head_valid[q]    = (scan_count[q] != 2'd0) & ~head_distance[q][15];
      end_at_front[q]  = (scan_front[q][33] ? 16'hFFFF : scan_front[q][15:0]) + end_base;
      fixable[q]       = scan_front[q][33] | ~|scan_front[q][32:PAUSE_BIT];
      end_sum[q]       = {1'b0, end_head[q]} + {1'b0, scan_count[q]};
      end_slot[q]      = (end_sum[q] >= 3'(END_SLOTS)) ? 2'(end_sum[q] - 3'(END_SLOTS)) : end_sum[q][1:0];

      // a swept read is taken by every scanner that stands at its position
      lead_take[q] = lead_return
                   & ~lead_flush
                   & running
                   & ~scan_busy[q]
                   & (scan_state[q] != PARKED)
                   & rider[q];
      hit[q]       = read_scan & (read_lead ? lead_take[q] : read_claim[q]);
    end
  end

  // One end at most is added and one dropped in a cycle. The new end goes into the slot after
  // the newest one, which is the head's slot when a parked front replaces the closed head.
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      front_new[q] = scan_front[q] - delta;
      state_new[q] = scan_state[q];
      move[q]      = 1'b0;
      end_push[q]  = 1'b0;

      // entry read for this scanner
      if (hit[q]) begin
        if (read_word[24 + q]) begin
          move[q]      = 1'b1;
          state_new[q] = EXTEND;
        end else if (scan_state[q] == SEARCH) begin
          move[q] = 1'b1;
        end else if (!fixable[q]) begin
          state_new[q] = EXTEND;
        end else if (scan_count[q] != 2'(END_SLOTS)) begin
          end_push[q]  = 1'b1;
          move[q]      = 1'b1;
          state_new[q] = SEARCH;
        end else begin
          state_new[q] = PARKED;
        end
      end
      if (move[q]) begin
        front_new[q] = read_front_next;
      end

      // the oldest window has closed; a parked front becomes the newest end
      if (head_closed[q] && state_new[q] == PARKED) begin
        end_push[q]  = 1'b1;
        state_new[q] = SEARCH;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_busy <= '0;
      for (int q = 0; q < QUEUES; q++) begin
        scan_front[q] <= '0;
        counts[2*q +: 2]     <= '0;
        head_slots[2*q +: 2] <= '0;
        scan_index[q] <= '0;
        scan_state[q] <= PARKED;
      end
    end else if (started) begin
      scan_busy <= '0;
      for (int q = 0; q < QUEUES; q++) begin
        scan_front[q] <= start_left - delta;
        counts[2*q +: 2] <= '0;
        scan_index[q] <= start_index;
        scan_state[q] <= start_gates[q] ? EXTEND : SEARCH;
      end
    end else if (abort) begin
      scan_busy <= '0;
    end else begin
      for (int q = 0; q < QUEUES; q++) begin
        scan_front[q] <= front_new[q];
        counts[2*q +: 2] <= scan_count[q] + {1'b0, end_push[q]} - {1'b0, head_closed[q]};
        scan_state[q] <= state_new[q];
        if (head_closed[q]) begin
          head_slots[2*q +: 2] <= (end_head[q] == 2'(END_SLOTS - 1)) ? 2'd0 : end_head[q] + 2'd1;
        end
        if (move[q]) begin
          scan_index[q] <= read_index_next;
        end
        if (claim[q]) begin
          scan_busy[q] <= 1'b1;
        end else if (read_scan && read_claim[q]) begin
          scan_busy[q] <= 1'b0;
        end
      end
    end
  end

  // stored ends, each slot on a gated clock
  for (genvar q = 0; q < QUEUES; q++) begin : g_end
    for (genvar k = 0; k < END_SLOTS; k++) begin : g_slot
      logic slot_load;
      logic slot_clk;
      logic [15:0] stored;

      assign slot_load = end_push[q] & (end_slot[q] == 2'(k)) & ~kill;

      clock_gate u_slot_gate (
        .clk     (clk),
        .enable  (slot_load),
        .scan_en (scan_en),
        .gclk    (slot_clk)
      );

      always_ff @(posedge slot_clk or negedge rst_n) begin
        if (!rst_n) begin
          stored <= '0;
        end else begin
          stored <= end_at_front[q];
        end
      end

      assign scan_end[q][k] = stored;
    end
  end

  // Sweep state. Reads are counted while in flight. A return that moves no scanner on ends the
  // sweep and drops the reads after it, and a new lead is picked with nothing in flight.
  logic [1:0] flight_next;

  assign lead_stops  = lead_flush | sweep_behind | (lead_return & ~|(lead_take & move));
  assign flight_next = lead_flight + {1'b0, pick_lead} - {1'b0, lead_return};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lead_valid        <= 1'b0;
      lead_queue        <= '0;
      lead_index        <= '0;
      lead_flight       <= '0;
      lead_flush        <= 1'b0;
      lead_front        <= '0;
      lead_return_index <= '0;
    end else if (kill) begin
      lead_valid  <= 1'b0;
      lead_flight <= '0;
      lead_flush  <= 1'b0;
    end else begin
      lead_flight <= flight_next;
      if (pick_lead) begin
        lead_index <= lead_after;
      end
      if (pick_lead && lead_flight == 2'd0) begin
        lead_front        <= scan_front[lead_queue] - delta;
        lead_return_index <= scan_index[lead_queue];
      end else if (lead_return) begin
        lead_front        <= read_front_next;
        lead_return_index <= read_index_next;
      end else begin
        lead_front <= lead_front - delta;
      end
      if (flight_next == 2'd0) begin
        lead_flush <= 1'b0;
      end else if (lead_stops) begin
        lead_flush <= 1'b1;
      end
      if (lead_stops) begin
        lead_valid <= 1'b0;
      end else if (lead_flight == 2'd0 && !pick_lead) begin
        lead_valid <= lead_found;
        lead_queue <= lead_pick;
      end
    end
  end

  // outputs, all registered
  logic [7:0]  gate_next;
  logic [11:0] cap_bytes;
  logic [11:0] start_bytes;
  logic [11:0] front_bytes [QUEUES];
  logic [11:0] left_next [QUEUES];

  always_comb begin
    if (abort) begin
      gate_next = idle_gates;
    end else if (started) begin
      gate_next = start_gates;
    end else if (skip) begin
      gate_next = first_gates;
    end else if (advance) begin
      gate_next = next_gates;
    end else if (wrap) begin
      gate_next = first_gates;
    end else if (running) begin
      gate_next = gate_state;
    end else begin
      gate_next = idle_gates;
    end
  end

  always_comb begin
    if (armed && near) begin
      cap_bytes = byte_times(start_gap);
    end else if (calc_go) begin
      cap_bytes = 12'd127;
    end else if (calc_phase != CALC_IDLE && !armed) begin
      cap_bytes = {1'b0, floor_bytes};
    end else begin
      cap_bytes = 12'd4095;
    end
  end
  assign start_bytes = byte_times(start_left[33:3]);

  // In the cycle of a step every time left is 0, since the restart is not known yet. From the
  // next cycle the start calculation gives a safe bound.
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      front_bytes[q] = byte_times(head_valid[q] ? {18'd0, head_distance[q][15:3]} : scan_front[q][33:3]);
      if (!gate_next[q] || step_seen) begin
        left_next[q] = 12'd0;
      end else if (abort) begin
        left_next[q] = 12'd4095;
      end else if (started) begin
        left_next[q] = start_bytes;
      end else if (running && front_bytes[q] < cap_bytes) begin
        left_next[q] = front_bytes[q];
      end else begin
        left_next[q] = cap_bytes;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_open   <= 8'hFF;
      time_left   <= {QUEUES{12'd4095}};
      cycle_start <= 1'b0;
      config_done <= 1'b0;
    end else begin
      gate_open   <= gate_next;
      cycle_start <= ~abort & (started | (advance & next_cycle_start & ~wrap_open) | wrap | skip);
      config_done <= started & start_new;
      for (int q = 0; q < QUEUES; q++) begin
        time_left[12*q +: 12] <= left_next[q];
      end
    end
  end

  // A time left is exact once the scanner holds the run's end, or its front lies beyond the
  // 4095 byte times, and no pending start caps it. Any other value only bounds the time from
  // below.
  logic [QUEUES-1:0] exact_next;

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      exact_next[q] = running
                    & ~abort
                    & ~started
                    & ((head_valid[q] & (front_bytes[q] < cap_bytes))
                       | (~head_valid[q] & ~scan_front[q][33] & |scan_front[q][32:PAUSE_BIT]
                          & (cap_bytes == 12'd4095)));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_exact <= '0;
    end else begin
      time_exact <= exact_next;
    end
  end

  assign operational = running;

  // register read and acknowledge
  logic [31:0] reg_value;

  always_comb begin
    case (reg_offset)
      5'd0:    reg_value = {16'd0, idle_gates, 6'd0, config_pending, enable};
      5'd1:    reg_value = admin_base[31:0];
      5'd2:    reg_value = admin_base[63:32];
      5'd3:    reg_value = admin_cycle;
      5'd4:    reg_value = {24'd0, admin_length};
      5'd5:    reg_value = {15'd0, running, 1'b0, entry_index, gate_open};
      default: reg_value = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack   <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack <= reg_write | reg_read | (pick_host & host_write) | (read_host & ~read_write);
      if (reg_read) begin
        cfg_rdata <= reg_value;
      end else if (read_host && !read_write) begin
        cfg_rdata <= read_word;
      end else begin
        cfg_rdata <= '0;
      end
    end
  end

endmodule
