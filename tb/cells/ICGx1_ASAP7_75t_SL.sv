// Behavioural model of the kit's clock gate in SLVT, for the project's own simulations;
// the finish stage may swap a gate to this twin (flow/finish_vt.tcl)
module ICGx1_ASAP7_75t_SL (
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
