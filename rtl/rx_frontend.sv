// Receive front end on the PHY clock: frame bytes to 32-bit FIFO beats.
// After a reset nothing is taken until rx_dv has been low. A frame starts after
// the 0xD5 delimiter, and its bytes are packed first-in-low into beats, each
// written one cycle after its last byte, with the FCS residue and any rx_er or
// overflow on the last one. Ahead of the frame a mark word every fourth byte
// shows the core's watchdog that reception is running, and an end mark closes a
// reception that brought no frame byte.
module rx_frontend (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [7:0]  rx_data,
  input  logic        rx_dv,
  input  logic        rx_er,

  input  logic        wr_full,
  output logic        wr_valid,
  output logic [31:0] wr_data,
  output logic        wr_sof,
  output logic        wr_eof,
  output logic [1:0]  wr_nbytes,
  output logic        wr_err
);

  // reflected CRC-32 register value after a frame and its own good FCS
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;
  localparam logic [31:0] CRC_POLY    = 32'hEDB88320;
  localparam logic [7:0]  SFD         = 8'hD5;

  logic [7:0]  pin_data;
  logic        pin_dv;
  logic        pin_er;

  logic        armed;
  logic        receiving;
  logic        in_frame;
  logic        first_beat;
  logic [1:0]  byte_count;
  logic        beat_full;
  logic [31:0] beat;
  logic [31:0] crc;
  logic [31:0] crc_next;
  logic        er_seen;
  logic        overflow;
  logic        line_byte;
  logic        frame_byte;
  logic        frame_start;
  logic        frame_end;
  logic        line_end;
  logic        mark;
  logic        frame_word;

  function automatic logic [31:0] crc_byte(input logic [31:0] crc_in, input logic [7:0] data);
    logic [31:0] value;
    value = crc_in;
    for (int i = 0; i < 8; i++) begin
      value = (value[0] ^ data[i]) ? ((value >> 1) ^ CRC_POLY) : (value >> 1);
    end
    return value;
  endfunction

  // pin capture
  // pin_dv resets high, so that only a sampled low can arm the delimiter search.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_data <= '0;
      pin_dv   <= 1'b1;
      pin_er   <= 1'b0;
    end else begin
      pin_data <= rx_data;
      pin_dv   <= rx_dv;
      pin_er   <= rx_er;
    end
  end

  assign line_byte   = armed && pin_dv;
  assign frame_byte  = in_frame && pin_dv;
  assign frame_start = line_byte && !in_frame && pin_data == SFD;
  assign frame_end   = in_frame && !pin_dv;
  assign line_end    = receiving && !pin_dv;
  assign crc_next    = crc_byte(crc, pin_data);

  // arming after reset, and the last cycle's rx_dv once armed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed     <= 1'b0;
      receiving <= 1'b0;
    end else begin
      if (!pin_dv) begin
        armed <= 1'b1;
      end
      receiving <= line_byte;
    end
  end

  // delimiter search and frame state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
    end else if (frame_end) begin
      in_frame <= 1'b0;
    end else if (frame_start) begin
      in_frame <= 1'b1;
    end
  end

  // beat packing, and the byte count ahead of the frame that paces the marks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat       <= '0;
      byte_count <= '0;
      beat_full  <= 1'b0;
    end else if (frame_byte) begin
      for (int index = 0; index < 4; index++) begin
        if (byte_count == 2'(index)) begin
          beat[8*index +: 8] <= pin_data;
        end
      end
      byte_count <= byte_count + 1'b1;
      beat_full  <= (byte_count == 2'd3);
    end else if (line_byte && !frame_start) begin
      byte_count <= byte_count + 1'b1;
      beat_full  <= 1'b0;
    end else begin
      byte_count <= '0;
      beat_full  <= 1'b0;
    end
  end

  // FCS and error status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc      <= '1;
      er_seen  <= 1'b0;
      overflow <= 1'b0;
    end else if (!in_frame) begin
      crc      <= '1;
      er_seen  <= 1'b0;
      overflow <= 1'b0;
    end else begin
      if (pin_dv) begin
        crc <= crc_next;
      end
      if (pin_dv && pin_er) begin
        er_seen <= 1'b1;
      end
      if (wr_valid && wr_full) begin
        overflow <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_beat <= 1'b0;
    end else if (!in_frame) begin
      first_beat <= 1'b1;
    end else if (wr_valid) begin
      first_beat <= 1'b0;
    end
  end

  // FIFO write
  // A mark is a word without frame bytes: err set, sof clear, and eof set when
  // it ends the reception.
  assign mark       = line_byte && !in_frame && byte_count == 2'd0;
  assign frame_word = in_frame && (beat_full || byte_count != 2'd0);

  assign wr_valid  = beat_full || mark || line_end;
  assign wr_data   = beat;
  assign wr_sof    = first_beat && frame_word;
  assign wr_eof    = line_end;
  assign wr_nbytes = beat_full ? 2'd3 : byte_count - 1'b1;
  assign wr_err    = !frame_word || (frame_end && (crc != CRC_RESIDUE || er_seen || overflow));

endmodule
