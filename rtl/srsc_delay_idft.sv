// Delay IDFT: 64-point inverse DFT of each beam, four taps per cycle.
// A radix-4 butterfly across the four read lanes and W64 twiddles on lanes 1 to 3 are followed by
// one 16-point radix-2^2 SDF pipeline per lane, which keeps full growth up to one final rounding by
// the delay shift of the sample's tag. Lane q at position p of a beam's block carries tap
// 4*bitrev(p) + q. The pipeline runs behind one clock gate, open for every read and until a flush
// counter, loaded at the last read of a phase, has moved the last beam out.
module srsc_delay_idft (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         read_valid,
  input  logic [127:0] read_data,
  input  logic [3:0]   read_step,
  input  logic [5:0]   read_beam,
  input  logic         read_tag,
  input  logic [2:0]   delay_shift0,
  input  logic [2:0]   delay_shift1,
  output logic         tap_valid,
  output logic [127:0] tap_data,
  output logic [3:0]   tap_pos,
  output logic [5:0]   tap_beam,
  output logic         tap_tag
);

  // Pipeline ages, counted in gated cycles from the transport register (age 0)
  localparam int MUL_LATENCY = 3;
  localparam int AGE_SPAN8 = MUL_LATENCY;
  localparam int AGE_SPAN4 = AGE_SPAN8 + 8 + 1;
  localparam int AGE_W16 = AGE_SPAN4 + 4;
  localparam int AGE_SPAN2 = AGE_W16 + MUL_LATENCY;
  localparam int AGE_SPAN1 = AGE_SPAN2 + 2 + 1;
  localparam int AGE_ROUND = AGE_SPAN1 + 1 + 1;

  // Cycles from a read to the tap register showing its outputs
  localparam int LATENCY = AGE_ROUND + 2;

  // Inverse twiddle C[n] + jS[n], the specification's Q1.14 table, imaginary part high
  function automatic logic [31:0] inverse_twiddle(input logic [5:0] index);
    case (index)
        6'd0: inverse_twiddle = {16'sd0, 16'sd16384};
        6'd1: inverse_twiddle = {16'sd1606, 16'sd16305};
        6'd2: inverse_twiddle = {16'sd3196, 16'sd16069};
        6'd3: inverse_twiddle = {16'sd4756, 16'sd15679};
        6'd4: inverse_twiddle = {16'sd6270, 16'sd15137};
        6'd5: inverse_twiddle = {16'sd7723, 16'sd14449};
        6'd6: inverse_twiddle = {16'sd9102, 16'sd13623};
        6'd7: inverse_twiddle = {16'sd10394, 16'sd12665};
        6'd8: inverse_twiddle = {16'sd11585, 16'sd11585};
        6'd9: inverse_twiddle = {16'sd12665, 16'sd10394};
        6'd10: inverse_twiddle = {16'sd13623, 16'sd9102};
        6'd11: inverse_twiddle = {16'sd14449, 16'sd7723};
        6'd12: inverse_twiddle = {16'sd15137, 16'sd6270};
        6'd13: inverse_twiddle = {16'sd15679, 16'sd4756};
        6'd14: inverse_twiddle = {16'sd16069, 16'sd3196};
        6'd15: inverse_twiddle = {16'sd16305, 16'sd1606};
        6'd16: inverse_twiddle = {16'sd16384, 16'sd0};
        6'd17: inverse_twiddle = {16'sd16305, -16'sd1606};
        6'd18: inverse_twiddle = {16'sd16069, -16'sd3196};
        6'd19: inverse_twiddle = {16'sd15679, -16'sd4756};
        6'd20: inverse_twiddle = {16'sd15137, -16'sd6270};
        6'd21: inverse_twiddle = {16'sd14449, -16'sd7723};
        6'd22: inverse_twiddle = {16'sd13623, -16'sd9102};
        6'd23: inverse_twiddle = {16'sd12665, -16'sd10394};
        6'd24: inverse_twiddle = {16'sd11585, -16'sd11585};
        6'd25: inverse_twiddle = {16'sd10394, -16'sd12665};
        6'd26: inverse_twiddle = {16'sd9102, -16'sd13623};
        6'd27: inverse_twiddle = {16'sd7723, -16'sd14449};
        6'd28: inverse_twiddle = {16'sd6270, -16'sd15137};
        6'd29: inverse_twiddle = {16'sd4756, -16'sd15679};
        6'd30: inverse_twiddle = {16'sd3196, -16'sd16069};
        6'd31: inverse_twiddle = {16'sd1606, -16'sd16305};
        6'd32: inverse_twiddle = {16'sd0, -16'sd16384};
        6'd33: inverse_twiddle = {-16'sd1606, -16'sd16305};
        6'd34: inverse_twiddle = {-16'sd3196, -16'sd16069};
        6'd35: inverse_twiddle = {-16'sd4756, -16'sd15679};
        6'd36: inverse_twiddle = {-16'sd6270, -16'sd15137};
        6'd37: inverse_twiddle = {-16'sd7723, -16'sd14449};
        6'd38: inverse_twiddle = {-16'sd9102, -16'sd13623};
        6'd39: inverse_twiddle = {-16'sd10394, -16'sd12665};
        6'd40: inverse_twiddle = {-16'sd11585, -16'sd11585};
        6'd41: inverse_twiddle = {-16'sd12665, -16'sd10394};
        6'd42: inverse_twiddle = {-16'sd13623, -16'sd9102};
        6'd43: inverse_twiddle = {-16'sd14449, -16'sd7723};
        6'd44: inverse_twiddle = {-16'sd15137, -16'sd6270};
        6'd45: inverse_twiddle = {-16'sd15679, -16'sd4756};
        6'd46: inverse_twiddle = {-16'sd16069, -16'sd3196};
        6'd47: inverse_twiddle = {-16'sd16305, -16'sd1606};
        6'd48: inverse_twiddle = {-16'sd16384, 16'sd0};
        6'd49: inverse_twiddle = {-16'sd16305, 16'sd1606};
        6'd50: inverse_twiddle = {-16'sd16069, 16'sd3196};
        6'd51: inverse_twiddle = {-16'sd15679, 16'sd4756};
        6'd52: inverse_twiddle = {-16'sd15137, 16'sd6270};
        6'd53: inverse_twiddle = {-16'sd14449, 16'sd7723};
        6'd54: inverse_twiddle = {-16'sd13623, 16'sd9102};
        6'd55: inverse_twiddle = {-16'sd12665, 16'sd10394};
        6'd56: inverse_twiddle = {-16'sd11585, 16'sd11585};
        6'd57: inverse_twiddle = {-16'sd10394, 16'sd12665};
        6'd58: inverse_twiddle = {-16'sd9102, 16'sd13623};
        6'd59: inverse_twiddle = {-16'sd7723, 16'sd14449};
        6'd60: inverse_twiddle = {-16'sd6270, 16'sd15137};
        6'd61: inverse_twiddle = {-16'sd4756, 16'sd15679};
        6'd62: inverse_twiddle = {-16'sd3196, 16'sd16069};
        6'd63: inverse_twiddle = {-16'sd1606, 16'sd16305};
      default: inverse_twiddle = '0;
    endcase
  endfunction

  logic       pipeline_clk;
  logic       pipeline_enable;
  logic [4:0] flush_count;
  logic       flush_active;
  logic       last_read;

  logic [127:0] transport_data;
  logic         label_valid [AGE_ROUND+1];
  logic [3:0]   label_pos [AGE_ROUND+1];
  logic [5:0]   label_beam [AGE_ROUND+1];
  logic         label_tag [AGE_ROUND+1];

  logic signed [15:0] y_re [4];
  logic signed [15:0] y_im [4];
  logic signed [16:0] t_re [4];
  logic signed [16:0] t_im [4];
  logic signed [18:0] a_re [4];
  logic signed [18:0] a_im [4];
  logic [2:0]         delay_shift;

  // Flush counter and clock gate
  assign last_read = read_valid && read_beam == 6'd63 && read_step == 4'd15;
  assign flush_active = flush_count != 5'd0;

  always_ff @(posedge clk) begin
    if (rst)
      flush_count <= 5'd0;
    else if (last_read)
      flush_count <= 5'(LATENCY);
    else if (flush_active)
      flush_count <= flush_count - 5'd1;
  end

  // Reset opens the gate too, or a reset that comes while it is closed would leave tap_valid set
  assign pipeline_enable = read_valid | flush_active | rst;

  srsc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (pipeline_enable),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  // Transport register, zeros while flushing
  always_ff @(posedge pipeline_clk) begin
    transport_data <= read_valid ? read_data : '0;
    label_pos[0] <= read_valid ? read_step : 4'd0;
    label_beam[0] <= read_beam;
    label_tag[0] <= read_tag;
  end

  always_ff @(posedge pipeline_clk) begin
    if (rst)
      label_valid[0] <= 1'b0;
    else
      label_valid[0] <= read_valid;
  end

  // Side band, at the same age as the data
  always_ff @(posedge pipeline_clk) begin
    for (int age = 1; age <= AGE_ROUND; age++) begin
      label_pos[age] <= label_pos[age-1];
      label_beam[age] <= label_beam[age-1];
      label_tag[age] <= label_tag[age-1];
    end
  end

  always_ff @(posedge pipeline_clk) begin
    for (int age = 1; age <= AGE_ROUND; age++) begin
      if (rst)
        label_valid[age] <= 1'b0;
      else
        label_valid[age] <= label_valid[age-1];
    end
  end

  // Radix-4 butterfly across the read lanes
  for (genvar j = 0; j < 4; j++) begin : read_lane
    assign y_re[j] = transport_data[32*j +: 16];
    assign y_im[j] = transport_data[32*j+16 +: 16];
  end

  assign t_re[0] = y_re[0] + y_re[2];
  assign t_im[0] = y_im[0] + y_im[2];
  assign t_re[1] = y_re[0] - y_re[2];
  assign t_im[1] = y_im[0] - y_im[2];
  assign t_re[2] = y_re[1] + y_re[3];
  assign t_im[2] = y_im[1] + y_im[3];
  assign t_re[3] = y_re[1] - y_re[3];
  assign t_im[3] = y_im[1] - y_im[3];

  assign a_re[0] = 19'(t_re[0]) + 19'(t_re[2]);
  assign a_im[0] = 19'(t_im[0]) + 19'(t_im[2]);
  assign a_re[1] = 19'(t_re[1]) - 19'(t_im[3]);
  assign a_im[1] = 19'(t_im[1]) + 19'(t_re[3]);
  assign a_re[2] = 19'(t_re[0]) - 19'(t_re[2]);
  assign a_im[2] = 19'(t_im[0]) - 19'(t_im[2]);
  assign a_re[3] = 19'(t_re[1]) + 19'(t_im[3]);
  assign a_im[3] = 19'(t_im[1]) - 19'(t_re[3]);

  assign delay_shift = label_tag[AGE_ROUND] ? delay_shift1 : delay_shift0;

  for (genvar q = 0; q < 4; q++) begin : lane
    logic signed [18:0] w64_re;
    logic signed [18:0] w64_im;
    logic signed [20:0] w16_re;
    logic signed [20:0] w16_im;
    logic [3:0]         w16_exponent;
    logic [3:0]         w16_pos;
    logic signed [15:0] tap_re;
    logic signed [15:0] tap_im;

    // W64 twiddle, index step * q; lane 0 is only delayed
    if (q == 0) begin : w64_bypass
      logic signed [18:0] delay_re [MUL_LATENCY];
      logic signed [18:0] delay_im [MUL_LATENCY];

      always_ff @(posedge pipeline_clk) begin
        delay_re[0] <= a_re[0];
        delay_im[0] <= a_im[0];
        for (int stage = 1; stage < MUL_LATENCY; stage++) begin
          delay_re[stage] <= delay_re[stage-1];
          delay_im[stage] <= delay_im[stage-1];
        end
      end

      assign w64_re = delay_re[MUL_LATENCY-1];
      assign w64_im = delay_im[MUL_LATENCY-1];
    end else begin : w64_multiply
      logic [5:0]  w64_index;
      logic [31:0] w64_twiddle;

      assign w64_index = label_pos[0] * 6'(q);
      assign w64_twiddle = inverse_twiddle(w64_index);

      srsc_cmul #(.DATA_W(19)) u_w64 (
        .clk        (pipeline_clk),
        .in_re      (a_re[q]),
        .in_im      (a_im[q]),
        .twiddle_re (w64_twiddle[15:0]),
        .twiddle_im (w64_twiddle[31:16]),
        .out_re     (w64_re),
        .out_im     (w64_im)
      );
    end

    // 16-point SDF: spans 8, 4, 2, 1; spans 4 and 1 rotate by j in the second half of their pair
    for (genvar s = 0; s < 4; s++) begin : stage
      localparam int SPAN = 8 >> s;
      localparam int IN_W = 19 + s;
      localparam int OUT_W = IN_W + 1;
      localparam int CONTROL_BIT = 3 - s;
      localparam int AGE_IN = (s == 0) ? AGE_SPAN8 : (s == 1) ? AGE_SPAN4 : (s == 2) ? AGE_SPAN2 : AGE_SPAN1;

      logic signed [IN_W-1:0]  in_re;
      logic signed [IN_W-1:0]  in_im;
      logic signed [OUT_W-1:0] line_re [SPAN];
      logic signed [OUT_W-1:0] line_im [SPAN];
      logic signed [OUT_W-1:0] line_out_re;
      logic signed [OUT_W-1:0] line_out_im;
      logic signed [IN_W-1:0]  operand_re;
      logic signed [IN_W-1:0]  operand_im;
      logic signed [OUT_W-1:0] plus_re;
      logic signed [OUT_W-1:0] plus_im;
      logic signed [OUT_W-1:0] minus_re;
      logic signed [OUT_W-1:0] minus_im;
      logic signed [OUT_W-1:0] line_in_re;
      logic signed [OUT_W-1:0] line_in_im;
      logic signed [OUT_W-1:0] butterfly_re;
      logic signed [OUT_W-1:0] butterfly_im;
      logic signed [OUT_W-1:0] result_re;
      logic signed [OUT_W-1:0] result_im;
      logic                    second_half;
      logic                    rotate;

      if (s == 0) begin : from_w64
        assign in_re = w64_re;
        assign in_im = w64_im;
      end else if (s == 2) begin : from_w16
        assign in_re = w16_re;
        assign in_im = w16_im;
      end else begin : from_stage
        assign in_re = stage[s-1].result_re;
        assign in_im = stage[s-1].result_im;
      end

      assign second_half = label_pos[AGE_IN][CONTROL_BIT];

      if (s % 2 == 1) begin : trivial_rotation
        assign rotate = second_half && label_pos[AGE_IN][CONTROL_BIT+1];
      end else begin : no_rotation
        assign rotate = 1'b0;
      end

      // Multiplying by j swaps the parts, so the sign moves into the real add and subtract
      assign operand_re = rotate ? in_im : in_re;
      assign operand_im = rotate ? in_re : in_im;
      assign line_out_re = line_re[SPAN-1];
      assign line_out_im = line_im[SPAN-1];
      assign plus_re = line_out_re + operand_re;
      assign plus_im = line_out_im + operand_im;
      assign minus_re = line_out_re - operand_re;
      assign minus_im = line_out_im - operand_im;

      always_comb begin
        if (second_half) begin
          butterfly_re = rotate ? minus_re : plus_re;
          butterfly_im = plus_im;
          line_in_re = rotate ? plus_re : minus_re;
          line_in_im = minus_im;
        end else begin
          butterfly_re = line_out_re;
          butterfly_im = line_out_im;
          line_in_re = OUT_W'(in_re);
          line_in_im = OUT_W'(in_im);
        end
      end

      always_ff @(posedge pipeline_clk) begin
        line_re[0] <= line_in_re;
        line_im[0] <= line_in_im;
        for (int slot = 1; slot < SPAN; slot++) begin
          line_re[slot] <= line_re[slot-1];
          line_im[slot] <= line_im[slot-1];
        end
      end

      // The span-4 result goes straight into the W16 multiplier's operand register
      if (s == 1) begin : unregistered
        assign result_re = butterfly_re;
        assign result_im = butterfly_im;
      end else begin : registered
        always_ff @(posedge pipeline_clk) begin
          result_re <= butterfly_re;
          result_im <= butterfly_im;
        end
      end
    end

    // W16 twiddle exponent k3*(m1 + 2*m2), with k3 = p[1:0], m1 = p[3], m2 = p[2]
    assign w16_pos = label_pos[AGE_W16];
    assign w16_exponent = w16_pos[1:0] * {w16_pos[2], w16_pos[3]};

    srsc_w16_rotate #(.DATA_W(21)) u_w16 (
      .clk      (pipeline_clk),
      .in_re    (stage[1].result_re),
      .in_im    (stage[1].result_im),
      .exponent (w16_exponent),
      .out_re   (w16_re),
      .out_im   (w16_im)
    );

    // Final rounding by the delay shift
    srsc_round_sat #(.IN_W(23), .SHIFT_W(3)) u_round_re (
      .value  (stage[3].result_re),
      .shift  (delay_shift),
      .result (tap_re)
    );

    srsc_round_sat #(.IN_W(23), .SHIFT_W(3)) u_round_im (
      .value  (stage[3].result_im),
      .shift  (delay_shift),
      .result (tap_im)
    );

    always_ff @(posedge pipeline_clk) begin
      tap_data[32*q +: 16] <= tap_re;
      tap_data[32*q+16 +: 16] <= tap_im;
    end
  end

  // Tap register
  always_ff @(posedge pipeline_clk) begin
    tap_pos <= label_pos[AGE_ROUND];
    tap_beam <= label_beam[AGE_ROUND];
    tap_tag <= label_tag[AGE_ROUND];
  end

  always_ff @(posedge pipeline_clk) begin
    if (rst)
      tap_valid <= 1'b0;
    else
      tap_valid <= label_valid[AGE_ROUND];
  end

endmodule
