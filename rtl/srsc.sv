// Sorrel-SRSC: angle-delay compressor of SRS channel estimates
module srsc
  import srsc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic        s_axis_tvalid,
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,

  output logic        m_axis_tvalid,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast
);

  // The scan chains are stitched into the netlist after synthesis, which drives
  // scan_out and reads scan_in there
  assign scan_out = 8'd0;

  logic rst;
  logic output_enable;

  srsc_reset_sync u_reset_sync (
    .clk           (clk),
    .rst_n         (rst_n),
    .rst           (rst),
    .output_enable (output_enable)
  );

  // Input framer
  logic        beat_valid;
  logic [63:0] beat_data;
  logic [9:0]  beat_index;
  logic        beat_missing_tlast;
  settings_t   beat_settings;

  srsc_in_framer u_in_framer (
    .clk                (clk),
    .rst                (rst),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tdata       (s_axis_tdata),
    .s_axis_tuser       (s_axis_tuser),
    .s_axis_tlast       (s_axis_tlast),
    .beat_valid         (beat_valid),
    .beat_data          (beat_data),
    .beat_index         (beat_index),
    .beat_missing_tlast (beat_missing_tlast),
    .beat_settings      (beat_settings)
  );

  // Spatial DFT
  logic         word_valid;
  logic [127:0] word_data;
  logic [5:0]   word_freq;
  logic [3:0]   word_group;
  settings_t    word_settings;
  logic         word_missing_tlast;

  srsc_spatial_dft u_spatial_dft (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .beat_valid         (beat_valid),
    .beat_data          (beat_data),
    .beat_index         (beat_index),
    .beat_missing_tlast (beat_missing_tlast),
    .beat_settings      (beat_settings),
    .word_valid         (word_valid),
    .word_data          (word_data),
    .word_freq          (word_freq),
    .word_group         (word_group),
    .word_settings      (word_settings),
    .word_missing_tlast (word_missing_tlast)
  );

  // Corner turn
  logic         read_valid;
  logic [127:0] read_data;
  logic [3:0]   read_step;
  logic [5:0]   read_beam;
  logic         read_tag;
  settings_t    backend_settings0;
  settings_t    backend_settings1;

  srsc_corner_turn u_corner_turn (
    .clk                (clk),
    .rst                (rst),
    .word_valid         (word_valid),
    .word_data          (word_data),
    .word_freq          (word_freq),
    .word_group         (word_group),
    .word_settings      (word_settings),
    .word_missing_tlast (word_missing_tlast),
    .read_valid         (read_valid),
    .read_data          (read_data),
    .read_step          (read_step),
    .read_beam          (read_beam),
    .read_tag           (read_tag),
    .backend_settings0  (backend_settings0),
    .backend_settings1  (backend_settings1)
  );

  // Delay IDFT
  logic         tap_valid;
  logic [127:0] tap_data;
  logic [3:0]   tap_pos;
  logic [5:0]   tap_beam;
  logic         tap_tag;

  srsc_delay_idft u_delay_idft (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .read_valid   (read_valid),
    .read_data    (read_data),
    .read_step    (read_step),
    .read_beam    (read_beam),
    .read_tag     (read_tag),
    .delay_shift0 (backend_settings0.delay_shift),
    .delay_shift1 (backend_settings1.delay_shift),
    .tap_valid    (tap_valid),
    .tap_data     (tap_data),
    .tap_pos      (tap_pos),
    .tap_beam     (tap_beam),
    .tap_tag      (tap_tag)
  );

  // Power and noise. The output framer takes the sums when the list closes, which the
  // power unit's fixed timing allows, so the sums' strobe and tag stay open.
  logic         cand_valid;
  logic [127:0] cand_power;
  logic [127:0] cand_iq;
  logic [43:0]  cand_bin;
  logic         cand_first;
  logic         cand_last;
  logic         cand_tag;
  logic [43:0]  total_power;
  logic [43:0]  window_power;

  srsc_power u_power (
    .clk           (clk),
    .rst           (rst),
    .tap_valid     (tap_valid),
    .tap_data      (tap_data),
    .tap_pos       (tap_pos),
    .tap_beam      (tap_beam),
    .tap_tag       (tap_tag),
    .window_start0 (backend_settings0.window_start),
    .window_start1 (backend_settings1.window_start),
    .window_log2_0 (backend_settings0.window_log2),
    .window_log2_1 (backend_settings1.window_log2),
    .cand_valid    (cand_valid),
    .cand_power    (cand_power),
    .cand_iq       (cand_iq),
    .cand_bin      (cand_bin),
    .cand_first    (cand_first),
    .cand_last     (cand_last),
    .cand_tag      (cand_tag),
    .sums_valid    (),
    .total_power   (total_power),
    .window_power  (window_power),
    .sums_tag      ()
  );

  // Top-K
  logic                     list_valid;
  logic [LIST_DEPTH-1:0]    list_entry_valid;
  logic [LIST_DEPTH*32-1:0] list_power;
  logic [LIST_DEPTH*11-1:0] list_bin;
  logic [LIST_DEPTH*32-1:0] list_iq;
  logic                     list_tag;

  srsc_topk u_topk (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .cand_valid       (cand_valid),
    .cand_power       (cand_power),
    .cand_iq          (cand_iq),
    .cand_bin         (cand_bin),
    .cand_first       (cand_first),
    .cand_last        (cand_last),
    .cand_tag         (cand_tag),
    .list_valid       (list_valid),
    .list_entry_valid (list_entry_valid),
    .list_power       (list_power),
    .list_bin         (list_bin),
    .list_iq          (list_iq),
    .list_tag         (list_tag)
  );

  // Output framer
  srsc_out_framer u_out_framer (
    .clk               (clk),
    .rst               (rst),
    .output_enable     (output_enable),
    .scan_en           (scan_en),
    .list_valid        (list_valid),
    .list_entry_valid  (list_entry_valid),
    .list_power        (list_power),
    .list_bin          (list_bin),
    .list_iq           (list_iq),
    .list_tag          (list_tag),
    .total_power       (total_power),
    .window_power      (window_power),
    .backend_settings0 (backend_settings0),
    .backend_settings1 (backend_settings1),
    .m_axis_tvalid     (m_axis_tvalid),
    .m_axis_tdata      (m_axis_tdata),
    .m_axis_tuser      (m_axis_tuser),
    .m_axis_tlast      (m_axis_tlast)
  );

endmodule
