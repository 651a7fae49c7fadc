// Interrupt status, enable and the registered irq output
module irq_ctrl #(
  parameter int WIDTH = 9
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] event_pulse,
  input  logic             status_write,
  input  logic             enable_write,
  input  logic [WIDTH-1:0] wdata,
  output logic [WIDTH-1:0] status,
  output logic [WIDTH-1:0] enable,
  output logic             irq
);

  logic [WIDTH-1:0] clear_mask;

  // write one to clear, a new event wins
  assign clear_mask = status_write ? wdata : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= '0;
      enable <= '0;
      irq    <= 1'b0;
    end else begin
      status <= (status & ~clear_mask) | event_pulse;
      if (enable_write) begin
        enable <= wdata;
      end
      irq <= |(status & enable);
    end
  end

endmodule
