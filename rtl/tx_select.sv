// Transmission selection and the cut-through decision of one egress port.
// An arriving cyclic frame is cut through when its gate is open, its queue holds nothing, its
// stream maximum fits before the gate closes and the line can take it after a gap of 8 bytes.
// Otherwise the open queues whose head frame fits are picked by strict priority (queue 7 first).
// A cyclic frame still held whole in the cut-through buffer is started from there (late start).
// Stored frames start STORED_LEAD cycles after their pick so that the buffer read can run ahead.
module tx_select #(
  parameter int STORED_LEAD = 6
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [7:0]  gate_open,
  input  logic [87:0] time_left,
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
  input  logic        late_valid,
  input  logic [2:0]  late_queue,
  input  logic [11:0] late_need,
  input  logic        reader_idle,
  input  logic        sel_reject,

  input  logic        tx_busy,
  input  logic [3:0]  idle_count,

  output logic        cut_start,
  output logic        late_start,
  output logic        sel_start,
  output logic [2:0]  sel_queue,
  output logic        tx_start
);

  // A start flop set after cycle t puts the first preamble byte on the pins two edges later,
  // so the gap at the pins is idle_count + 2 for a direct start and + STORED_LEAD + 2 otherwise.
  localparam logic [3:0] CUT_IDLE    = 4'd6;
  localparam logic [3:0] STORED_IDLE = 4'(10 - STORED_LEAD);

  logic [2:0] lead_count;
  logic       own_busy;
  logic       line_free;

  assign own_busy  = cut_start || late_start || sel_start || tx_start || (lead_count != 3'd0);
  assign line_free = !tx_busy && !own_busy;

  // Fits are registered from the previous cycle's time_left, which falls by one byte time per
  // cycle while a gate stays open, so each need is compared with one byte time to spare. A fit
  // holds only if the gate was open in both cycles. A gate that closes blocks at once, and one
  // that opens is used a cycle later, because time_left before the opening means nothing.

  // room for a cut-through frame
  logic [11:0] cut_room [8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int q = 0; q < 8; q++) begin
        cut_room[q] <= 12'hFFF;
      end
    end else begin
      for (int q = 0; q < 8; q++) begin
        cut_room[q] <= gate_open[q] ? {1'b0, time_left[11*q +: 11]} - 12'd9 : 12'hFFF;
      end
    end
  end

  // fits of the stored heads and of the open or late frame
  logic [7:0] head_fit;
  logic [7:0] open_fit;
  logic [7:0] late_fit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_fit <= 8'd0;
      open_fit <= 8'd0;
      late_fit <= 8'd0;
    end else begin
      for (int q = 0; q < 8; q++) begin
        head_fit[q] <= gate_open[q] && (head_need[12*q +: 12] < {1'b0, time_left[11*q +: 11]});
        open_fit[q] <= gate_open[q] && open_valid && (open_queue == 3'(q))
                    && (open_need < {1'b0, time_left[11*q +: 11]});
        late_fit[q] <= gate_open[q] && late_valid && cut_through_en && (late_queue == 3'(q))
                    && (late_need < {1'b0, time_left[11*q +: 11]});
      end
    end
  end

  // cut-through of the arriving frame
  logic [7:0] cut_fit;
  logic [7:0] cut_open;
  logic       cut_go;

  always_comb begin
    for (int q = 0; q < 8; q++) begin
      cut_fit[q] = !cut_room[q][11] && (arrival_max_len <= cut_room[q][10:0]);
    end
  end

  assign cut_open = gate_open & cut_fit & ~queue_busy;
  assign cut_go   = arrival_valid && arrival_cyclic && cut_through_en && cut_free && line_free
                 && cut_open[arrival_queue] && (idle_count >= CUT_IDLE);

  // guard band and strict priority
  logic [7:0] stored_ready;
  logic       stored_valid;
  logic [2:0] pick;
  logic [7:0] above_late;
  logic       pick_late;
  logic       late_go;
  logic       stored_go;

  assign stored_ready = gate_open & ((head_fit & head_valid) | (open_fit & {8{open_valid}}));

  assign stored_valid = |stored_ready;
  assign pick[2]      = |stored_ready[7:4];
  assign pick[1]      = pick[2] ? |stored_ready[7:6] : |stored_ready[3:2];
  assign pick[0]      = pick[2] ? (pick[1] ? stored_ready[7] : stored_ready[5])
                                : (pick[1] ? stored_ready[3] : stored_ready[1]);

  // The late frame sits on one queue and wins unless a stored frame of a higher queue is ready.
  // late_valid is taken last because it comes from the buffer fill of this cycle.
  always_comb begin
    for (int q = 0; q < 8; q++) begin
      above_late[q] = 3'(q) > late_queue;
    end
  end

  assign pick_late = late_valid && |(gate_open & late_fit) && !(|(stored_ready & above_late));
  assign late_go   = pick_late && line_free && !arrival_valid && (idle_count >= CUT_IDLE);
  assign stored_go = stored_valid && !pick_late && line_free && !arrival_valid && reader_idle
                  && (idle_count >= STORED_IDLE);

  // start pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cut_start  <= 1'b0;
      late_start <= 1'b0;
      sel_start  <= 1'b0;
      sel_queue  <= 3'd0;
      tx_start   <= 1'b0;
      lead_count <= 3'd0;
    end else begin
      cut_start  <= cut_go;
      late_start <= late_go;
      sel_start  <= stored_go;
      tx_start   <= cut_go || late_go || ((lead_count == 3'd1) && !sel_reject);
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
