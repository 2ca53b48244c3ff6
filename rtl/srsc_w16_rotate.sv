// Rotation by the W16 twiddles of the delay IDFT, three register stages, rounded once.
// The twiddle exponent k3*(m1 + 2*m2) takes only the values 0, 1, 2, 3, 4, 6 and 9, so every
// term of the complex product is one part times 16384, 15137, 11585 or 6270, or zero, with a
// sign. The second stage forms all fixed products of both parts and then selects four terms with
// selects decoded in the first stage. The exact sums give the same bits as a general Q1.14 complex
// multiply rounded half up by 14 bits.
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

  // Term select, one-hot over the constants, and a sign
  typedef struct packed {
    logic negate;
    logic unit;
    logic major;
    logic diagonal;
    logic minor;
  } term_select_t;

  // Selected term of a part, inverted when negated
  function automatic logic [PRODUCT_W-1:0] term(
    input term_select_t         select,
    input logic [PRODUCT_W-1:0] times_unit,
    input logic [PRODUCT_W-1:0] times_major,
    input logic [PRODUCT_W-1:0] times_diagonal,
    input logic [PRODUCT_W-1:0] times_minor
  );
    logic [PRODUCT_W-1:0] picked;
    picked = ({PRODUCT_W{select.unit}} & times_unit)
           | ({PRODUCT_W{select.major}} & times_major)
           | ({PRODUCT_W{select.diagonal}} & times_diagonal)
           | ({PRODUCT_W{select.minor}} & times_minor);
    term = picked ^ {PRODUCT_W{select.negate}};
  endfunction

  logic signed [DATA_W-1:0]    operand_re;
  logic signed [DATA_W-1:0]    operand_im;
  term_select_t                next_re_x;
  term_select_t                next_re_y;
  term_select_t                next_im_x;
  term_select_t                next_im_y;
  term_select_t                select_re_x;
  term_select_t                select_re_y;
  term_select_t                select_im_x;
  term_select_t                select_im_y;
  logic signed [PRODUCT_W-1:0] x;
  logic signed [PRODUCT_W-1:0] y;

  logic [PRODUCT_W-1:0] x_unit;
  logic [PRODUCT_W-1:0] x_major;
  logic [PRODUCT_W-1:0] x_diagonal;
  logic [PRODUCT_W-1:0] x_minor;
  logic [PRODUCT_W-1:0] y_unit;
  logic [PRODUCT_W-1:0] y_major;
  logic [PRODUCT_W-1:0] y_diagonal;
  logic [PRODUCT_W-1:0] y_minor;

  logic [PRODUCT_W-1:0] term_re_x;
  logic [PRODUCT_W-1:0] term_re_y;
  logic [PRODUCT_W-1:0] term_im_x;
  logic [PRODUCT_W-1:0] term_im_y;
  logic [1:0]           carry_re;
  logic [1:0]           carry_im;
  logic [PRODUCT_W-1:0] sum_re;
  logic [PRODUCT_W-1:0] sum_im;

  // Terms of re = x*wr - y*wi and im = x*wi + y*wr for W16^exponent = C[4 exponent] + jS[4 exponent]
  always_comb begin
    next_re_x = '0;
    next_re_y = '0;
    next_im_x = '0;
    next_im_y = '0;
    case (exponent)
      4'd0: begin
        next_re_x.unit = 1'b1;
        next_im_y.unit = 1'b1;
      end
      4'd1: begin
        next_re_x.major = 1'b1;
        next_re_y.negate = 1'b1;
        next_re_y.minor = 1'b1;
        next_im_x.minor = 1'b1;
        next_im_y.major = 1'b1;
      end
      4'd2: begin
        next_re_x.diagonal = 1'b1;
        next_re_y.negate = 1'b1;
        next_re_y.diagonal = 1'b1;
        next_im_x.diagonal = 1'b1;
        next_im_y.diagonal = 1'b1;
      end
      4'd3: begin
        next_re_x.minor = 1'b1;
        next_re_y.negate = 1'b1;
        next_re_y.major = 1'b1;
        next_im_x.major = 1'b1;
        next_im_y.minor = 1'b1;
      end
      4'd4: begin
        next_re_y.negate = 1'b1;
        next_re_y.unit = 1'b1;
        next_im_x.unit = 1'b1;
      end
      4'd6: begin
        next_re_x.negate = 1'b1;
        next_re_x.diagonal = 1'b1;
        next_re_y.negate = 1'b1;
        next_re_y.diagonal = 1'b1;
        next_im_x.diagonal = 1'b1;
        next_im_y.negate = 1'b1;
        next_im_y.diagonal = 1'b1;
      end
      4'd9: begin
        next_re_x.negate = 1'b1;
        next_re_x.major = 1'b1;
        next_re_y.minor = 1'b1;
        next_im_x.negate = 1'b1;
        next_im_x.minor = 1'b1;
        next_im_y.negate = 1'b1;
        next_im_y.major = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // Operands and term selects
  always_ff @(posedge clk) begin
    operand_re <= in_re;
    operand_im <= in_im;
  end

  // The selects are equal in every instance, and merged into one register they would drive all
  // lanes through a deep buffer tree. The keep attribute gives each instance its own.
  (* keep *)
  always_ff @(posedge clk) begin
    select_re_x <= next_re_x;
    select_re_y <= next_re_y;
    select_im_x <= next_im_x;
    select_im_y <= next_im_y;
  end

  assign x = PRODUCT_W'(operand_re);
  assign y = PRODUCT_W'(operand_im);

  // Constant products in canonical signed digits: 16384, 15137, 11585 and 6270
  assign x_unit = x <<< 14;
  assign x_major = (x <<< 14) - (x <<< 10) - (x <<< 8) + (x <<< 5) + x;
  assign x_diagonal = (x <<< 14) - (x <<< 12) - (x <<< 10) + (x <<< 8) + (x <<< 6) + x;
  assign x_minor = (x <<< 13) - (x <<< 11) + (x <<< 7) - (x <<< 1);
  assign y_unit = y <<< 14;
  assign y_major = (y <<< 14) - (y <<< 10) - (y <<< 8) + (y <<< 5) + y;
  assign y_diagonal = (y <<< 14) - (y <<< 12) - (y <<< 10) + (y <<< 8) + (y <<< 6) + y;
  assign y_minor = (y <<< 13) - (y <<< 11) + (y <<< 7) - (y <<< 1);

  // Selected terms; a negated term is inverted here and gets its 1 in the last stage
  always_ff @(posedge clk) begin
    term_re_x <= term(select_re_x, x_unit, x_major, x_diagonal, x_minor);
    term_re_y <= term(select_re_y, y_unit, y_major, y_diagonal, y_minor);
    term_im_x <= term(select_im_x, x_unit, x_major, x_diagonal, x_minor);
    term_im_y <= term(select_im_y, y_unit, y_major, y_diagonal, y_minor);
    carry_re <= 2'(select_re_x.negate) + 2'(select_re_y.negate);
    carry_im <= 2'(select_im_x.negate) + 2'(select_im_y.negate);
  end

  // Exact sums, then one rounding by 14 bits
  assign sum_re = term_re_x + term_re_y + (HALF | PRODUCT_W'(carry_re));
  assign sum_im = term_im_x + term_im_y + (HALF | PRODUCT_W'(carry_im));

  always_ff @(posedge clk) begin
    out_re <= sum_re[PRODUCT_W-1:14];
    out_im <= sum_im[PRODUCT_W-1:14];
  end

endmodule
