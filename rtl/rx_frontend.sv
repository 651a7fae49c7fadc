// Receive front end on the PHY clock: frame bytes to 32-bit FIFO beats.
// The pins are captured at once, the frame starts after the 0xD5 delimiter, and
// bytes are packed first-in-low into a beat register. A full beat is written one
// cycle after its last byte, once rx_dv shows whether it also ends the frame,
// and the FCS residue and any rx_er or overflow go with the end of frame.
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

  logic        in_frame;
  logic        first_beat;
  logic [1:0]  byte_count;
  logic        beat_full;
  logic [31:0] beat;
  logic [31:0] crc;
  logic [31:0] crc_next;
  logic        er_seen;
  logic        overflow;
  logic        frame_byte;
  logic        frame_end;

  function automatic logic [31:0] crc_byte(input logic [31:0] crc_in, input logic [7:0] data);
    logic [31:0] value;
    value = crc_in;
    for (int i = 0; i < 8; i++) begin
      value = (value[0] ^ data[i]) ? ((value >> 1) ^ CRC_POLY) : (value >> 1);
    end
    return value;
  endfunction

  // pin capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_data <= '0;
      pin_dv   <= 1'b0;
      pin_er   <= 1'b0;
    end else begin
      pin_data <= rx_data;
      pin_dv   <= rx_dv;
      pin_er   <= rx_er;
    end
  end

  assign frame_byte = in_frame && pin_dv;
  assign frame_end  = in_frame && !pin_dv;
  assign crc_next   = crc_byte(crc, pin_data);

  // delimiter search and frame state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
    end else if (frame_end) begin
      in_frame <= 1'b0;
    end else if (!in_frame && pin_dv && pin_data == SFD) begin
      in_frame <= 1'b1;
    end
  end

  // beat packing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat       <= '0;
      byte_count <= '0;
      beat_full  <= 1'b0;
    end else if (frame_byte) begin
      beat[8*byte_count +: 8] <= pin_data;
      byte_count              <= byte_count + 1'b1;
      beat_full               <= (byte_count == 2'd3);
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
  assign wr_valid  = beat_full || (frame_end && byte_count != 2'd0);
  assign wr_data   = beat;
  assign wr_sof    = first_beat;
  assign wr_eof    = frame_end;
  assign wr_nbytes = beat_full ? 2'd3 : byte_count - 1'b1;
  assign wr_err    = frame_end && (crc != CRC_RESIDUE || er_seen || overflow);

endmodule
