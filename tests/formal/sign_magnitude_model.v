// Magnitude register with the samples left free. Only the OR of the
// magnitudes, the OR of the signs and the exponent reach the coder's control.
module pelite_sign_magnitude (
  input             clk,
  input             scan_en,
  input             load,
  input      [1023:0] samples,
  output     [1023:0] magnitudes,
  output     [63:0] signs,
  output reg [15:0] magnitude_or,
  output reg        sign_or,
  output reg [4:0]  exponent
);

  (* anyseq *) reg [15:0] any_or;
  (* anyseq *) reg        any_sign;

  reg [4:0] length;

  integer bit_index;

  always @* begin
    length = 5'd0;
    for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1)
      if (any_or[bit_index])
        length = bit_index[4:0] + 5'd1;
  end

  always @(posedge clk) begin
    if (load) begin
      magnitude_or <= any_or;
      sign_or <= any_sign;
      exponent <= length;
    end
  end

  assign magnitudes = 1024'd0;
  assign signs = 64'd0;

endmodule
