// Transmission selection and the cut-through decision of one egress port.
// An arriving cyclic frame is cut through when its gate is open, its queue holds nothing, its
// stream maximum fits before the gate closes and the line can take it after a gap of 8 bytes.
// Otherwise it is stored and leaves as a stored frame, so a cut-through start is always at the
// fixed latency.
// The open queues whose head frame fits are picked by strict priority (queue 7 first).
// A stored cyclic frame is read while still being written (open frame) only with cut-through on.
// Stored frames start STORED_LEAD cycles after their pick so that the buffer read can run ahead.
module tx_select #(
  parameter int STORED_LEAD = 6
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [7:0]  gate_open,
  input  logic [95:0] time_left,
  input  logic        cut_through_en,

  input  logic        arrival_valid,
  input  logic        arrival_cyclic,
  input  logic [2:0]  arrival_queue,
  input  logic [10:0] arrival_max_len,
  input  logic        cut_free,
  input  logic [7:0]  queue_busy,

  input  logic [7:0]  head_valid,
  input  logic [95:0] head_need,
  input  logic        open_valid,
  input  logic [2:0]  open_queue,
  input  logic [11:0] open_need,
  input  logic        reader_idle,
  input  logic        sel_reject,

  input  logic        tx_busy,
  input  logic [3:0]  idle_count,

  output logic        cut_start,
  output logic        sel_start,
  output logic [2:0]  sel_queue,
  output logic        tx_start,
  output logic [7:0]  head_fit
);

  // A start flop set after cycle t puts the first preamble byte on the pins two edges later,
  // so the gap at the pins is idle_count + 2 for a direct start and + STORED_LEAD + 2 otherwise.
  localparam logic [3:0] CUT_IDLE    = 4'd6;
  localparam logic [3:0] STORED_IDLE = 4'(10 - STORED_LEAD);

  logic [2:0] lead_count;
  logic       own_busy;
  logic       line_free;

  assign own_busy  = cut_start || sel_start || tx_start || (lead_count != 3'd0);
  assign line_free = !tx_busy && !own_busy;

  // Fits are registered from the previous cycle's time_left, so every need is compared with two
  // byte times to spare (need + 2 <= time_left). time_left falls by one byte time a cycle at the
  // nominal rate, but by two now and then when the time increment is above 8 ns. A fit holds
  // only if the gate was open in both cycles. A gate that closes blocks at once, and one that
  // opens is used a cycle later, because time_left before the opening means nothing.

  // room for a cut-through frame
  logic [12:0] cut_room [8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int q = 0; q < 8; q++) begin
        cut_room[q] <= 13'h1FFF;
      end
    end else begin
      for (int q = 0; q < 8; q++) begin
        cut_room[q] <= gate_open[q] ? {1'b0, time_left[12*q +: 12]} - 13'd10 : 13'h1FFF;
      end
    end
  end

  // fits of the stored heads and of the open frame
  logic [7:0] open_fit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_fit <= 8'd0;
      open_fit <= 8'd0;
    end else begin
      for (int q = 0; q < 8; q++) begin
        head_fit[q] <= gate_open[q] && (head_need[12*q +: 12] + 12'd2 <= time_left[12*q +: 12]);
        open_fit[q] <= gate_open[q] && open_valid && cut_through_en && (open_queue == 3'(q))
                    && (open_need + 12'd2 <= time_left[12*q +: 12]);
      end
    end
  end

  // cut-through of the arriving frame
  logic [7:0] cut_fit;
  logic [7:0] cut_open;
  logic       cut_go;

  always_comb begin
    for (int q = 0; q < 8; q++) begin
      cut_fit[q] = !cut_room[q][12] && ({1'b0, arrival_max_len} <= cut_room[q][11:0]);
    end
  end

  assign cut_open = gate_open & cut_fit & ~queue_busy;
  assign cut_go   = arrival_valid && arrival_cyclic && cut_through_en && cut_free && line_free
                 && cut_open[arrival_queue] && (idle_count >= CUT_IDLE);

  // guard band and strict priority
  logic [7:0] stored_ready;
  logic       stored_valid;
  logic [2:0] pick;
  logic       stored_go;

  assign stored_ready = gate_open & ((head_fit & head_valid) | (open_fit & {8{open_valid}}));

  assign stored_valid = |stored_ready;
  assign pick[2]      = |stored_ready[7:4];
  assign pick[1]      = pick[2] ? |stored_ready[7:6] : |stored_ready[3:2];
  assign pick[0]      = pick[2] ? (pick[1] ? stored_ready[7] : stored_ready[5])
                                : (pick[1] ? stored_ready[3] : stored_ready[1]);

  assign stored_go = stored_valid && line_free && !arrival_valid && reader_idle
                  && (idle_count >= STORED_IDLE);

  // start pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cut_start  <= 1'b0;
      sel_start  <= 1'b0;
      sel_queue  <= 3'd0;
      tx_start   <= 1'b0;
      lead_count <= 3'd0;
    end else begin
      cut_start  <= cut_go;
      sel_start  <= stored_go;
      tx_start   <= cut_go || ((lead_count == 3'd1) && !sel_reject);
      if (stored_go) begin
        sel_queue  <= pick;
        lead_count <= 3'(STORED_LEAD);
      end else if (sel_reject) begin
        lead_count <= 3'd0;
      end else if (lead_count != 3'd0) begin
        lead_count <= lead_count - 3'd1;
      end
    end
  end

endmodule
