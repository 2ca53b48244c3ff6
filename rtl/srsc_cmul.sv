// Complex multiply by a Q1.14 twiddle, three register stages, rounded once.
// Each product is formed as two half products, by the low (unsigned) and the high (signed) byte of
// the twiddle, because a whole product does not fit one cycle at the slow corner. The last stage
// adds the eight half products and the rounding constant exactly, then shifts by 14.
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

  localparam int SUM_W = DATA_W + 17;
  localparam logic signed [SUM_W-1:0] HALF = SUM_W'(1 << 13);

  logic signed [DATA_W-1:0] operand_re;
  logic signed [DATA_W-1:0] operand_im;
  logic signed [15:0]       weight_re;
  logic signed [15:0]       weight_im;
  logic signed [8:0]        weight_re_low;
  logic signed [8:0]        weight_im_low;
  logic signed [7:0]        weight_re_high;
  logic signed [7:0]        weight_im_high;

  logic signed [DATA_W+8:0] low_rr;
  logic signed [DATA_W+8:0] low_ii;
  logic signed [DATA_W+8:0] low_ri;
  logic signed [DATA_W+8:0] low_ir;
  logic signed [DATA_W+7:0] high_rr;
  logic signed [DATA_W+7:0] high_ii;
  logic signed [DATA_W+7:0] high_ri;
  logic signed [DATA_W+7:0] high_ir;
  logic signed [SUM_W-1:0]  sum_re;
  logic signed [SUM_W-1:0]  sum_im;

  // Operands
  always_ff @(posedge clk) begin
    operand_re <= in_re;
    operand_im <= in_im;
    weight_re <= twiddle_re;
    weight_im <= twiddle_im;
  end

  // Half products
  assign weight_re_low = {1'b0, weight_re[7:0]};
  assign weight_im_low = {1'b0, weight_im[7:0]};
  assign weight_re_high = weight_re[15:8];
  assign weight_im_high = weight_im[15:8];

  always_ff @(posedge clk) begin
    low_rr <= operand_re * weight_re_low;
    low_ii <= operand_im * weight_im_low;
    low_ri <= operand_re * weight_im_low;
    low_ir <= operand_im * weight_re_low;
    high_rr <= operand_re * weight_re_high;
    high_ii <= operand_im * weight_im_high;
    high_ri <= operand_re * weight_im_high;
    high_ir <= operand_im * weight_re_high;
  end

  // Exact sums, then one rounding by 14 bits
  assign sum_re = (SUM_W'(high_rr) <<< 8) - (SUM_W'(high_ii) <<< 8) + SUM_W'(low_rr) - SUM_W'(low_ii) + HALF;
  assign sum_im = (SUM_W'(high_ri) <<< 8) + (SUM_W'(high_ir) <<< 8) + SUM_W'(low_ri) + SUM_W'(low_ir) + HALF;

  always_ff @(posedge clk) begin
    out_re <= DATA_W'(sum_re >>> 14);
    out_im <= DATA_W'(sum_im >>> 14);
  end

endmodule
