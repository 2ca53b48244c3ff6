// Complex multiply by a Q1.14 twiddle, three register stages, rounded once.
// Three products are enough: common = wr*(ar + ai), then re = common - ai*(wr + wi) and
// im = common + ar*(wi - wr). The operand and twiddle sums are formed ahead of the first register.
// Each product is taken as two half products, by the low (unsigned) byte and the high (signed) part
// of its twiddle term, because a whole product does not fit one cycle at the slow corner. The last
// stage adds the half products and the rounding constant exactly, then shifts by 14.
module srsc_cmul #(
  parameter int DATA_W = 19
) (
  input  logic                     clk,
  input  logic signed [DATA_W-1:0] in_re,
  input  logic signed [DATA_W-1:0] in_im,
  input  logic signed [15:0]       twiddle_re,
  input  logic signed [15:0]       twiddle_im,
  output logic signed [DATA_W-1:0] out_re,
  output logic signed [DATA_W-1:0] out_im
);

  // Only the bits up to 14 + DATA_W - 1 reach the output, so every sum is kept modulo 2^SUM_W
  localparam int SUM_W = DATA_W + 14;
  localparam logic signed [SUM_W-1:0] HALF = SUM_W'(1 << 13);

  logic signed [DATA_W-1:0] operand_re;
  logic signed [DATA_W-1:0] operand_im;
  logic signed [DATA_W:0]   operand_sum;
  logic signed [15:0]       weight_re;
  logic signed [16:0]       weight_difference;
  logic signed [16:0]       weight_sum;
  logic signed [SUM_W-1:0]  common_low;
  logic signed [SUM_W-1:0]  common_high;
  logic signed [SUM_W-1:0]  cross_re_low;
  logic signed [SUM_W-1:0]  cross_re_high;
  logic signed [SUM_W-1:0]  cross_im_low;
  logic signed [SUM_W-1:0]  cross_im_high;
  logic signed [SUM_W-1:0]  sum_re;
  logic signed [SUM_W-1:0]  sum_im;

  // Operands and sums
  always_ff @(posedge clk) begin
    operand_re <= in_re;
    operand_im <= in_im;
    operand_sum <= (DATA_W+1)'(in_re) + (DATA_W+1)'(in_im);
    weight_re <= twiddle_re;
    weight_difference <= 17'(twiddle_im) - 17'(twiddle_re);
    weight_sum <= 17'(twiddle_re) + 17'(twiddle_im);
  end

  // Half products
  always_ff @(posedge clk) begin
    common_low <= SUM_W'(operand_sum * $signed({1'b0, weight_re[7:0]}));
    common_high <= SUM_W'(operand_sum * $signed(weight_re[15:8])) <<< 8;
    cross_im_low <= SUM_W'(operand_re * $signed({1'b0, weight_difference[7:0]}));
    cross_im_high <= SUM_W'(operand_re * $signed(weight_difference[16:8])) <<< 8;
    cross_re_low <= SUM_W'(operand_im * $signed({1'b0, weight_sum[7:0]}));
    cross_re_high <= SUM_W'(operand_im * $signed(weight_sum[16:8])) <<< 8;
  end

  // Exact sums, then one rounding by 14 bits
  assign sum_re = common_high + common_low - cross_re_high - cross_re_low + HALF;
  assign sum_im = common_high + common_low + cross_im_high + cross_im_low + HALF;

  always_ff @(posedge clk) begin
    out_re <= sum_re[SUM_W-1:14];
    out_im <= sum_im[SUM_W-1:14];
  end

endmodule
