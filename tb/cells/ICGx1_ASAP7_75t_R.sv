// Behavioural model of the kit's clock gate, for the project's own simulations
module ICGx1_ASAP7_75t_R (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable_latched;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched <= ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule
