// Behavioural model of the kit's two-input multiplexer
module sg13g2_mux2_1 (
  input  A0,
  input  A1,
  input  S,
  output X
);

  assign X = S ? A1 : A0;

endmodule
