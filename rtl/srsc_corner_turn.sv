// Corner turn between the spatial DFT and the delay IDFT. Two sets of four SRAMs take
// turns: the write set takes one word of four beams per cycle, and the cycle after a
// matrix's last word its set is read by beam for exactly 1,024 cycles, one step of four
// frequencies per cycle, while the next matrix fills the other set. Each bank pair has
// its own channel of pin registers, set and lane muxes and a read register.
module srsc_corner_turn
  import srsc_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic         word_valid,
  input  logic [127:0] word_data,
  input  logic [5:0]   word_freq,
  input  logic [3:0]   word_group,
  input  settings_t    word_settings,
  input  logic         word_missing_tlast,

  output logic         read_valid,
  output logic [127:0] read_data,
  output logic [3:0]   read_step,
  output logic [5:0]   read_beam,
  output logic         read_tag,
  output settings_t    backend_settings0,
  output settings_t    backend_settings1
);

  // Write side
  logic       first_word;
  logic       last_word;
  logic       write_set;
  logic [7:0] write_address;

  assign first_word = word_valid && word_freq == 6'd0 && word_group == 4'd0;
  assign last_word = word_valid && word_freq == 6'd63 && word_group == 4'd15;
  assign write_address = {word_freq[3:0], word_group};

  always_ff @(posedge clk) begin
    if (rst)
      write_set <= 1'b0;
    else if (last_word)
      write_set <= !write_set;
  end

  // Settings snapshot per set
  settings_t snapshot_a;
  settings_t snapshot_b;

  always_ff @(posedge clk) begin
    if (first_word && !write_set)
      snapshot_a <= word_settings;
    if (last_word && !write_set)
      snapshot_a.missing_tlast <= word_missing_tlast;
  end

  always_ff @(posedge clk) begin
    if (first_word && write_set)
      snapshot_b <= word_settings;
    if (last_word && write_set)
      snapshot_b.missing_tlast <= word_missing_tlast;
  end

  // Read phase counter, beam-major
  logic       read_active;
  logic       read_set;
  logic [9:0] read_index;
  logic [7:0] read_address;

  always_ff @(posedge clk) begin
    if (rst)
      read_active <= 1'b0;
    else if (last_word)
      read_active <= 1'b1;
    else if (read_index == 10'd1023)
      read_active <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (last_word) begin
      read_index <= 10'd0;
      read_set <= write_set;
    end else if (read_active) begin
      read_index <= read_index + 10'd1;
    end
  end

  // Step k of beam b reads address k*16 + b/4 in every bank
  assign read_address = {read_index[3:0], read_index[9:6]};

  // Back-end settings copy at the first read of a set
  always_ff @(posedge clk) begin
    if (read_active && read_index == 10'd0 && !read_set)
      backend_settings0 <= snapshot_a;
    if (read_active && read_index == 10'd0 && read_set)
      backend_settings1 <= snapshot_b;
  end

  // Read side band: macro access, mux select, read register
  logic       access_valid;
  logic       access_tag;
  logic [9:0] access_index;
  logic       select_valid;
  logic       select_tag;
  logic [9:0] select_index;
  logic [1:0] select_lane;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_valid <= 1'b0;
      select_valid <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      access_valid <= read_active;
      select_valid <= access_valid;
      read_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    access_tag <= read_set;
    access_index <= read_index;
    select_tag <= access_tag;
    select_index <= access_index;
    read_tag <= select_tag;
    read_step <= select_index[3:0];
    read_beam <= select_index[9:4];
  end

  assign select_lane = select_index[5:4];

  // Bank channels
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic         bank_write;
    logic         write_a;
    logic         write_b;
    logic         read_a;
    logic         read_b;
    logic [127:0] write_data;
    logic [7:0]   address_a;
    logic [7:0]   address_b;
    logic         enable_a;
    logic         enable_b;
    logic         write_enable_a;
    logic         write_enable_b;
    logic [127:0] macro_word_a;
    logic [127:0] macro_word_b;
    logic [127:0] set_word;
    logic [31:0]  lane_word;
    logic [31:0]  read_word;

    assign bank_write = word_valid && word_freq[5:4] == 2'(bank);
    assign write_a = bank_write && !write_set;
    assign write_b = bank_write && write_set;
    assign read_a = read_active && !read_set;
    assign read_b = read_active && read_set;

    // Pin registers
    always_ff @(posedge clk) begin
      if (rst) begin
        enable_a <= 1'b0;
        enable_b <= 1'b0;
      end else begin
        enable_a <= write_a || read_a;
        enable_b <= write_b || read_b;
      end
    end

    // Loaded for its own bank only, which saves power and keeps synthesis from merging
    // the four channels' registers into one far from three of them
    always_ff @(posedge clk) begin
      if (bank_write)
        write_data <= word_data;
    end

    always_ff @(posedge clk) begin
      write_enable_a <= write_a;
      write_enable_b <= write_b;
      address_a <= write_a ? write_address : read_address;
      address_b <= write_b ? write_address : read_address;
    end

    srsc_sram_256x128 u_set_a (
      .clk          (clk),
      .chip_enable  (enable_a),
      .write_enable (write_enable_a),
      .address      (address_a),
      .write_data   (write_data),
      .read_data    (macro_word_a)
    );

    srsc_sram_256x128 u_set_b (
      .clk          (clk),
      .chip_enable  (enable_b),
      .write_enable (write_enable_b),
      .address      (address_b),
      .write_data   (write_data),
      .read_data    (macro_word_b)
    );

    // Set and lane mux, then the read register
    assign set_word = select_tag ? macro_word_b : macro_word_a;
    assign lane_word = set_word[32*select_lane +: 32];

    always_ff @(posedge clk) begin
      read_word <= lane_word;
    end

    assign read_data[32*bank +: 32] = read_word;
  end

  // A last word during a read phase would swap the sets and send the next words into the
  // set under read. The spatial DFT spaces last words by at least 1,024 words.
  write_during_read : assert property (
    @(posedge clk) disable iff (rst) !(last_word && read_active && read_index != 10'd1023)
  );

endmodule
