// Power and noise: I^2 + Q^2 of every tap, the matrix's total and noise-window sums, and the
// candidates of taps 0 to 31 for the top-K. Each square is one sum of its folded partial products,
// registered, and the two squares are added in the next stage, so a candidate group leaves two cycles
// after its taps. The sums restart with the first group of a matrix and close with the last, one cycle
// later, into held output registers.
module srsc_power (
  input  logic         clk,
  input  logic         rst,
  input  logic         tap_valid,
  input  logic [127:0] tap_data,
  input  logic [3:0]   tap_pos,
  input  logic [5:0]   tap_beam,
  input  logic         tap_tag,
  input  logic [5:0]   window_start0,
  input  logic [5:0]   window_start1,
  input  logic [2:0]   window_log2_0,
  input  logic [2:0]   window_log2_1,
  output logic         cand_valid,
  output logic [127:0] cand_power,
  output logic [127:0] cand_iq,
  output logic [43:0]  cand_bin,
  output logic         cand_first,
  output logic         cand_last,
  output logic         cand_tag,
  output logic         sums_valid,
  output logic [43:0]  total_power,
  output logic [43:0]  window_power,
  output logic         sums_tag
);

  logic [5:0]   window_start;
  logic [2:0]   window_log2;

  logic         square_valid;
  logic         square_even;
  logic         square_first;
  logic         square_close;
  logic         square_last_candidate;
  logic         square_tag;
  logic [3:0]   square_member;
  logic [2:0]   square_tap;
  logic [5:0]   square_beam;
  logic [127:0] square_iq;
  logic [30:0]  square_re [4];
  logic [30:0]  square_im [4];

  logic         power_valid;
  logic         power_first;
  logic         power_close;
  logic         power_tag;
  logic [3:0]   power_member;
  logic [2:0]   power_tap;
  logic [5:0]   power_beam;
  logic [31:0]  power [4];

  logic [43:0]  total_base;
  logic [43:0]  window_base;
  logic [43:0]  total_next;
  logic [43:0]  window_next;
  logic [43:0]  total_sum;
  logic [43:0]  window_sum;
  logic [31:0]  window_addend [4];

  assign window_start = tap_tag ? window_start1 : window_start0;
  assign window_log2 = tap_tag ? window_log2_1 : window_log2_0;

  // Squares and group flags
  for (genvar q = 0; q < 4; q++) begin : square_lane
    logic signed [15:0] tap_re;
    logic signed [15:0] tap_im;
    logic [5:0]         tap;
    logic [5:0]         offset;

    logic [31:0]        row_re [16];
    logic [31:0]        row_im [16];
    logic [31:0]        magnitude_re;
    logic [31:0]        magnitude_im;

    assign tap_re = tap_data[32*q +: 16];
    assign tap_im = tap_data[32*q+16 +: 16];

    // Folded square: bit i alone at 2^(2i), each pair i < j once at 2^(i+j+1). The pairs with the
    // sign bit weigh -2^(i+16), so their row is inverted and the constant 2^31 + 2^16 added.
    for (genvar i = 0; i < 16; i++) begin : diagonal
      assign row_re[0][2*i] = tap_re[i];
      assign row_re[0][2*i+1] = 1'b0;
      assign row_im[0][2*i] = tap_im[i];
      assign row_im[0][2*i+1] = 1'b0;
    end

    for (genvar i = 0; i < 14; i++) begin : pairs
      assign row_re[i+1] = 32'(tap_re[14:i+1] & {(14-i){tap_re[i]}}) << (2*i + 2);
      assign row_im[i+1] = 32'(tap_im[14:i+1] & {(14-i){tap_im[i]}}) << (2*i + 2);
    end

    assign row_re[15] = {1'b0, ~(tap_re[14:0] & {15{tap_re[15]}}), 16'd0};
    assign row_im[15] = {1'b0, ~(tap_im[14:0] & {15{tap_im[15]}}), 16'd0};

    // Modulo 2^32, and a square is at most 2^30
    always_comb begin
      magnitude_re = 32'h8001_0000;
      magnitude_im = 32'h8001_0000;
      for (int row = 0; row < 16; row++) begin
        magnitude_re = magnitude_re + row_re[row];
        magnitude_im = magnitude_im + row_im[row];
      end
    end

    // Tap 4*bitrev(pos) + q; the window wraps past tap 63
    assign tap = {tap_pos[0], tap_pos[1], tap_pos[2], tap_pos[3], 2'(q)};
    assign offset = tap - window_start;

    always_ff @(posedge clk) begin
      square_re[q] <= magnitude_re[30:0];
      square_im[q] <= magnitude_im[30:0];
      square_member[q] <= {1'b0, offset} < (7'd1 << window_log2);
    end
  end

  always_ff @(posedge clk) begin
    square_even <= !tap_pos[0];
    square_first <= tap_beam == 6'd0 && tap_pos == 4'd0;
    square_close <= tap_beam == 6'd63 && tap_pos == 4'd15;
    square_last_candidate <= tap_beam == 6'd63 && tap_pos == 4'd14;
    square_tag <= tap_tag;
    // Tap bits 4:2 of an even position
    square_tap <= {tap_pos[1], tap_pos[2], tap_pos[3]};
    square_beam <= tap_beam;
    square_iq <= tap_data;
  end

  always_ff @(posedge clk) begin
    if (rst)
      square_valid <= 1'b0;
    else
      square_valid <= tap_valid;
  end

  // Powers and candidates
  for (genvar q = 0; q < 4; q++) begin : power_lane
    always_ff @(posedge clk)
      power[q] <= 32'(square_re[q]) + 32'(square_im[q]);

    assign cand_power[32*q +: 32] = power[q];
    assign cand_bin[11*q +: 11] = {power_beam, power_tap, 2'(q)};
  end

  always_ff @(posedge clk) begin
    power_first <= square_first;
    power_close <= square_close;
    power_tag <= square_tag;
    power_member <= square_member;
    power_tap <= square_tap;
    power_beam <= square_beam;
    cand_iq <= square_iq;
    cand_first <= square_valid && square_first;
    cand_last <= square_valid && square_last_candidate;
    cand_tag <= square_tag;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      power_valid <= 1'b0;
      cand_valid <= 1'b0;
    end else begin
      power_valid <= square_valid;
      cand_valid <= square_valid && square_even;
    end
  end

  // Sums; the first group of a matrix replaces the running value
  for (genvar q = 0; q < 4; q++) begin : window_lane
    assign window_addend[q] = power_member[q] ? power[q] : 32'd0;
  end

  assign total_base = power_first ? 44'd0 : total_sum;
  assign window_base = power_first ? 44'd0 : window_sum;
  assign total_next = total_base + 44'(power[0]) + 44'(power[1]) + 44'(power[2]) + 44'(power[3]);
  assign window_next = window_base + 44'(window_addend[0]) + 44'(window_addend[1]) + 44'(window_addend[2]) + 44'(window_addend[3]);

  always_ff @(posedge clk) begin
    if (power_valid) begin
      total_sum <= total_next;
      window_sum <= window_next;
    end
  end

  always_ff @(posedge clk) begin
    if (power_valid && power_close) begin
      total_power <= total_next;
      window_power <= window_next;
      sums_tag <= power_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      sums_valid <= 1'b0;
    else
      sums_valid <= power_valid && power_close;
  end

endmodule
