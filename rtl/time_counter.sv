// Synchronized time, residence counter and the time bus to both ports
//
// The time advances by TIME_INCR_NS.TIME_INCR_FRAC every cycle. The fraction runs one cycle
// ahead so that its carry into the nanoseconds comes from a flop, and the upper 32 bits of the
// nanoseconds are selected between a held and a pre-incremented copy by the carry of the lower
// half. A host step is added in two cycles beside the running count and then loaded whole,
// so the time bus never shows a half-stepped value.
module time_counter (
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
  output logic [63:0] time_ns_a,
  output logic [63:0] time_ns_b,
  output logic [31:0] res_ns_a,
  output logic [31:0] res_ns_b,
  output logic        time_step_a,
  output logic        time_step_b
);

  localparam logic [2:0] REG_NS_LOW     = 3'd0;
  localparam logic [2:0] REG_NS_HIGH    = 3'd1;
  localparam logic [2:0] REG_FRAC       = 3'd2;
  localparam logic [2:0] REG_INCR_NS    = 3'd3;
  localparam logic [2:0] REG_INCR_FRAC  = 3'd4;
  localparam logic [2:0] REG_STEP_LOW   = 3'd5;
  localparam logic [2:0] REG_STEP_HIGH  = 3'd6;
  localparam logic [2:0] REG_RES_NS     = 3'd7;

  // register decode
  logic       reg_hit;
  logic [2:0] reg_offset;
  logic       reg_write;
  logic       reg_read;

  assign reg_hit    = cfg_addr[15:5] == 11'h008;
  assign reg_offset = cfg_addr[4:2];
  assign reg_write  = cfg_wr & reg_hit;
  assign reg_read   = cfg_rd & reg_hit;

  // rate
  logic [3:0]  incr_ns;
  logic [31:0] incr_frac;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      incr_ns   <= 4'd8;
      incr_frac <= '0;
    end else if (reg_write) begin
      if (reg_offset == REG_INCR_NS) begin
        incr_ns <= cfg_wdata[3:0];
      end
      if (reg_offset == REG_INCR_FRAC) begin
        incr_frac <= cfg_wdata;
      end
    end
  end

  // fraction, one cycle ahead
  logic [31:0] frac_ahead;
  logic        frac_carry;
  logic [31:0] frac_now;
  logic [32:0] frac_sum;

  assign frac_sum = {1'b0, frac_ahead} + {1'b0, incr_frac};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frac_ahead <= '0;
      frac_carry <= 1'b0;
      frac_now   <= '0;
    end else begin
      frac_ahead <= frac_sum[31:0];
      frac_carry <= frac_sum[32];
      frac_now   <= frac_ahead;
    end
  end

  // nanoseconds added this cycle
  logic [4:0] ns_add;

  assign ns_add = {1'b0, incr_ns} + {4'd0, frac_carry};

  // step registers
  logic        step_high_load;
  logic        step_low_load;
  logic        step_high_clk;
  logic        step_low_clk;
  logic [31:0] step_high;
  logic [31:0] step_low;
  logic        step_request;

  assign step_high_load = reg_write & (reg_offset == REG_STEP_HIGH);
  assign step_low_load  = reg_write & (reg_offset == REG_STEP_LOW);

  clock_gate u_step_high_gate (
    .clk     (clk),
    .enable  (step_high_load),
    .scan_en (scan_en),
    .gclk    (step_high_clk)
  );

  clock_gate u_step_low_gate (
    .clk     (clk),
    .enable  (step_low_load),
    .scan_en (scan_en),
    .gclk    (step_low_clk)
  );

  always_ff @(posedge step_high_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_high <= '0;
    end else begin
      step_high <= cfg_wdata;
    end
  end

  always_ff @(posedge step_low_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_low <= '0;
    end else begin
      step_low <= cfg_wdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_request <= 1'b0;
    end else begin
      step_request <= step_low_load;
    end
  end

  // step, first cycle: both halves of time + step from the same count
  logic [31:0] ns_low;
  logic [31:0] ns_high;
  logic [31:0] ns_high_plus;
  logic        step_sum_clk;
  logic [32:0] step_low_sum;
  logic [31:0] step_high_sum;
  logic [4:0]  step_first_add;
  logic        step_apply;

  clock_gate u_step_sum_gate (
    .clk     (clk),
    .enable  (step_request),
    .scan_en (scan_en),
    .gclk    (step_sum_clk)
  );

  always_ff @(posedge step_sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_low_sum   <= '0;
      step_high_sum  <= '0;
      step_first_add <= '0;
    end else begin
      step_low_sum   <= {1'b0, ns_low} + {1'b0, step_low};
      step_high_sum  <= ns_high + step_high;
      step_first_add <= ns_add;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_apply <= 1'b0;
    end else begin
      step_apply <= step_request;
    end
  end

  // step, second cycle: add both cycles' increments, pick the upper half by the carries
  logic [5:0]  step_adds;
  logic [32:0] step_low_final;
  logic [1:0]  step_carries;
  logic [31:0] step_high_plus1;
  logic [31:0] step_high_plus2;
  logic [31:0] step_high_plus3;
  logic [31:0] step_high_final;
  logic [31:0] step_high_final_plus;

  assign step_adds       = {1'b0, step_first_add} + {1'b0, ns_add};
  assign step_low_final  = {1'b0, step_low_sum[31:0]} + {27'd0, step_adds};
  assign step_carries    = {1'b0, step_low_sum[32]} + {1'b0, step_low_final[32]};
  assign step_high_plus1 = step_high_sum + 32'd1;
  assign step_high_plus2 = step_high_sum + 32'd2;
  assign step_high_plus3 = step_high_sum + 32'd3;

  always_comb begin
    case (step_carries)
      2'd0: begin
        step_high_final      = step_high_sum;
        step_high_final_plus = step_high_plus1;
      end
      2'd1: begin
        step_high_final      = step_high_plus1;
        step_high_final_plus = step_high_plus2;
      end
      default: begin
        step_high_final      = step_high_plus2;
        step_high_final_plus = step_high_plus3;
      end
    endcase
  end

  // time count
  logic [32:0] low_sum;
  logic        stepped;

  assign low_sum = {1'b0, ns_low} + {28'd0, ns_add};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ns_low       <= '0;
      ns_high      <= '0;
      ns_high_plus <= 32'd1;
      stepped      <= 1'b0;
    end else if (step_apply) begin
      ns_low       <= step_low_final[31:0];
      ns_high      <= step_high_final;
      ns_high_plus <= step_high_final_plus;
      stepped      <= 1'b1;
    end else begin
      ns_low  <= low_sum[31:0];
      stepped <= 1'b0;
      if (low_sum[32]) begin
        ns_high      <= ns_high_plus;
        ns_high_plus <= ns_high_plus + 32'd1;
      end
    end
  end

  // residence count, never stepped
  logic [31:0] res_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_count <= '0;
    end else begin
      res_count <= res_count + {27'd0, ns_add};
    end
  end

  // snapshot taken by a read of TIME_NS_LO
  logic        snapshot_load;
  logic        snapshot_clk;
  logic [31:0] snapshot_high;
  logic [31:0] snapshot_frac;

  assign snapshot_load = reg_read & (reg_offset == REG_NS_LOW);

  clock_gate u_snapshot_gate (
    .clk     (clk),
    .enable  (snapshot_load),
    .scan_en (scan_en),
    .gclk    (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_high <= '0;
      snapshot_frac <= '0;
    end else begin
      snapshot_high <= ns_high;
      snapshot_frac <= frac_now;
    end
  end

  // register read
  logic [31:0] read_value;

  always_comb begin
    case (reg_offset)
      REG_NS_LOW:    read_value = ns_low;
      REG_NS_HIGH:   read_value = snapshot_high;
      REG_FRAC:      read_value = snapshot_frac;
      REG_INCR_NS:   read_value = {28'd0, incr_ns};
      REG_INCR_FRAC: read_value = incr_frac;
      REG_STEP_HIGH: read_value = step_high;
      REG_RES_NS:    read_value = res_count;
      default:       read_value = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack   <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack   <= reg_write | reg_read;
      cfg_rdata <= reg_read ? read_value : 32'd0;
    end
  end

  // time bus, two stages to each port
  logic [63:0] time_stage_a;
  logic [63:0] time_stage_b;
  logic [31:0] res_stage_a;
  logic [31:0] res_stage_b;
  logic        step_stage_a;
  logic        step_stage_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_stage_a <= '0;
      time_stage_b <= '0;
      res_stage_a  <= '0;
      res_stage_b  <= '0;
      step_stage_a <= 1'b0;
      step_stage_b <= 1'b0;
      time_ns_a    <= '0;
      time_ns_b    <= '0;
      res_ns_a     <= '0;
      res_ns_b     <= '0;
      time_step_a  <= 1'b0;
      time_step_b  <= 1'b0;
    end else begin
      time_stage_a <= {ns_high, ns_low};
      time_stage_b <= {ns_high, ns_low};
      res_stage_a  <= res_count;
      res_stage_b  <= res_count;
      step_stage_a <= stepped;
      step_stage_b <= stepped;
      time_ns_a    <= time_stage_a;
      time_ns_b    <= time_stage_b;
      res_ns_a     <= res_stage_a;
      res_ns_b     <= res_stage_b;
      time_step_a  <= step_stage_a;
      time_step_b  <= step_stage_b;
    end
  end

endmodule
