`timescale 1ns / 1ps

// Scan shift of a gate-level srsc netlist. With scan_en at 1, every chain takes its own
// pseudo-random sequence for twice its length plus a margin, and each scan_out must give it
// back exactly one chain length later, inverted once per flop. Over the last cycles every flop
// must also hold the bit of its place in the chain list. A chain that fails is searched for
// the length and polarity at which its sequence does come back, to name the fault.
module srsc_scan_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 16384;
  localparam int MAX_LENGTH = MAX_CYCLES / 2;
  localparam int MARGIN = 32;
  localparam real PERIOD_NS = 10.0;

  logic clk;
  logic rst_n;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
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
    .s_axis_tvalid(1'b0),
    .s_axis_tdata(64'd0),
    .s_axis_tuser(1'b0),
    .s_axis_tlast(1'b0),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast)
  );

  int lengths [CHAINS];
  logic [CHAINS-1:0] sent [MAX_CYCLES];
  logic [CHAINS-1:0] seen [MAX_CYCLES];
  logic [30:0] prbs [CHAINS];
  wire [MAX_LENGTH-1:0] flop_state [CHAINS];
  bit out_of_place [CHAINS][MAX_LENGTH];
  int misplaced [CHAINS];
  int first_misplaced [CHAINS];
  int cycles;
  int failures;

  // Clock
  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0) clk = 1'b1;
      #(PERIOD_NS / 2.0) clk = 1'b0;
    end
  end

  // PRBS31 (x^31 + x^28 + 1), one seed per chain
  function automatic logic [30:0] prbs_next(logic [30:0] state);
    return {state[29:0], state[30] ^ state[27]};
  endfunction

  // Output bits from cycle `delay` on against the input delayed by `delay`
  function automatic bit returns_after(int chain, int delay, bit inverted);
    for (int cycle = delay; cycle < cycles; cycle++)
      if (seen[cycle][chain] !== (sent[cycle - delay][chain] ^ inverted))
        return 1'b0;
    return 1'b1;
  endfunction

  // QN of every listed flop, by instance name, into flop_state[chain][position]
  `include "scan_flops.svh"

  // After `cycle` rising edges the flop at a position holds the bit taken at edge
  // cycle - position, inverted position + 1 times
  task automatic check_flops(int cycle);
    for (int chain = 0; chain < CHAINS; chain++)
      for (int position = 0; position < lengths[chain]; position++)
        if (flop_state[chain][position] !== (sent[cycle - 1 - position][chain] ^ !position[0])
            && !out_of_place[chain][position]) begin
          out_of_place[chain][position] = 1'b1;
          if (misplaced[chain] == 0)
            first_misplaced[chain] = position;
          misplaced[chain]++;
        end
  endtask

  task automatic check_chain(int chain);
    int length;
    bit inverted;
    int wrong;
    int unknown;
    int found_length;
    bit found_inverted;
    string polarity;

    length = lengths[chain];
    inverted = length[0];
    polarity = inverted ? "inverting" : "non-inverting";
    wrong = 0;
    unknown = 0;
    for (int cycle = length; cycle < cycles; cycle++) begin
      if ((^seen[cycle][chain]) === 1'bx)
        unknown++;
      else if (seen[cycle][chain] !== (sent[cycle - length][chain] ^ inverted))
        wrong++;
    end

    if (wrong == 0 && unknown == 0 && misplaced[chain] == 0) begin
      $display("SCAN chain %0d: length %0d, %s, pass (%0d bits compared, every flop in place)",
               chain, length, polarity, cycles - length);
      return;
    end
    failures++;

    if (wrong == 0 && unknown == 0) begin
      $display("SCAN chain %0d: length %0d, %s, FAIL: %0d flops out of place, the first at position %0d",
               chain, length, polarity, misplaced[chain], first_misplaced[chain]);
      return;
    end

    // Where the sequence does come back, if anywhere
    found_length = 0;
    found_inverted = 1'b0;
    for (int delay = 1; delay <= cycles - MARGIN && found_length == 0; delay++) begin
      if (returns_after(chain, delay, 1'b0)) begin
        found_length = delay;
        found_inverted = 1'b0;
      end
      else if (returns_after(chain, delay, 1'b1)) begin
        found_length = delay;
        found_inverted = 1'b1;
      end
    end

    if (found_length == 0)
      $display("SCAN chain %0d: length %0d, %s, FAIL: %0d wrong and %0d unknown of %0d bits, the sequence never comes back, %0d flops out of place",
               chain, length, polarity, wrong, unknown, cycles - length, misplaced[chain]);
    else
      $display("SCAN chain %0d: length %0d, %s, FAIL: %0d wrong and %0d unknown of %0d bits, the sequence comes back after %0d cycles, %s, %0d flops out of place",
               chain, length, polarity, wrong, unknown, cycles - length, found_length,
               found_inverted ? "inverted" : "not inverted", misplaced[chain]);
  endtask

  initial begin
    int longest;
    int length;

    // Chain lengths from the chain list
    longest = 0;
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length)) begin
        $display("SCAN FAIL: no length given for chain %0d", chain);
        $finish;
      end
      lengths[chain] = length;
      if (lengths[chain] < 1 || lengths[chain] > MAX_LENGTH) begin
        $display("SCAN FAIL: chain %0d has length %0d, outside 1 to %0d", chain, lengths[chain], MAX_LENGTH);
        $finish;
      end
      misplaced[chain] = 0;
      if (lengths[chain] > longest)
        longest = lengths[chain];
    end
    cycles = 2 * longest + MARGIN;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL: chains of %0d flops need %0d cycles, more than the bench holds (%0d)",
               longest, cycles, MAX_CYCLES);
      $finish;
    end

    // Input sequences
    for (int chain = 0; chain < CHAINS; chain++)
      prbs[chain] = 31'h2b5a_c3e1 ^ (31'h0137_9bdf * (chain + 1));
    for (int cycle = 0; cycle < cycles; cycle++)
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[cycle][chain] = prbs[chain][30];
        prbs[chain] = prbs_next(prbs[chain]);
      end

    // The chains must shift with the reset released, as on a tester
    scan_en = 1'b1;
    rst_n = 1'b1;
    scan_in = sent[0];
    seen[0] = 'x;

    // Shift. The output is taken at each falling edge, before the next input bit goes in,
    // so seen[n] is the output after n rising edges and sent[n] is taken at edge n + 1.
    for (int cycle = 1; cycle < cycles; cycle++) begin
      @(negedge clk);
      seen[cycle] = scan_out;
      if (cycle >= cycles - MARGIN)
        check_flops(cycle);
      scan_in = sent[cycle];
    end

    for (int chain = 0; chain < CHAINS; chain++)
      check_chain(chain);

    if (failures == 0)
      $display("SCAN PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
    else
      $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
