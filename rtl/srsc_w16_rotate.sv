// Rotation by the W16 twiddles of the delay IDFT, three register stages, rounded once.
// The twiddle exponent k3*(m1 + 2*m2) takes only the values 0, 1, 2, 3, 4, 6 and 9, so each input
// part is multiplied by two constants built from shifts and adds: 15137 or 11585, and 6270 or 16384.
// Each output part is the exact sum of two of these products, which gives the same bits as a general
// Q1.14 complex multiply rounded half up by 14 bits.
module srsc_w16_rotate #(
  parameter int DATA_W = 21
) (
  input  logic                     clk,
  input  logic signed [DATA_W-1:0] in_re,
  input  logic signed [DATA_W-1:0] in_im,
  input  logic [3:0]               exponent,
  output logic signed [DATA_W-1:0] out_re,
  output logic signed [DATA_W-1:0] out_im
);

  // Only the bits up to 14 + DATA_W - 1 reach the output, so every sum is kept modulo 2^PRODUCT_W
  localparam int PRODUCT_W = DATA_W + 14;
  localparam logic [PRODUCT_W-1:0] HALF = PRODUCT_W'(1 << 13);

  logic signed [DATA_W-1:0]    operand_re;
  logic signed [DATA_W-1:0]    operand_im;
  logic [3:0]                  step;
  logic signed [PRODUCT_W-1:0] x;
  logic signed [PRODUCT_W-1:0] y;

  logic                        unit;
  logic                        diagonal;
  logic [PRODUCT_W-1:0]        x_major;
  logic [PRODUCT_W-1:0]        x_minor;
  logic [PRODUCT_W-1:0]        y_major;
  logic [PRODUCT_W-1:0]        y_minor;

  logic [PRODUCT_W-1:0] pick_re_x;
  logic [PRODUCT_W-1:0] pick_re_y;
  logic [PRODUCT_W-1:0] pick_im_x;
  logic [PRODUCT_W-1:0] pick_im_y;
  logic                 negate_re_x;
  logic                 negate_re_y;
  logic                 negate_im_x;
  logic                 negate_im_y;

  logic [PRODUCT_W-1:0] term_re_x;
  logic [PRODUCT_W-1:0] term_re_y;
  logic [PRODUCT_W-1:0] term_im_x;
  logic [PRODUCT_W-1:0] term_im_y;
  logic [1:0]           carry_re;
  logic [1:0]           carry_im;
  logic [PRODUCT_W-1:0] sum_re;
  logic [PRODUCT_W-1:0] sum_im;

  // Operands
  always_ff @(posedge clk) begin
    operand_re <= in_re;
    operand_im <= in_im;
    step <= exponent;
  end

  assign x = PRODUCT_W'(operand_re);
  assign y = PRODUCT_W'(operand_im);

  // Exponents 0 and 4 multiply by 16384, 2 and 6 by 11585, the others by 15137 and 6270
  assign unit = step == 4'd0 || step == 4'd4;
  assign diagonal = step == 4'd2 || step == 4'd6;

  // Constant products in canonical signed digits, 15137 or 11585 (major) and 6270 or 16384 (minor)
  assign x_major = (x <<< 14) - (x <<< 10) + x - (diagonal ? x <<< 12 : x <<< 8) + (diagonal ? x <<< 8 : x <<< 5) + (diagonal ? x <<< 6 : '0);
  assign y_major = (y <<< 14) - (y <<< 10) + y - (diagonal ? y <<< 12 : y <<< 8) + (diagonal ? y <<< 8 : y <<< 5) + (diagonal ? y <<< 6 : '0);
  assign x_minor = (unit ? x <<< 14 : x <<< 13) - (unit ? '0 : x <<< 11) + (unit ? '0 : x <<< 7) - (unit ? '0 : x <<< 1);
  assign y_minor = (unit ? y <<< 14 : y <<< 13) - (unit ? '0 : y <<< 11) + (unit ? '0 : y <<< 7) - (unit ? '0 : y <<< 1);

  // Terms of re = x*wr - y*wi and im = x*wi + y*wr for W16^step = C[4 step] + jS[4 step]
  always_comb begin
    pick_re_x = '0;
    pick_re_y = '0;
    pick_im_x = '0;
    pick_im_y = '0;
    negate_re_x = 1'b0;
    negate_re_y = 1'b0;
    negate_im_x = 1'b0;
    negate_im_y = 1'b0;
    case (step)
      4'd0: begin
        pick_re_x = x_minor;
        pick_im_y = y_minor;
      end
      4'd1: begin
        pick_re_x = x_major;
        pick_re_y = y_minor;
        negate_re_y = 1'b1;
        pick_im_x = x_minor;
        pick_im_y = y_major;
      end
      4'd2: begin
        pick_re_x = x_major;
        pick_re_y = y_major;
        negate_re_y = 1'b1;
        pick_im_x = x_major;
        pick_im_y = y_major;
      end
      4'd3: begin
        pick_re_x = x_minor;
        pick_re_y = y_major;
        negate_re_y = 1'b1;
        pick_im_x = x_major;
        pick_im_y = y_minor;
      end
      4'd4: begin
        pick_re_y = y_minor;
        negate_re_y = 1'b1;
        pick_im_x = x_minor;
      end
      4'd6: begin
        pick_re_x = x_major;
        negate_re_x = 1'b1;
        pick_re_y = y_major;
        negate_re_y = 1'b1;
        pick_im_x = x_major;
        pick_im_y = y_major;
        negate_im_y = 1'b1;
      end
      4'd9: begin
        pick_re_x = x_major;
        negate_re_x = 1'b1;
        pick_re_y = y_minor;
        pick_im_x = x_minor;
        negate_im_x = 1'b1;
        pick_im_y = y_major;
        negate_im_y = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // Selected terms; a negated term is inverted here and gets its 1 in the last stage
  always_ff @(posedge clk) begin
    term_re_x <= negate_re_x ? ~pick_re_x : pick_re_x;
    term_re_y <= negate_re_y ? ~pick_re_y : pick_re_y;
    term_im_x <= negate_im_x ? ~pick_im_x : pick_im_x;
    term_im_y <= negate_im_y ? ~pick_im_y : pick_im_y;
    carry_re <= 2'(negate_re_x) + 2'(negate_re_y);
    carry_im <= 2'(negate_im_x) + 2'(negate_im_y);
  end

  // Exact sums, then one rounding by 14 bits
  assign sum_re = term_re_x + term_re_y + (HALF | PRODUCT_W'(carry_re));
  assign sum_im = term_im_x + term_im_y + (HALF | PRODUCT_W'(carry_im));

  always_ff @(posedge clk) begin
    out_re <= sum_re[PRODUCT_W-1:14];
    out_im <= sum_im[PRODUCT_W-1:14];
  end

endmodule
