// Reset synchronizer. rst_n clears the first two stages asynchronously; two plain
// flops follow, so that the core reset is asserted and released on clock edges
// and both edges are timed like any other path. The second stage also enables
// the output stream: it falls with rst_n and rises two edges after rst_n does,
// by which time the core reset has cleared the output registers.
module srsc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst,
  output logic output_enable
);

  logic sync_first;
  logic sync_second;
  logic hold_first;
  logic hold_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_first <= 1'b0;
      sync_second <= 1'b0;
    end else begin
      sync_first <= 1'b1;
      sync_second <= sync_first;
    end
  end

  always_ff @(posedge clk) begin
    hold_first <= sync_second;
    hold_second <= hold_first;
  end

  assign rst = !hold_second;
  assign output_enable = sync_second;

endmodule
