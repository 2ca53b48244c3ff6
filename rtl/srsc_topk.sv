// Top-K selector. Keeps the 16 largest keys {P, 2047 - bin} of a matrix in one list sorted
// from rank 0 down, with invalid entries at the end. Each group of four candidates is ranked
// in stage 1, compared with every list entry in stage 2, and merged into the list in stage 3,
// where each position takes an old entry shifted by 0 to 4 places or one of the candidates.
// Groups come at least two cycles apart, so stage 2 always reads the list after the previous
// group's write, and stage 1 holds a group for both later stages.
module srsc_topk
  import srsc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  cand_valid,
  input  logic [LANES*32-1:0]   cand_power,
  input  logic [LANES*32-1:0]   cand_iq,
  input  logic [LANES*11-1:0]   cand_bin,
  input  logic                  cand_first,
  input  logic                  cand_last,
  input  logic                  cand_tag,

  output logic                  list_valid,
  output logic [LIST_DEPTH-1:0] list_entry_valid,
  output logic [LIST_DEPTH*32-1:0] list_power,
  output logic [LIST_DEPTH*11-1:0] list_bin,
  output logic [LIST_DEPTH*32-1:0] list_iq,
  output logic                  list_tag
);

  localparam int POWER_W = 32;
  localparam int BIN_W = 11;
  localparam int IQ_W = 32;
  localparam int KEY_W = POWER_W + BIN_W;

  // Candidate keys; 2047 - bin is the inverted bin
  logic [KEY_W-1:0] cand_key [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      cand_key[lane] = {cand_power[lane*POWER_W +: POWER_W], ~cand_bin[lane*BIN_W +: BIN_W]};
    end
  end

  // Stage 1: every pair of lanes compared at once. Equal keys keep lane order, so the ranks
  // are always a permutation. The lanes stay in place and stage 3 applies the ranks.
  logic ahead [LANES][LANES];
  logic [1:0] ahead_total;
  logic [LANES-1:0] next_rank [LANES];

  always_comb begin
    for (int first = 0; first < LANES; first++) begin
      ahead[first][first] = 1'b0;
      for (int second = first + 1; second < LANES; second++) begin
        ahead[first][second] = cand_key[first] >= cand_key[second];
        ahead[second][first] = !ahead[first][second];
      end
    end

    for (int lane = 0; lane < LANES; lane++) begin
      ahead_total = '0;
      for (int other = 0; other < LANES; other++) begin
        ahead_total = ahead_total + 2'(ahead[other][lane]);
      end
      for (int rank = 0; rank < LANES; rank++) begin
        next_rank[lane][rank] = ahead_total == 2'(rank);
      end
    end
  end

  logic [POWER_W-1:0] held_power [LANES];
  logic [BIN_W-1:0]   held_bin [LANES];
  logic [IQ_W-1:0]    held_iq [LANES];
  logic [LANES-1:0]   held_rank [LANES];
  logic held_valid;
  logic held_first;
  logic held_last;
  logic held_tag;

  always_ff @(posedge clk) begin
    if (rst)
      held_valid <= 1'b0;
    else
      held_valid <= cand_valid;
  end

  // Held until the next group, so that stage 3 still finds the group here
  always_ff @(posedge clk) begin
    if (cand_valid) begin
      for (int lane = 0; lane < LANES; lane++) begin
        held_power[lane] <= cand_power[lane*POWER_W +: POWER_W];
        held_bin[lane] <= cand_bin[lane*BIN_W +: BIN_W];
        held_iq[lane] <= cand_iq[lane*IQ_W +: IQ_W];
      end
      for (int lane = 0; lane < LANES; lane++)
        held_rank[lane] <= next_rank[lane];
      held_first <= cand_first;
      held_last <= cand_last;
      held_tag <= cand_tag;
    end
  end

  // Group spacing
  always_ff @(posedge clk) begin
    if (!rst) begin
      consecutive_groups: assert (!(cand_valid && held_valid));
    end
  end

  // List entries
  logic [POWER_W-1:0] entry_power [LIST_DEPTH];
  logic [BIN_W-1:0]   entry_bin [LIST_DEPTH];
  logic [IQ_W-1:0]    entry_iq [LIST_DEPTH];
  logic [LIST_DEPTH-1:0] entry_valid;
  logic entry_tag;

  // Stage 2: lane beats entry. A matrix's first group sees every entry as empty.
  logic [LIST_DEPTH-1:0] beats [LANES];
  logic insert_valid;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int entry = 0; entry < LIST_DEPTH; entry++) begin
        beats[lane][entry] <= held_first
                           || !entry_valid[entry]
                           || {held_power[lane], ~held_bin[lane]}
                              > {entry_power[entry], ~entry_bin[entry]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      insert_valid <= 1'b0;
    else
      insert_valid <= held_valid;
  end

  // Stage 3: one source per position. Old entry i moves down by the number of lanes that
  // beat it. A lane of rank r lands r places below the last entry that it does not beat.
  logic [2:0] beat_total;
  logic [LANES:0] entry_shift [LIST_DEPTH];
  logic [LANES-1:0] land [LIST_DEPTH];

  always_comb begin
    for (int entry = 0; entry < LIST_DEPTH; entry++) begin
      beat_total = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        beat_total = beat_total + 3'(beats[lane][entry]);
      end
      for (int shift = 0; shift <= LANES; shift++) begin
        entry_shift[entry][shift] = beat_total == 3'(shift);
      end
    end

    for (int position = 0; position < LIST_DEPTH; position++) begin
      land[position] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        for (int rank = 0; rank < LANES; rank++) begin
          if (position == rank) begin
            land[position][lane] = land[position][lane]
                                 || (held_rank[lane][rank] && beats[lane][0]);
          end else if (position > rank) begin
            land[position][lane] = land[position][lane]
                                 || (held_rank[lane][rank]
                                     && beats[lane][position-rank]
                                     && !beats[lane][position-rank-1]);
          end
        end
      end
    end
  end

  logic [POWER_W-1:0] next_power [LIST_DEPTH];
  logic [BIN_W-1:0]   next_bin [LIST_DEPTH];
  logic [IQ_W-1:0]    next_iq [LIST_DEPTH];
  logic [LIST_DEPTH-1:0] next_valid;

  always_comb begin
    for (int position = 0; position < LIST_DEPTH; position++) begin
      next_power[position] = '0;
      next_bin[position] = '0;
      next_iq[position] = '0;
      next_valid[position] = 1'b0;

      for (int shift = 0; shift <= LANES; shift++) begin
        if (position >= shift && entry_shift[position-shift][shift]) begin
          next_power[position] = next_power[position] | entry_power[position-shift];
          next_bin[position] = next_bin[position] | entry_bin[position-shift];
          next_iq[position] = next_iq[position] | entry_iq[position-shift];
          next_valid[position] = next_valid[position] | (entry_valid[position-shift] && !held_first);
        end
      end

      for (int lane = 0; lane < LANES; lane++) begin
        if (land[position][lane]) begin
          next_power[position] = next_power[position] | held_power[lane];
          next_bin[position] = next_bin[position] | held_bin[lane];
          next_iq[position] = next_iq[position] | held_iq[lane];
          next_valid[position] = 1'b1;
        end
      end
    end
  end

  // List registers, clocked only in write cycles
  logic list_clk;

  srsc_clock_gate u_list_gate (
    .clk         (clk),
    .enable      (insert_valid),
    .test_enable (scan_en),
    .gated_clk   (list_clk)
  );

  // The tag is written with every group, so list_tag holds the matrix's tag from its first
  // write on; the output framer reads it in the cycle before list_valid.
  always_ff @(posedge list_clk) begin
    for (int position = 0; position < LIST_DEPTH; position++) begin
      entry_power[position] <= next_power[position];
      entry_bin[position] <= next_bin[position];
      entry_iq[position] <= next_iq[position];
    end
    entry_valid <= next_valid;
    entry_tag <= held_tag;
  end

  // List closed by the matrix's last group
  always_ff @(posedge clk) begin
    if (rst)
      list_valid <= 1'b0;
    else
      list_valid <= insert_valid && held_last;
  end

  always_comb begin
    for (int entry = 0; entry < LIST_DEPTH; entry++) begin
      list_power[entry*POWER_W +: POWER_W] = entry_power[entry];
      list_bin[entry*BIN_W +: BIN_W] = entry_bin[entry];
      list_iq[entry*IQ_W +: IQ_W] = entry_iq[entry];
    end
  end

  assign list_entry_valid = entry_valid;
  assign list_tag = entry_tag;

endmodule
