// Dual-clock FIFO in flops with Gray-coded pointers
module async_fifo #(
  parameter int WIDTH      = 37,
  parameter int DEPTH_LOG2 = 3
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_valid,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  input  logic             rd_ready
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic [WIDTH-1:0]    storage [DEPTH];

  logic [DEPTH_LOG2:0] wr_ptr;
  logic [DEPTH_LOG2:0] wr_ptr_next;
  logic [DEPTH_LOG2:0] wr_gray;
  logic [DEPTH_LOG2:0] wr_gray_sync;
  logic                wr_push;

  logic [DEPTH_LOG2:0] rd_ptr;
  logic [DEPTH_LOG2:0] rd_ptr_next;
  logic [DEPTH_LOG2:0] rd_gray;
  logic [DEPTH_LOG2:0] rd_gray_sync;
  logic                rd_pop;

  // write side
  assign wr_full     = (wr_gray == {~rd_gray_sync[DEPTH_LOG2:DEPTH_LOG2-1], rd_gray_sync[DEPTH_LOG2-2:0]});
  assign wr_push     = wr_valid && !wr_full;
  assign wr_ptr_next = wr_ptr + 1'b1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_ptr  <= '0;
      wr_gray <= '0;
    end else if (wr_push) begin
      wr_ptr  <= wr_ptr_next;
      wr_gray <= wr_ptr_next ^ (wr_ptr_next >> 1);
    end
  end

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        storage[i] <= '0;
      end
    end else if (wr_push) begin
      storage[wr_ptr[DEPTH_LOG2-1:0]] <= wr_data;
    end
  end

  // pointer crossings
  for (genvar b = 0; b <= DEPTH_LOG2; b++) begin : g_sync
    sync_2ff u_wr_to_rd (
      .clk   (rd_clk),
      .rst_n (rd_rst_n),
      .d     (wr_gray[b]),
      .q     (wr_gray_sync[b])
    );

    sync_2ff u_rd_to_wr (
      .clk   (wr_clk),
      .rst_n (wr_rst_n),
      .d     (rd_gray[b]),
      .q     (rd_gray_sync[b])
    );
  end

  // read side
  assign rd_valid    = (rd_gray != wr_gray_sync);
  assign rd_data     = storage[rd_ptr[DEPTH_LOG2-1:0]];
  assign rd_pop      = rd_valid && rd_ready;
  assign rd_ptr_next = rd_ptr + 1'b1;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_ptr  <= '0;
      rd_gray <= '0;
    end else if (rd_pop) begin
      rd_ptr  <= rd_ptr_next;
      rd_gray <= rd_ptr_next ^ (rd_ptr_next >> 1);
    end
  end

endmodule
