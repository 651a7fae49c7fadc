// Transmit back end: beats to bytes, preamble, gap and the output flops at the pins
module tx_backend (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        tx_start,
  input  logic        beat_valid,
  input  logic [31:0] beat_data,
  input  logic [1:0]  beat_count,
  input  logic        beat_last,
  input  logic        beat_er,
  output logic        beat_take,
  output logic        beat_due,

  output logic        busy,
  output logic [3:0]  idle_count,
  output logic        frame_sent,

  output logic [7:0]  tx_data,
  output logic        tx_en,
  output logic        tx_er
);

  logic        start_delay;
  logic        preamble;
  logic [2:0]  preamble_count;
  logic        sending;
  logic [31:0] shift;
  logic [2:0]  bytes_left;
  logic        shift_last;
  logic        shift_er;
  logic        last_byte;

  // beat hand-over
  assign last_byte = sending && (bytes_left == 3'd1);
  assign beat_take = (preamble && (preamble_count == 3'd7)) || (last_byte && !shift_last);

  assign beat_due = (preamble && (preamble_count == 3'd6))
                 || (sending && (bytes_left == 3'd2) && !shift_last)
                 || (beat_take && beat_valid && (beat_count == 2'd0) && !beat_last);

  assign busy = start_delay || preamble || sending;

  // frame sequencing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_delay    <= 1'b0;
      preamble       <= 1'b0;
      preamble_count <= 3'd0;
      sending        <= 1'b0;
      shift          <= 32'd0;
      bytes_left     <= 3'd0;
      shift_last     <= 1'b0;
      shift_er       <= 1'b0;
      frame_sent     <= 1'b0;
    end else begin
      start_delay <= tx_start;
      frame_sent  <= 1'b0;

      if (start_delay) begin
        preamble       <= 1'b1;
        preamble_count <= 3'd1;
      end else if (preamble) begin
        preamble_count <= preamble_count + 3'd1;
        if (preamble_count == 3'd7) begin
          preamble <= 1'b0;
        end
      end

      if (beat_take) begin
        sending    <= beat_valid;
        shift      <= beat_data;
        bytes_left <= {1'b0, beat_count} + 3'd1;
        shift_last <= beat_last;
        shift_er   <= beat_er;
      end else if (sending) begin
        shift      <= {8'd0, shift[31:8]};
        bytes_left <= bytes_left - 3'd1;
        if (last_byte) begin
          sending    <= 1'b0;
          frame_sent <= 1'b1;
        end
      end
    end
  end

  // gap since the last byte on the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_count <= 4'hF;
    end else if (start_delay || preamble || sending) begin
      idle_count <= 4'd0;
    end else if (idle_count != 4'hF) begin
      idle_count <= idle_count + 4'd1;
    end
  end

  // output flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_data <= 8'd0;
      tx_en   <= 1'b0;
      tx_er   <= 1'b0;
    end else if (start_delay || (preamble && (preamble_count != 3'd7))) begin
      tx_data <= 8'h55;
      tx_en   <= 1'b1;
      tx_er   <= 1'b0;
    end else if (preamble) begin
      tx_data <= 8'hD5;
      tx_en   <= 1'b1;
      tx_er   <= 1'b0;
    end else if (sending) begin
      tx_data <= shift[7:0];
      tx_en   <= 1'b1;
      tx_er   <= shift_er;
    end else begin
      tx_data <= 8'd0;
      tx_en   <= 1'b0;
      tx_er   <= 1'b0;
    end
  end

endmodule
