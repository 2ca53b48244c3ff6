// Output framer. When the top-K list of a matrix closes, its bins and I/Q are copied into an
// output buffer, the survivors (a prefix of the list) are found by comparing 16 * P with the
// noise floor times the factor, and the report goes out as a header beat followed by one beat
// per survivor. The threshold takes two stages and is formed ahead of list_valid, because
// list_tag, window_power and the back-end settings already hold the closing matrix's values
// in the cycle before it. The header leaves three cycles after list_valid. The port
// registers are followed by an AND with output_enable, which drops the stream as soon as
// rst_n falls, because the core reset reaches the registers only two edges later.
module srsc_out_framer
  import srsc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     output_enable,
  input  logic                     scan_en,

  input  logic                     list_valid,
  input  logic [LIST_DEPTH-1:0]    list_entry_valid,
  input  logic [LIST_DEPTH*32-1:0] list_power,
  input  logic [LIST_DEPTH*11-1:0] list_bin,
  input  logic [LIST_DEPTH*32-1:0] list_iq,
  input  logic                     list_tag,
  input  logic [43:0]              total_power,
  input  logic [43:0]              window_power,
  input  settings_t                backend_settings0,
  input  settings_t                backend_settings1,

  output logic                     m_axis_tvalid,
  output logic [63:0]              m_axis_tdata,
  output logic                     m_axis_tuser,
  output logic                     m_axis_tlast
);

  localparam int POWER_W = 32;
  localparam int BIN_W = 11;
  localparam int IQ_W = 32;
  localparam int TAP_W = BIN_W + IQ_W;
  localparam int SUM_W = 44;
  localparam int FLOOR_W = SUM_W - 6;
  localparam int THRESHOLD_W = FLOOR_W + 8;
  localparam int COUNT_W = 5;
  localparam int INDEX_W = 4;

  function automatic logic [THRESHOLD_W-1:0] majority(
    input logic [THRESHOLD_W-1:0] first,
    input logic [THRESHOLD_W-1:0] second,
    input logic [THRESHOLD_W-1:0] third
  );
    return (first & second) | (first & third) | (second & third);
  endfunction

  settings_t settings;

  assign settings = list_tag ? backend_settings1 : backend_settings0;

  logic [7:0] factor;

  assign factor = settings.factor;

  // Threshold = floor times factor, over two stages. The eight partial products are reduced
  // in carry-save form in the first, and only the second propagates a carry, because an
  // array multiplier with the floor's shift in front of it would not fit in one cycle.
  logic [FLOOR_W-1:0]     noise_floor;
  logic [THRESHOLD_W-1:0] partial [8];
  logic [THRESHOLD_W-1:0] sum_a;
  logic [THRESHOLD_W-1:0] carry_a;
  logic [THRESHOLD_W-1:0] sum_b;
  logic [THRESHOLD_W-1:0] carry_b;
  logic [THRESHOLD_W-1:0] sum_c;
  logic [THRESHOLD_W-1:0] carry_c;
  logic [THRESHOLD_W-1:0] sum_d;
  logic [THRESHOLD_W-1:0] carry_d;
  logic [THRESHOLD_W-1:0] sum_e;
  logic [THRESHOLD_W-1:0] carry_e;
  logic [THRESHOLD_W-1:0] threshold_sum;
  logic [THRESHOLD_W-1:0] threshold_carry;
  logic [THRESHOLD_W-1:0] threshold;

  always_comb begin
    noise_floor = FLOOR_W'(window_power >> (4'd6 + {1'b0, settings.window_log2}));

    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      partial[bit_index] = factor[bit_index] ? THRESHOLD_W'(noise_floor) << bit_index : '0;
    end

    // 8 to 6
    sum_a = partial[0] ^ partial[1] ^ partial[2];
    carry_a = majority(partial[0], partial[1], partial[2]) << 1;
    sum_b = partial[3] ^ partial[4] ^ partial[5];
    carry_b = majority(partial[3], partial[4], partial[5]) << 1;

    // 6 to 4
    sum_c = sum_a ^ carry_a ^ sum_b;
    carry_c = majority(sum_a, carry_a, sum_b) << 1;
    sum_d = carry_b ^ partial[6] ^ partial[7];
    carry_d = majority(carry_b, partial[6], partial[7]) << 1;

    // 4 to 3
    sum_e = sum_c ^ carry_c ^ sum_d;
    carry_e = majority(sum_c, carry_c, sum_d) << 1;
  end

  always_ff @(posedge clk) begin
    threshold_sum <= sum_e ^ carry_e ^ carry_d;
    threshold_carry <= majority(sum_e, carry_e, carry_d) << 1;
    threshold <= threshold_sum + threshold_carry;
  end

  // Stage 1: list copied into the output buffer
  logic buffer_clk;
  logic [TAP_W-1:0] tap_word [LIST_DEPTH];
  logic report_start;

  srsc_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (list_valid),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    for (int entry = 0; entry < LIST_DEPTH; entry++) begin
      tap_word[entry] <= {list_bin[entry*BIN_W +: BIN_W], list_iq[entry*IQ_W +: IQ_W]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      report_start <= 1'b0;
    else
      report_start <= list_valid;
  end

  // Stage 2: survivors, while the list still holds the matrix
  logic [LIST_DEPTH-1:0] survivor;
  logic discarded;
  logic missing_tlast;
  logic report_header;

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < LIST_DEPTH; entry++) begin
      survivor[entry] <= list_entry_valid[entry]
                      && 5'(entry) < settings.topk
                      && THRESHOLD_W'({list_power[entry*POWER_W +: POWER_W], 4'b0}) >= threshold;
    end
    discarded <= settings.discarded;
    missing_tlast <= settings.missing_tlast;
  end

  always_ff @(posedge clk) begin
    if (rst)
      report_header <= 1'b0;
    else
      report_header <= report_start;
  end

  // Survivor count; the survivors are a prefix of the list
  logic [COUNT_W-1:0] survivor_count;

  always_comb begin
    survivor_count = '0;
    for (int entry = 0; entry < LIST_DEPTH; entry++) begin
      survivor_count = survivor_count + COUNT_W'(survivor[entry]);
    end
  end

  // Stage 3: header beat, then one beat per survivor
  logic [COUNT_W-1:0] beats_left;
  logic [INDEX_W-1:0] beat_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      beats_left <= '0;
    end else if (report_header) begin
      beats_left <= survivor_count;
    end else if (beats_left != 0) begin
      beats_left <= beats_left - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (report_header)
      beat_index <= '0;
    else if (beats_left != 0)
      beat_index <= beat_index + 1'b1;
  end

  logic        port_valid;
  logic [63:0] port_data;
  logic        port_user;
  logic        port_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      port_user <= 1'b0;
      port_last <= 1'b0;
      port_data <= '0;
    end else if (report_header) begin
      port_valid <= 1'b1;
      port_user <= 1'b1;
      port_last <= survivor_count == 0;
      port_data <= {13'b0, missing_tlast, discarded, survivor_count, total_power};
    end else if (beats_left != 0) begin
      port_valid <= 1'b1;
      port_user <= 1'b0;
      port_last <= beats_left == 1;
      port_data <= {21'b0, tap_word[beat_index]};
    end else begin
      port_valid <= 1'b0;
      port_user <= 1'b0;
      port_last <= 1'b0;
      port_data <= '0;
    end
  end

  // Output stream, held at 0 from the fall of rst_n. The gates are kit cells, so
  // that synthesis maps the rest of the block as it would without them. Bits 63:51
  // are 0 in both beat formats and need no gate.
  srsc_output_gate #(
    .WIDTH (54)
  ) u_output_gate (
    .data    ({port_last, port_user, port_valid, port_data[50:0]}),
    .enable  (output_enable),
    .gated   ({m_axis_tlast, m_axis_tuser, m_axis_tvalid, m_axis_tdata[50:0]})
  );

  assign m_axis_tdata[63:51] = port_data[63:51];

  // A new list must not arrive while a report is under way, because it overwrites the buffer
  always_ff @(posedge clk) begin
    if (!rst) begin
      report_overlap: assert (!(list_valid && (report_start || report_header || beats_left != 0)));
    end
  end

endmodule
