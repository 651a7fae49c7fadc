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

  // cut-through of the arriving frame
  logic [7:0] cut_fit;
  logic       cut_go;

  always_comb begin
    for (int q = 0; q < 8; q++) begin
      cut_fit[q] = ({1'b0, arrival_max_len} + 12'd8) <= {1'b0, time_left[11*q +: 11]};
    end
  end

  assign cut_go = arrival_valid && arrival_cyclic && cut_through_en && cut_free && line_free
              && gate_open[arrival_queue] && cut_fit[arrival_queue] && !queue_busy[arrival_queue]
              && (idle_count >= CUT_IDLE);

  // guard band and strict priority
  logic [7:0] eligible;
  logic       open_fit;
  logic       late_fit;
  logic       pick_valid;
  logic [2:0] pick;
  logic       pick_late;
  logic       late_go;
  logic       stored_go;

  assign open_fit = open_valid && gate_open[open_queue]
                 && (open_need <= {1'b0, time_left[11*open_queue +: 11]});
  assign late_fit = late_valid && cut_through_en && gate_open[late_queue]
                 && (late_need <= {1'b0, time_left[11*late_queue +: 11]});

  always_comb begin
    for (int q = 0; q < 8; q++) begin
      eligible[q] = (head_valid[q] && gate_open[q] && (head_need[12*q +: 12] <= {1'b0, time_left[11*q +: 11]}))
                 || (open_fit && (open_queue == 3'(q)))
                 || (late_fit && (late_queue == 3'(q)));
    end
  end

  always_comb begin
    pick_valid = 1'b0;
    pick       = 3'd0;
    for (int q = 0; q < 8; q++) begin
      if (eligible[q]) begin
        pick_valid = 1'b1;
        pick       = 3'(q);
      end
    end
  end

  assign pick_late = late_fit && (late_queue == pick);
  assign late_go   = pick_valid && pick_late && line_free && !arrival_valid && (idle_count >= CUT_IDLE);
  assign stored_go = pick_valid && !pick_late && line_free && !arrival_valid && reader_idle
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
