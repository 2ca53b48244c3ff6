// Add half, shift right arithmetically, saturate to 16 bits
module srsc_round_sat #(
  parameter int IN_W = 24,
  parameter int SHIFT_W = 5
) (
  input  logic signed [IN_W-1:0]  value,
  input  logic        [SHIFT_W-1:0] shift,
  output logic signed [15:0]        result
);

  logic signed [IN_W:0] half;
  logic signed [IN_W:0] sum;
  logic signed [IN_W:0] shifted;

  // (1 << s) >> 1, so a shift of 0 adds nothing
  assign half = (IN_W+1)'((1 << shift) >> 1);
  assign sum = value + half;
  assign shifted = sum >>> shift;

  always_comb begin
    if (shifted > 32767)
      result = 16'sh7fff;
    else if (shifted < -32768)
      result = -16'sh8000;
    else
      result = shifted[15:0];
  end

endmodule
