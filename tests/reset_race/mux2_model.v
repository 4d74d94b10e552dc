// Behaviour of the kit's two-input mux, after its Liberty function
module sky130_fd_sc_hd__mux2_2 (
  input  A0,
  input  A1,
  input  S,
  output X
);

  assign X = S ? A1 : A0;

endmodule
