`timescale 1ns / 1ps

// Sorrel-SRSC top-level testbench. It replays one case of tests/cases cycle by cycle and
// checks every output beat, bit for bit and at its exact cycle, and the fixed latency of
// every header. In each cycle the case's next input line (rst_n included) is applied at the
// falling edge, and the outputs are sampled just before the rising edge that closes the cycle.
module srsc_tb;

  localparam int LATENCY = 1084;

  localparam int MAX_INPUT_LINES = 1 << 18;
  localparam int MAX_OUTPUT_BEATS = 1 << 14;
  localparam int MAX_HEADERS = 1 << 12;
  localparam int MAX_MESSAGES = 10;
  localparam int WATCHDOG_MARGIN = 64;

  // A sentinel bit above each line's width marks entries that the case file left unset
  localparam int INPUT_WIDTH = 68;
  localparam int OUTPUT_WIDTH = 104;
  localparam int CYCLE_WIDTH = 32;

  // Design ports
  logic clk;
  logic rst_n;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic s_axis_tvalid;
  logic [63:0] s_axis_tdata;
  logic s_axis_tuser;
  logic s_axis_tlast;
  logic m_axis_tvalid;
  logic [63:0] m_axis_tdata;
  logic m_axis_tuser;
  logic m_axis_tlast;

  srsc dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast)
  );

  // Case contents
  logic [INPUT_WIDTH:0] input_lines [MAX_INPUT_LINES];
  logic [OUTPUT_WIDTH:0] output_lines [MAX_OUTPUT_BEATS];
  logic [CYCLE_WIDTH:0] latency_lines [MAX_HEADERS];

  int input_count;
  int output_count;
  int header_count;
  int last_cycle;

  // Header order of the expected beats
  bit header_back_to_back [MAX_HEADERS];

  // Results
  int failures;
  int messages;
  int observed_headers;
  int measured_headers;
  int previous_header_cycle;
  int matrix_cycles;
  int back_to_back_pairs;
  int latency_min;
  int latency_max;
  int stall_cycles;

  // rst_n of the last six input lines, the latest in bit 0
  logic [5:0] reset_history;

  real period_ns;
  real high_ns;
  real low_ns;
  string test_name;
  string case_folder;

  function automatic void report_mismatch(int cycle, logic [67:0] expected, logic [67:0] observed);
    failures++;
    if (messages < MAX_MESSAGES)
      $display("MISMATCH cycle %0d expected %017h observed %017h", cycle, expected, observed);
    messages++;
  endfunction

  function automatic void report_problem(string text);
    failures++;
    if (messages < MAX_MESSAGES)
      $display("%s", text);
    messages++;
  endfunction

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  // Load and check one case
  task automatic load_case(output bit loaded);
    string prefix;
    int header_index;
    int previous_cycle;

    loaded = 0;
    prefix = {case_folder, "/", test_name};

    if (!file_exists({prefix, ".in.hex"}) || !file_exists({prefix, ".out.hex"}) || !file_exists({prefix, ".lat.hex"})) begin
      $display("case %s: missing file under %s", test_name, case_folder);
      return;
    end

    for (int i = 0; i < MAX_INPUT_LINES; i++)
      input_lines[i] = {1'b1, {INPUT_WIDTH{1'b0}}};
    for (int i = 0; i < MAX_OUTPUT_BEATS; i++)
      output_lines[i] = {1'b1, {OUTPUT_WIDTH{1'b0}}};
    for (int i = 0; i < MAX_HEADERS; i++)
      latency_lines[i] = {1'b1, {CYCLE_WIDTH{1'b0}}};

    $readmemh({prefix, ".in.hex"}, input_lines);
    $readmemh({prefix, ".out.hex"}, output_lines);
    $readmemh({prefix, ".lat.hex"}, latency_lines);

    input_count = 0;
    while (input_count < MAX_INPUT_LINES && !input_lines[input_count][INPUT_WIDTH])
      input_count++;
    output_count = 0;
    while (output_count < MAX_OUTPUT_BEATS && !output_lines[output_count][OUTPUT_WIDTH])
      output_count++;
    header_count = 0;
    while (header_count < MAX_HEADERS && !latency_lines[header_count][CYCLE_WIDTH])
      header_count++;

    if (input_count == 0 || input_count == MAX_INPUT_LINES || output_count == MAX_OUTPUT_BEATS || header_count == MAX_HEADERS) begin
      $display("case %s: empty or oversized file (%0d input lines, %0d beats, %0d headers)", test_name, input_count, output_count, header_count);
      return;
    end

    // Reset comes first
    if (input_lines[0][67]) begin
      $display("case %s: line 0 does not hold rst_n low", test_name);
      return;
    end

    // Expected beats: rising cycles, valid set, reserved bits clear
    header_index = 0;
    previous_cycle = 2;
    for (int i = 0; i < output_count; i++) begin
      if (output_lines[i][103:72] <= previous_cycle || output_lines[i][71:70] != 2'b00 || output_lines[i][68:66] != 3'b001 || (output_lines[i][69] && !output_lines[i][65])) begin
        $display("case %s: malformed expected beat %0d", test_name, i);
        return;
      end
      previous_cycle = output_lines[i][103:72];
      if (output_lines[i][65]) begin
        if (header_index < MAX_HEADERS)
          header_back_to_back[header_index] = output_lines[i][69];
        header_index++;
      end
    end
    if (header_index != header_count) begin
      $display("case %s: %0d headers expected but %0d latency lines", test_name, header_index, header_count);
      return;
    end

    // Run past the last input line by a latency, so that no late report goes unseen
    last_cycle = input_count - 1 + LATENCY;
    if (output_count > 0 && previous_cycle > last_cycle)
      last_cycle = previous_cycle;
    last_cycle += WATCHDOG_MARGIN;

    loaded = 1;
  endtask

  // Header latency and the back-to-back interval
  task automatic note_header(int cycle);
    int latency;
    int interval;

    if (observed_headers < header_count) begin
      latency = cycle - int'(latency_lines[observed_headers][31:0]);
      if (measured_headers == 0 || latency < latency_min)
        latency_min = latency;
      if (measured_headers == 0 || latency > latency_max)
        latency_max = latency;
      measured_headers++;
      if (latency > LATENCY)
        stall_cycles += latency - LATENCY;
      if (latency != LATENCY)
        report_problem($sformatf("LATENCY cycle %0d header %0d latency %0d expected %0d", cycle, observed_headers, latency, LATENCY));

      if (observed_headers > 0 && header_back_to_back[observed_headers]) begin
        interval = cycle - previous_header_cycle;
        back_to_back_pairs++;
        if (interval > matrix_cycles)
          matrix_cycles = interval;
      end
    end

    previous_header_cycle = cycle;
    observed_headers++;
  endtask

  // Clock, stimulus and checks
  initial begin : replay
    bit loaded;
    int output_index;
    int matched_beats;
    int check_from;
    logic [67:0] observed;
    logic [67:0] expected;
    logic [INPUT_WIDTH-1:0] stimulus;

    clk = 1'b0;
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;

    failures = 0;
    messages = 0;
    observed_headers = 0;
    measured_headers = 0;
    previous_header_cycle = 0;
    matrix_cycles = 0;
    back_to_back_pairs = 0;
    latency_min = 0;
    latency_max = 0;
    stall_cycles = 0;
    reset_history = '1;

    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    if (!$value$plusargs("cases=%s", case_folder))
      case_folder = "tests/cases";
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("no +test=NAME given");
      $display("BENCH FAIL");
      $finish;
    end

    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = period_ns - high_ns;

    load_case(loaded);
    if (!loaded) begin
      $display("BENCH FAIL");
      $finish;
    end
    $display("case %s: %0d input lines, %0d output beats, %0d headers, period %0.3f ns", test_name, input_count, output_count, header_count, period_ns);

    // Outputs are judged from the cycle after the core reset first acts
    check_from = 3;
    output_index = 0;
    matched_beats = 0;

    for (int cycle = 0; cycle <= last_cycle; cycle++) begin
      if (cycle < input_count)
        stimulus = input_lines[cycle][INPUT_WIDTH-1:0];
      else
        stimulus = {1'b1, {(INPUT_WIDTH-1){1'b0}}};
      rst_n = stimulus[67];
      s_axis_tvalid = stimulus[66];
      s_axis_tuser = stimulus[65];
      s_axis_tlast = stimulus[64];
      s_axis_tdata = stimulus[63:0];
      reset_history = {reset_history[4:0], stimulus[67]};

      #(low_ns);
      observed = {1'b0, m_axis_tvalid, m_axis_tuser, m_axis_tlast, m_axis_tdata};
      if (cycle >= check_from) begin
        if (output_index < output_count && int'(output_lines[output_index][103:72]) == cycle) begin
          expected = output_lines[output_index][67:0];
          if (observed !== expected)
            report_mismatch(cycle, expected, observed);
          else
            matched_beats++;
          output_index++;
        end
        else if (observed !== '0) begin
          report_mismatch(cycle, '0, observed);
        end

        if (m_axis_tvalid === 1'b1 && m_axis_tuser === 1'b1)
          note_header(cycle);

        // A reset from cycle a to r-1 holds the core from edge a+2 to edge r+3, and rst_n itself
        // holds the output stream from its fall, so every output seen from cycle a to r+4 must
        // be 0, whatever the case file expects
        quiet_in_reset : assert (reset_history == 6'b111111 || observed === '0)
          else report_problem($sformatf("RESET cycle %0d: output %017h while rst_n or the core reset holds the stream", cycle, observed));
      end

      clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end

    // Watchdog
    if (messages > MAX_MESSAGES)
      $display("%0d messages not shown", messages - MAX_MESSAGES);
    if (matched_beats < output_count || observed_headers != header_count) begin
      failures++;
      $display("WATCHDOG cycle %0d: %0d of %0d expected beats matched, %0d of %0d headers came", last_cycle, matched_beats, output_count, observed_headers, header_count);
    end

    // Figures are printed only where this case measures them
    if (back_to_back_pairs > 0) begin
      $display("matrix_cycles over %0d back-to-back pairs", back_to_back_pairs);
      $display("FIGURE matrix_cycles %0d", matrix_cycles);
    end
    else
      $display("matrix_cycles not measured: no back-to-back pair in this case");
    if (measured_headers > 0) begin
      $display("FIGURE latency_min_cycles %0d", latency_min);
      $display("FIGURE latency_max_cycles %0d", latency_max);
      $display("FIGURE stall_cycles %0d", stall_cycles);
    end
    else begin
      $display("latency and stall not measured: no header came");
    end

    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
