`timescale 1ns / 1ps

// Four-state run for Icarus: reset from time 0, then two matrices back to back. The control
// outputs must be known from the third rising edge after rst_n falls, and tdata whenever tvalid is 1.
// Both headers must come, so that a silent design cannot pass.
module srsc_fourstate_tb;

  localparam real PERIOD_NS = 10.0;
  localparam int RESET_CYCLES = 5;
  localparam int IDLE_CYCLES = 8;
  localparam int MATRICES = 2;
  localparam int TAIL_CYCLES = 1300;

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

  bit armed;
  bit skip_reset;
  bit unknown_input;
  int rising_edges;
  int unknown_control;
  int unknown_data;
  int first_fault_ns;
  int valid_beats;
  int headers;
  int seed;

  // Clock
  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0) clk = 1'b1;
      #(PERIOD_NS / 2.0) clk = 1'b0;
    end
  end

  always @(posedge clk)
    rising_edges <= rising_edges + 1;

  // Output checks. Icarus 13 returned 1 from $isunknown of a concatenation of known bits,
  // so unknown values are found by reduction XOR instead.
  task automatic check_outputs;
    if (!armed)
      return;
    if ((^{m_axis_tvalid, m_axis_tuser, m_axis_tlast}) === 1'bx) begin
      if (unknown_control == 0 && unknown_data == 0)
        first_fault_ns = int'($realtime);
      unknown_control++;
    end
    else if (m_axis_tvalid && (^m_axis_tdata) === 1'bx) begin
      if (unknown_control == 0 && unknown_data == 0)
        first_fault_ns = int'($realtime);
      unknown_data++;
    end
  endtask

  always @(m_axis_tvalid or m_axis_tuser or m_axis_tlast or m_axis_tdata)
    check_outputs();

  always @(negedge clk) begin
    check_outputs();
    if (armed && m_axis_tvalid === 1'b1) begin
      valid_beats++;
      if (m_axis_tuser === 1'b1)
        headers++;
    end
  end

  // Stimulus
  task automatic send_beat(bit user, bit last, logic [63:0] data);
    @(negedge clk);
    s_axis_tvalid = 1'b1;
    s_axis_tuser = user;
    s_axis_tlast = last;
    s_axis_tdata = data;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      s_axis_tvalid = 1'b0;
      s_axis_tuser = 1'b0;
      s_axis_tlast = 1'b0;
      s_axis_tdata = '0;
    end
  endtask

  initial begin
    skip_reset = $test$plusargs("skip_reset");
    unknown_input = $test$plusargs("unknown_input");
    seed = 7;
    armed = 0;
    rising_edges = 0;
    unknown_control = 0;
    unknown_data = 0;
    first_fault_ns = 0;
    valid_beats = 0;
    headers = 0;

    // Reset from time 0, every other input driven
    rst_n = skip_reset;
    scan_en = 1'b0;
    scan_in = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tdata = '0;

    // The third rising edge resets the outputs
    wait (rising_edges == 3);
    #1 armed = 1;
    check_outputs();

    wait (rising_edges == RESET_CYCLES);
    @(negedge clk);
    rst_n = 1'b1;
    idle(IDLE_CYCLES);

    // Settings: K 4, window 48 length 16, F 1.0, shifts 4 and 6
    send_beat(1'b1, 1'b0, 64'h0000_0064_1004_3004);

    repeat (MATRICES)
      for (int beat = 0; beat < 1024; beat++)
        send_beat(1'b0, beat == 1023, unknown_input ? 64'bx : {$random(seed), $random(seed)});

    idle(TAIL_CYCLES);

    if (unknown_control == 0 && unknown_data == 0 && headers == MATRICES)
      $display("FOURSTATE PASS: control outputs known after reset, %0d beats and %0d headers with known data", valid_beats, headers);
    else
      $display("FOURSTATE FAIL: %0d unknown control samples, %0d unknown data samples with tvalid 1 (first at %0d ns), %0d of %0d headers", unknown_control, unknown_data, first_fault_ns, headers, MATRICES);
    $finish;
  end

endmodule
