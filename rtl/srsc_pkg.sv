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

  // K 16, window taps 48..63, F 1.0, spatial shift 4, delay shift 6, no flags
  localparam settings_t SETTINGS_RESET = '{5'd16, 6'd48, 3'd4, 8'h10, 3'd4, 3'd6, 1'b0, 1'b0};

endpackage
