// Input framer. The west stream is registered at the port, settings beats replace the
// pending settings, and data beats are counted 0 to 1023. A matrix takes its settings
// snapshot at beat 0. A beat with an early tlast discards the matrix and flags the next one,
// and after a beat 1023 without tlast the data beats are dropped up to the next tlast.
module srsc_in_framer
  import srsc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        s_axis_tvalid,
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,

  output logic        beat_valid,
  output logic [63:0] beat_data,
  output logic [9:0]  beat_index,
  output logic        beat_missing_tlast,
  output settings_t   beat_settings
);

  logic        port_valid;
  logic [63:0] port_data;
  logic        port_user;
  logic        port_last;

  settings_t   pending;
  settings_t   decoded;
  logic [9:0]  beat_count;
  logic        dropping;

  logic        settings_beat;
  logic        data_beat;
  logic        last_beat;
  logic        early_last;
  logic        pass;
  logic        first_beat;
  logic        drop_end;
  logic        drop_start;

  // Port registers
  always_ff @(posedge clk) begin
    if (rst)
      port_valid <= 1'b0;
    else
      port_valid <= s_axis_tvalid;
  end

  always_ff @(posedge clk) begin
    port_data <= s_axis_tdata;
    port_user <= s_axis_tuser;
    port_last <= s_axis_tlast;
  end

  // Beat classification
  assign settings_beat = port_valid && port_user;
  assign data_beat = port_valid && !port_user;
  assign last_beat = beat_count == 10'd1023;
  assign early_last = data_beat && !dropping && port_last && !last_beat;
  assign pass = data_beat && !dropping && !early_last;
  assign first_beat = pass && beat_count == 10'd0;
  assign drop_start = pass && last_beat && !port_last;
  assign drop_end = data_beat && dropping && port_last;

  // Settings decode with clamping
  always_comb begin
    decoded = pending;
    decoded.topk = (port_data[4:0] > 5'd16) ? 5'd16 : port_data[4:0];
    decoded.window_start = port_data[13:8];
    decoded.window_log2 = (port_data[18:16] > 3'd5) ? 3'd5 : port_data[18:16];
    decoded.factor = port_data[31:24];
    decoded.spatial_shift = (port_data[34:32] > 3'd4) ? 3'd4 : port_data[34:32];
    decoded.delay_shift = (port_data[38:36] > 3'd6) ? 3'd6 : port_data[38:36];
  end

  // Pending settings and discarded flag
  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= SETTINGS_RESET;
    end else begin
      if (settings_beat)
        pending <= decoded;
      if (first_beat)
        pending.discarded <= 1'b0;
      if (early_last)
        pending.discarded <= 1'b1;
    end
  end

  // Beat counter and drop state
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_count <= 10'd0;
      dropping <= 1'b0;
    end else begin
      if (pass)
        beat_count <= beat_count + 10'd1;
      else if (early_last)
        beat_count <= 10'd0;

      if (drop_start)
        dropping <= 1'b1;
      else if (drop_end)
        dropping <= 1'b0;
    end
  end

  // Output registers
  always_ff @(posedge clk) begin
    if (rst)
      beat_valid <= 1'b0;
    else
      beat_valid <= pass;
  end

  always_ff @(posedge clk) begin
    beat_data <= port_data;
    beat_index <= beat_count;
    beat_missing_tlast <= last_beat && !port_last;
  end

  always_ff @(posedge clk) begin
    if (first_beat)
      beat_settings <= pending;
  end

endmodule
