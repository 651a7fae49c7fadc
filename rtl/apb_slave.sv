// APB3 slave on pclk. Core registers are reached through a four-phase request and
// acknowledge crossing to reg_bank, while the image windows go straight to the host
// port of the image memories. Core accesses end at once with PSLVERR while the core
// is in reset, and the image windows stay open then.
module apb_slave (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        psel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        penable,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  input  logic        core_in_reset,
  output logic        cross_req,
  output logic        cross_write,
  output logic [15:2] cross_addr,
  output logic [31:0] cross_wdata,
  input  logic        cross_ack,
  input  logic        cross_err,
  input  logic [31:0] cross_rdata,
  output logic        host_en,
  output logic        host_we,
  output logic        host_image,
  output logic [8:0]  host_addr,
  output logic [31:0] host_wdata,
  input  logic [31:0] host_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    CORE_START,
    CORE_WAIT,
    IMAGE_READ_1,
    IMAGE_READ_2,
    IMAGE_READ_3,
    DONE
  } state_t;

  state_t     state;
  logic       transfer;
  logic       image_window;
  logic       local_window;
  logic       time_window;
  logic       gate_window;
  logic       list_window;
  logic       stream_window;
  logic       core_window;
  logic       ack_sync;
  logic [1:0] settle_count;
  logic       crossing_free;
  logic       core_attempt;
  logic       load_crossing;
  logic       image_start;

  // address map
  assign image_window  = paddr[15:12] == 4'h8;
  assign local_window  = (paddr[15:7] == 9'h000) && (paddr[6:5] != 2'b11);
  assign time_window   = paddr[15:5] == 11'h008;
  assign gate_window   = paddr[15:8] == 8'h02;
  assign list_window   = (paddr[15:9] == 7'h04) || (paddr[15:9] == 7'h06);
  assign stream_window = paddr[15:11] == 5'h02;
  assign core_window   = local_window || time_window || gate_window || list_window || stream_window;

  // A transfer is normally taken in its setup phase. One whose setup phase fell in the first
  // cycle after presetn is only seen in its access phase, because the reset synchronizer holds
  // the slave two edges longer than the pin, so psel alone starts a transfer from IDLE.
  assign transfer = psel && (state == IDLE);

  // acknowledge from the core
  sync_2ff u_ack_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (cross_ack),
    .q     (ack_sync)
  );

  // After presetn or an abort the crossing stays closed for three cycles. The core
  // may still take a request that was cut off there, and the wait keeps a late
  // acknowledge of it from answering the next request at any ratio of the clocks.
  assign crossing_free = !cross_req && !ack_sync && (settle_count == 2'd0);
  assign core_attempt  = (transfer && core_window) || (state == CORE_START);
  assign load_crossing = core_attempt && !core_in_reset && crossing_free;

  // Holding registers without reset. A presetn that falls while the core samples them
  // must leave address, data and direction as they were.
  always_ff @(posedge pclk) begin
    if (load_crossing) begin
      cross_write <= pwrite;
      cross_addr  <= paddr[15:2];
      cross_wdata <= pwdata;
    end
  end

  // Image memory port. These flops drive the memory pins, so they are cleared synchronously or
  // not at all, and presetn can only act on them at a pclk edge.
  assign image_start = presetn && transfer && image_window;

  always_ff @(posedge pclk) begin
    host_en <= image_start;
    if (image_start) begin
      host_we    <= pwrite;
      host_image <= paddr[11];
      host_addr  <= paddr[10:2];
      host_wdata <= pwdata;
    end
  end

  // transfer control
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      state        <= IDLE;
      cross_req    <= 1'b0;
      settle_count <= 2'd3;
      pready       <= 1'b0;
      pslverr      <= 1'b0;
      prdata       <= '0;
    end else begin
      if (settle_count != 2'd0) begin
        settle_count <= settle_count - 2'd1;
      end

      case (state)
        IDLE: begin
          if (transfer && image_window) begin
            if (pwrite) begin
              pready <= 1'b1;
              state  <= DONE;
            end else begin
              state <= IMAGE_READ_1;
            end
          end else if (transfer && (!core_window || core_in_reset)) begin
            pready  <= 1'b1;
            pslverr <= 1'b1;
            prdata  <= '0;
            state   <= DONE;
          end else if (load_crossing) begin
            cross_req <= 1'b1;
            state     <= CORE_WAIT;
          end else if (transfer) begin
            state <= CORE_START;
          end
        end

        CORE_START: begin
          if (core_in_reset) begin
            pready  <= 1'b1;
            pslverr <= 1'b1;
            prdata  <= '0;
            state   <= DONE;
          end else if (load_crossing) begin
            cross_req <= 1'b1;
            state     <= CORE_WAIT;
          end
        end

        CORE_WAIT: begin
          if (ack_sync) begin
            cross_req <= 1'b0;
            pready    <= 1'b1;
            pslverr   <= cross_err;
            prdata    <= cross_rdata;
            state     <= DONE;
          end else if (core_in_reset) begin
            cross_req    <= 1'b0;
            settle_count <= 2'd3;
            pready       <= 1'b1;
            pslverr      <= 1'b1;
            prdata       <= '0;
            state        <= DONE;
          end
        end

        // memory access, capture in ldi_control, then prdata
        IMAGE_READ_1: begin
          state <= IMAGE_READ_2;
        end

        IMAGE_READ_2: begin
          state <= IMAGE_READ_3;
        end

        IMAGE_READ_3: begin
          prdata <= host_rdata;
          pready <= 1'b1;
          state  <= DONE;
        end

        DONE: begin
          pready  <= 1'b0;
          pslverr <= 1'b0;
          state   <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
