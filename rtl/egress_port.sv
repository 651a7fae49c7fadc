// Egress side of one port: queue manager, transmission selection, rewrite and transmit back end
module egress_port #(
  parameter int RX_STAMP_LAG = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        fs_valid,
  input  logic        fs_sof,
  input  logic        fs_eof,
  input  logic [1:0]  fs_nbytes,
  input  logic        fs_err,
  input  logic [31:0] fs_data,

  input  logic [7:0]  gate_open,
  input  logic [95:0] time_left,
  input  logic [7:0]  time_exact,
  input  logic        cycle_start,
  input  logic        operational,
  input  logic        list_start,
  output logic [7:0]  queue_busy,
  input  logic [31:0] res_ns,
  input  logic        cut_through_en,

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
  output logic        ldi_good,

  output logic        frame_sent,
  output logic        frame_drop,

  output logic [7:0]  tx_data,
  output logic        tx_en,
  output logic        tx_er
);

  logic        arrival_valid;
  logic        arrival_cyclic;
  logic [2:0]  arrival_queue;
  logic [10:0] arrival_max_len;
  logic        cut_free;
  logic [7:0]  head_valid;
  logic [95:0] head_need;
  logic        open_valid;
  logic [2:0]  open_queue;
  logic [11:0] open_need;
  logic        reader_idle;
  logic        cut_start;
  logic        sel_start;
  logic [2:0]  sel_queue;
  logic        sel_reject;
  logic        tx_start;
  logic [7:0]  head_fit;

  logic        src_valid;
  logic        src_sof;
  logic        src_eof;
  logic [1:0]  src_nbytes;
  logic        src_err;
  logic [31:0] src_data;
  logic        src_ready;
  logic        src_abort;

  logic        beat_valid;
  logic [31:0] beat_data;
  logic [1:0]  beat_count;
  logic        beat_last;
  logic        beat_er;
  logic        beat_take;
  logic        beat_due;
  logic        tx_busy;
  logic [3:0]  idle_count;

  queue_manager u_queue_manager (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .fs_valid    (fs_valid),
    .fs_sof      (fs_sof),
    .fs_eof      (fs_eof),
    .fs_nbytes   (fs_nbytes),
    .fs_err      (fs_err),
    .fs_data     (fs_data),
    .arrival_valid   (arrival_valid),
    .arrival_cyclic  (arrival_cyclic),
    .arrival_queue   (arrival_queue),
    .arrival_max_len (arrival_max_len),
    .cut_free     (cut_free),
    .queue_busy      (queue_busy),
    .head_valid  (head_valid),
    .head_need   (head_need),
    .open_valid  (open_valid),
    .open_queue  (open_queue),
    .open_need   (open_need),
    .reader_idle (reader_idle),
    .cut_start    (cut_start),
    .sel_start   (sel_start),
    .sel_queue   (sel_queue),
    .sel_reject  (sel_reject),
    .src_valid   (src_valid),
    .src_sof     (src_sof),
    .src_eof     (src_eof),
    .src_nbytes  (src_nbytes),
    .src_err     (src_err),
    .src_data    (src_data),
    .src_ready   (src_ready),
    .src_abort   (src_abort),
    .cycle_start (cycle_start),
    .operational (operational),
    .list_start  (list_start),
    .gate_open   (gate_open),
    .head_fit    (head_fit),
    .time_exact  (time_exact),
    .frame_drop  (frame_drop)
  );

  tx_select u_tx_select (
    .clk            (clk),
    .rst_n          (rst_n),
    .gate_open      (gate_open),
    .time_left      (time_left),
    .cut_through_en (cut_through_en),
    .arrival_valid      (arrival_valid),
    .arrival_cyclic     (arrival_cyclic),
    .arrival_queue      (arrival_queue),
    .arrival_max_len    (arrival_max_len),
    .cut_free        (cut_free),
    .queue_busy         (queue_busy),
    .head_valid     (head_valid),
    .head_need      (head_need),
    .open_valid     (open_valid),
    .open_queue     (open_queue),
    .open_need      (open_need),
    .reader_idle    (reader_idle),
    .sel_reject     (sel_reject),
    .tx_busy        (tx_busy),
    .idle_count     (idle_count),
    .cut_start       (cut_start),
    .sel_start      (sel_start),
    .sel_queue      (sel_queue),
    .tx_start       (tx_start),
    .head_fit       (head_fit)
  );

  rewrite_unit #(
    .RX_STAMP_LAG (RX_STAMP_LAG)
  ) u_rewrite_unit (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .src_valid   (src_valid),
    .src_sof     (src_sof),
    .src_eof     (src_eof),
    .src_nbytes  (src_nbytes),
    .src_err     (src_err),
    .src_data    (src_data),
    .src_ready   (src_ready),
    .src_abort   (src_abort),
    .tx_start    (tx_start),
    .res_ns      (res_ns),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .beat_count  (beat_count),
    .beat_last   (beat_last),
    .beat_er     (beat_er),
    .beat_take   (beat_take),
    .beat_due    (beat_due),
    .ldi_start   (ldi_start),
    .ldi_stream  (ldi_stream),
    .ldi_rd      (ldi_rd),
    .ldi_rd_addr (ldi_rd_addr),
    .ldi_rd_data (ldi_rd_data),
    .ldi_active  (ldi_active),
    .ldi_wr      (ldi_wr),
    .ldi_wr_addr (ldi_wr_addr),
    .ldi_wr_data (ldi_wr_data),
    .ldi_end     (ldi_end),
    .ldi_good    (ldi_good)
  );

  tx_backend u_tx_backend (
    .clk        (clk),
    .rst_n      (rst_n),
    .tx_start   (tx_start),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .beat_count (beat_count),
    .beat_last  (beat_last),
    .beat_er    (beat_er),
    .beat_take  (beat_take),
    .beat_due   (beat_due),
    .busy       (tx_busy),
    .idle_count (idle_count),
    .frame_sent (frame_sent),
    .tx_data    (tx_data),
    .tx_en      (tx_en),
    .tx_er      (tx_er)
  );

endmodule
