module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic test_enable,
  output logic gated_clk
);

  // reset opens the gate so that a synchronous reset reaches gated registers
  logic gate_enable;
  assign gate_enable = enable | reset;

  ICGx1_ASAP7_75t_R icg (
    .CLK(clk),
    .ENA(gate_enable),
    .SE(test_enable),
    .GCLK(gated_clk)
  );

endmodule
