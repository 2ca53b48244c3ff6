package srsc_pkg;

  localparam int LANES = 4;
  localparam int SAMPLE_W = 16;
  localparam int BEATS_PER_MATRIX = 1024;
  localparam int BEAMS = 64;
  localparam int TAPS = 64;
  localparam int LIST_DEPTH = 16;

  // Settings of one matrix, clamped to their ranges when the settings beat is decoded
  typedef struct packed {
    logic [4:0] topk;
    logic [5:0] window_start;
    logic [2:0] window_log2;
    logic [7:0] factor;
    logic [2:0] spatial_shift;
    logic [2:0] delay_shift;
    logic       discarded;
    logic       missing_tlast;
  } settings_t;

  localparam settings_t SETTINGS_RESET = '{
    topk:          5'd16,
    window_start:  6'd48,
    window_log2:   3'd4,
    factor:        8'h10,
    spatial_shift: 3'd4,
    delay_shift:   3'd6,
    discarded:     1'b0,
    missing_tlast: 1'b0
  };

endpackage
