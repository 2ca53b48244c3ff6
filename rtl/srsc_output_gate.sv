// Output gate: one kit AND2 between each output register and its pin
module srsc_output_gate #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] data,
  input  logic             enable,
  output logic [WIDTH-1:0] gated
);

  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    AND2x2_ASAP7_75t_R u_and (
      .A (data[bit_index]),
      .B (enable),
      .Y (gated[bit_index])
    );
  end

endmodule
