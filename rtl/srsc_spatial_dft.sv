// Spatial DFT. Beats fill one half of a ping-pong buffer of 32 samples while the other half,
// completed by its sixteenth beat, is transformed in the next 16 cycles, one group of four
// beams per cycle. A group takes the vertical butterfly, then the 8-port horizontal DFT
// split as 4 by 4 (rotated port pairs, constant twiddle products, a sum of four), and one
// rounding by 14 plus the spatial shift, whose half joins the sum of four.
module srsc_spatial_dft
  import srsc_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         beat_valid,
  input  logic [63:0]  beat_data,
  input  logic [9:0]   beat_index,
  input  logic         beat_missing_tlast,
  input  settings_t    beat_settings,

  output logic         word_valid,
  output logic [127:0] word_data,
  output logic [5:0]   word_freq,
  output logic [3:0]   word_group,
  output settings_t    word_settings,
  output logic         word_missing_tlast
);

  // Constant products in canonical signed digits
  function automatic logic signed [32:0] times_15137(input logic signed [18:0] value);
    logic signed [32:0] x;
    x = 33'(value);
    times_15137 = (x <<< 14) - (x <<< 10) - (x <<< 8) + (x <<< 5) + x;
  endfunction

  function automatic logic signed [32:0] times_6270(input logic signed [18:0] value);
    logic signed [32:0] x;
    x = 33'(value);
    times_6270 = (x <<< 12) + (x <<< 11) + (x <<< 7) - (x <<< 1);
  endfunction

  function automatic logic signed [32:0] times_11585(input logic signed [18:0] value);
    logic signed [32:0] x;
    x = 33'(value);
    times_11585 = (x <<< 13) + (x <<< 11) + (x <<< 10) + (x <<< 8) + (x <<< 6) + x;
  endfunction

  // Arithmetic shift by one of eight amounts, one-hot, saturated to 16 bits
  function automatic logic [15:0] shift_saturate(
    input logic signed [22:0] value,
    input logic [7:0]         select
  );
    logic [15:0]        window;
    logic               overflow;
    logic signed [22:0] upper;
    window = '0;
    overflow = 1'b0;
    for (int amount = 0; amount < 8; amount++) begin
      upper = value >>> (15 + amount);
      window |= {16{select[amount]}} & 16'(value >>> amount);
      overflow |= select[amount] && upper != '0 && upper != '1;
    end
    if (overflow)
      shift_saturate = value[22] ? 16'h8000 : 16'h7fff;
    else
      shift_saturate = window;
  endfunction

  // Operand of a sum, inverted when negated; the sum adds the negate bit to complete it
  function automatic logic signed [18:0] signed_operand(
    input logic signed [16:0] value,
    input logic               negate
  );
    signed_operand = negate ? ~19'(value) : 19'(value);
  endfunction

  logic [63:0]  buffer_data [2][16];
  settings_t    half_settings [2];
  logic [5:0]   half_freq [2];
  logic         half_missing_tlast [2];
  logic         write_half;
  logic         point_done;

  logic         process_active;
  logic         process_half;
  logic [3:0]   process_group;
  logic [63:0]  process_data [16];
  settings_t    process_settings;
  logic         process_pol;
  logic         process_kv;

  logic                stage1_valid;
  logic                stage1_half;
  logic [3:0]          stage1_group;
  logic [2:0]          stage1_shift;
  logic signed [16:0]  stage1_re [8];
  logic signed [16:0]  stage1_im [8];

  logic                stage2_valid;
  logic                stage2_half;
  logic [3:0]          stage2_group;
  logic [2:0]          stage2_shift;
  logic signed [18:0]  stage2_re [4][4];
  logic signed [18:0]  stage2_im [4][4];

  logic                stage3_valid;
  logic                stage3_half;
  logic [3:0]          stage3_group;
  logic [2:0]          stage3_shift;

  logic                stage4_valid;
  logic                stage4_half;
  logic [3:0]          stage4_group;
  logic [2:0]          stage4_shift;
  logic signed [32:0]  stage4_re [4][4];
  logic signed [32:0]  stage4_im [4][4];
  logic signed [35:0]  round_half;

  logic                stage5_valid;
  logic                stage5_half;
  logic [3:0]          stage5_group;
  logic [7:0]          stage5_select;
  logic signed [22:0]  stage5_re [4];
  logic signed [22:0]  stage5_im [4];

  logic [127:0]        rounded;

  // Input buffer, one clock gate per beat slot and half
  for (genvar half = 0; half < 2; half++) begin : g_half
    for (genvar slot = 0; slot < 16; slot++) begin : g_slot
      logic        slot_enable;
      logic        slot_clk;
      logic [63:0] slot_data;

      assign slot_enable = beat_valid && write_half == 1'(half) && beat_index[3:0] == 4'(slot);

      srsc_clock_gate u_gate (
        .clk         (clk),
        .enable      (slot_enable),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk)
        slot_data <= beat_data;

      assign buffer_data[half][slot] = slot_data;

      // Settings with every slot 0; the framer holds the beat-0 snapshot through the matrix
      if (slot == 0) begin : g_first
        settings_t settings;

        always_ff @(posedge slot_clk)
          settings <= beat_settings;

        assign half_settings[half] = settings;
      end

      if (slot == 15) begin : g_last
        logic [5:0] freq;
        logic       missing_tlast;

        always_ff @(posedge slot_clk) begin
          freq <= beat_index[9:4];
          missing_tlast <= beat_missing_tlast;
        end

        assign half_freq[half] = freq;
        assign half_missing_tlast[half] = missing_tlast;
      end
    end
  end

  // Write half and group sequence
  assign point_done = beat_valid && beat_index[3:0] == 4'd15;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_half <= 1'b0;
      process_active <= 1'b0;
    end else begin
      if (point_done)
        write_half <= !write_half;

      if (point_done)
        process_active <= 1'b1;
      else if (process_group == 4'd15)
        process_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (point_done) begin
      process_half <= write_half;
      process_group <= 4'd0;
    end else if (process_active) begin
      process_group <= process_group + 4'd1;
    end
  end

  // Stage 1: vertical butterfly u[h] = x[h, v=0] +/- x[h, v=1] of one polarization
  always_comb
    for (int slot = 0; slot < 16; slot++)
      process_data[slot] = buffer_data[process_half][slot];

  assign process_settings = half_settings[process_half];
  assign process_pol = process_group[3];
  assign process_kv = process_group[2];

  always_ff @(posedge clk) begin
    if (rst)
      stage1_valid <= 1'b0;
    else
      stage1_valid <= process_active;
  end

  always_ff @(posedge clk) begin
    stage1_half <= process_half;
    stage1_group <= process_group;
    stage1_shift <= process_settings.spatial_shift + 3'd1;

    for (int h = 0; h < 8; h++) begin
      logic [31:0] upper;
      logic [31:0] lower;

      upper = process_data[{process_pol, 1'b0, 2'(h / 2)}][32 * (h % 2) +: 32];
      lower = process_data[{process_pol, 1'b1, 2'(h / 2)}][32 * (h % 2) +: 32];

      if (process_kv) begin
        stage1_re[h] <= 17'(signed'(upper[15:0])) - 17'(signed'(lower[15:0]));
        stage1_im[h] <= 17'(signed'(upper[31:16])) - 17'(signed'(lower[31:16]));
      end else begin
        stage1_re[h] <= 17'(signed'(upper[15:0])) + 17'(signed'(lower[15:0]));
        stage1_im[h] <= 17'(signed'(upper[31:16])) + 17'(signed'(lower[31:16]));
      end
    end
  end

  // Stage 2: v[h0][l] = u[h0] + (-j)^l u[h0+4], turned by (-j)^(h0 c) ahead of the product.
  // Wf[h0 l] is (-j)^(h0 l div 4) Wf[h0 l mod 4] exactly, so those turns are taken here too.
  always_ff @(posedge clk) begin
    if (rst)
      stage2_valid <= 1'b0;
    else
      stage2_valid <= stage1_valid;
  end

  always_ff @(posedge clk) begin
    stage2_half <= stage1_half;
    stage2_group <= stage1_group;
    stage2_shift <= stage1_shift;

    for (int h0 = 0; h0 < 4; h0++) begin
      for (int l = 0; l < 4; l++) begin
        logic [1:0] upper_turns;
        logic [1:0] lower_turns;
        logic signed [16:0] upper_re;
        logic signed [16:0] upper_im;
        logic signed [16:0] lower_re;
        logic signed [16:0] lower_im;

        // (-j)^k swaps the parts when k is odd; re is negated for k 2 and 3, im for k 1 and 2
        upper_turns = 2'(h0) * stage1_group[1:0] + 2'(h0 * l / 4);
        lower_turns = upper_turns + 2'(l);
        upper_re = upper_turns[0] ? stage1_im[h0] : stage1_re[h0];
        upper_im = upper_turns[0] ? stage1_re[h0] : stage1_im[h0];
        lower_re = lower_turns[0] ? stage1_im[h0 + 4] : stage1_re[h0 + 4];
        lower_im = lower_turns[0] ? stage1_re[h0 + 4] : stage1_im[h0 + 4];

        stage2_re[h0][l] <= signed_operand(upper_re, upper_turns[1])
                          + signed_operand(lower_re, lower_turns[1])
                          + 19'(upper_turns[1])
                          + 19'(lower_turns[1]);
        stage2_im[h0][l] <= signed_operand(upper_im, ^upper_turns)
                          + signed_operand(lower_im, ^lower_turns)
                          + 19'(^upper_turns)
                          + 19'(^lower_turns);
      end
    end
  end

  // Stages 3 and 4: twiddle products t[h0][l] = v[h0][l] Wf[h0 l mod 4], the constant
  // products in stage 3 and their sums in stage 4
  always_ff @(posedge clk) begin
    if (rst) begin
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage3_half <= stage2_half;
    stage3_group <= stage2_group;
    stage3_shift <= stage2_shift;
    stage4_half <= stage3_half;
    stage4_group <= stage3_group;
    stage4_shift <= stage3_shift;
  end

  for (genvar h0 = 0; h0 < 4; h0++) begin : g_product_row
    for (genvar l = 0; l < 4; l++) begin : g_product
      logic signed [18:0] re;
      logic signed [18:0] im;

      assign re = stage2_re[h0][l];
      assign im = stage2_im[h0][l];

      if ((h0 * l) % 4 == 1) begin : g_w1
        // Wf[1] = 15137 - j 6270
        logic signed [32:0] re_cos;
        logic signed [32:0] im_sin;
        logic signed [32:0] im_cos;
        logic signed [32:0] re_sin;

        always_ff @(posedge clk) begin
          re_cos <= times_15137(re);
          im_sin <= times_6270(im);
          im_cos <= times_15137(im);
          re_sin <= times_6270(re);
        end

        always_ff @(posedge clk) begin
          stage4_re[h0][l] <= re_cos + im_sin;
          stage4_im[h0][l] <= im_cos - re_sin;
        end
      end else if ((h0 * l) % 4 == 2) begin : g_w2
        // Wf[2] = 11585 (1 - j)
        logic signed [32:0] re_scaled;
        logic signed [32:0] im_scaled;

        always_ff @(posedge clk) begin
          re_scaled <= times_11585(re);
          im_scaled <= times_11585(im);
        end

        always_ff @(posedge clk) begin
          stage4_re[h0][l] <= re_scaled + im_scaled;
          stage4_im[h0][l] <= im_scaled - re_scaled;
        end
      end else if ((h0 * l) % 4 == 3) begin : g_w3
        // Wf[3] = 6270 - j 15137
        logic signed [32:0] re_cos;
        logic signed [32:0] im_sin;
        logic signed [32:0] im_cos;
        logic signed [32:0] re_sin;

        always_ff @(posedge clk) begin
          re_cos <= times_6270(re);
          im_sin <= times_15137(im);
          im_cos <= times_6270(im);
          re_sin <= times_15137(re);
        end

        always_ff @(posedge clk) begin
          stage4_re[h0][l] <= re_cos + im_sin;
          stage4_im[h0][l] <= im_cos - re_sin;
        end
      end else begin : g_w0
        logic signed [18:0] re_delayed;
        logic signed [18:0] im_delayed;

        always_ff @(posedge clk) begin
          re_delayed <= re;
          im_delayed <= im;
        end

        always_ff @(posedge clk) begin
          stage4_re[h0][l] <= 33'(re_delayed) <<< 14;
          stage4_im[h0][l] <= 33'(im_delayed) <<< 14;
        end
      end
    end
  end

  // Stage 5: sum of four and the rounding half, kept from bit 13 up. Rounding by 14 plus the
  // spatial shift only needs the bits from 13 up: rs(a, 14 + s) = rs(a >>> 13, s + 1), and the
  // stage shift register holds s + 1, so the half (1 << shift) >> 1 is added at bit 13 here.
  always_ff @(posedge clk) begin
    if (rst)
      stage5_valid <= 1'b0;
    else
      stage5_valid <= stage4_valid;
  end

  assign round_half = 36'(8'(8'b1 << stage4_shift) >> 1) << 13;

  always_ff @(posedge clk) begin
    stage5_half <= stage4_half;
    stage5_group <= stage4_group;
    stage5_select <= 8'b1 << stage4_shift;

    for (int l = 0; l < 4; l++) begin
      logic signed [35:0] sum_re;
      logic signed [35:0] sum_im;

      sum_re = 36'(stage4_re[0][l]) + 36'(stage4_re[1][l]) + 36'(stage4_re[2][l]) + 36'(stage4_re[3][l]) + round_half;
      sum_im = 36'(stage4_im[0][l]) + 36'(stage4_im[1][l]) + 36'(stage4_im[2][l]) + 36'(stage4_im[3][l]) + round_half;
      stage5_re[l] <= 23'(sum_re >>> 13);
      stage5_im[l] <= 23'(sum_im >>> 13);
    end
  end

  // Shift and saturate
  for (genvar l = 0; l < 4; l++) begin : g_round
    assign rounded[32 * l +: 16] = shift_saturate(stage5_re[l], stage5_select);
    assign rounded[32 * l + 16 +: 16] = shift_saturate(stage5_im[l], stage5_select);
  end

  // Output registers
  always_ff @(posedge clk) begin
    if (rst)
      word_valid <= 1'b0;
    else
      word_valid <= stage5_valid;
  end

  always_ff @(posedge clk) begin
    word_data <= rounded;
    word_freq <= half_freq[stage5_half];
    word_group <= stage5_group;
    word_settings <= half_settings[stage5_half];
    word_missing_tlast <= half_missing_tlast[stage5_half];
  end

endmodule
